# ocote-trig

Firmware for a straw-tube tracking trigger board on a Lattice LFE5U-85F-8BG554
(ECP5, speed grade 8, CABGA554). Sixteen LVDS lanes bring straw hits, a timing
link brings T0 marks, and each T0 opens a 200 ns window. The board finds and
fits the tracks of every window in a set of engines and sends one record per
window on four output lanes within 20 µs of its T0. Ethernet carries the
register bus and the readout of an SDRAM spy buffer.

Two variants come from one SystemVerilog source and share one shell:

| Variant | Engines | Chain | T0 rate |
|---|---|---|---|
| A (helix) | 5 | finder, circle fit, phi-z fit | 1 MHz |
| B (transverse) | 7 | finder, circle fit | 2 MHz |

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, arithmetic, finder, geometry, pin plan, protocol models, design review, unit documents |
| `rtl/common`, `rtl/shell`, `rtl/core`, `rtl/top` | the design |
| `sim/ecp5` | behavioural models of the ECP5 clock and I/O cells, for simulation only |
| `model/` | the bit-exact Python model, geometry, fits and rated-load stream |
| `protocol/` | Murphi models of the window life cycle and the merger pipeline |
| `tb/unit`, `tb/top` | unit testbenches and the top-level testbench |
| `flow/`, `constraints/` | synthesis, place and route, reports, pins and clocks |
| `mutation/` | the table of planted faults that the checks must catch |
| `runs/` | records of the runs that decided something |
| `tests/cases` | test inputs that the project writes |

## Building and testing

The test command, which CI (`.ci/run`) calls:

    make check

It runs every check listed in `tools/checks.py` (lint, document check, model
tests, ECP5 model tests, unit testbenches, the short top-level testbench, the
planted faults, synthesis of variant A and its fit check), writes each log to
`build/checks/`, and ends with a line `checks: N passed, N failed`. It takes
about 40 minutes from an empty build folder on the 15-core machine, twice the
20 minutes aimed at, because synthesizing variant A alone takes about 20. A failure of a check listed
in `tools/known_misses.txt` is reported with its reason and does not fail the
run; any other failure does, and so does a listed check that passes.

Other targets:

| Target | What it does |
|---|---|
| `make synth VARIANT=A` | shell, core and joined netlists in `build/flow/` |
| `make pnr pack VARIANT=A SEED=1` | nextpnr-ecp5 with `--placer static`, report, placement picture, bitstream |
| `make ooc UNIT=<module> FREQ=<MHz>` | out-of-context timing of one unit |
| `make shell-diff` | compares the shell cells of the two variants' netlists |
| `make model` | the protocol models (needs the Debian package `rumur`), outside CI |
| `make tb-top-full` | the long top-level testbench, outside CI |
| `make mutation-table` | every row of the planted-fault table, outside CI |

`build/` may be a link to a cache folder. Every stage is keyed on the content
of its inputs, so a fresh checkout rebuilds what changed and nothing else.

## Status

The figures below come from the runs recorded in `runs/`, each of which names
the commit it was made from, and from the check run described under Known
issues. In short: every unit of variant A exists in RTL at full count and the
whole design synthesizes, but it does not fit the device, so variant A has not
been placed and routed at full count, and no clock is yet met at full-chip
distance. Variant B has not been built beyond its core's parameters.

| Item | State |
|---|---|
| Specification, interface, arithmetic, finder, geometry, pin plan | written (`doc/`) |
| Design review | three reviews, 26 findings, each with its fix (`doc/design_review.rst`) |
| Bit-exact model | geometry, fits, finder, stream, records; pT bar met on the CI scan (99.7%), missed on the rated-load stream (see below) |
| Protocol models | both pass at the smallest colliding sizes (`runs/2026-12-21-protocol-models.md`) |
| RTL, variant A | every unit at full count; lint clean in Verilator and slang |
| Out-of-context timing | every unit at a third of margin over its clock (the window builder with nextpnr's default placer) |
| Fit on the device | not met: 163% of the LUT positions (`runs/2026-12-21-full-A-area.md`) |
| Full place and route | not run; a diagnostic run of the shell with one engine misses every clock but two (`runs/2026-12-21-diag-shell-one-engine.md`) |
| Unit testbenches | ten units and the common cells, results in `doc/tests/` and `make check` |
| Top-level testbench | runs; 2 of 24 short cases pass (`doc/verification.rst`) |
| Planted faults | 17 rows, CI subset caught (`doc/mutation.rst`) |

Out-of-context results at the plan's margin (nextpnr-ecp5 0.11.1, `--placer
static` unless noted, two seeds):

| Unit | Clock target MHz | fmax MHz | Record |
|---|---|---|---|
| lane_rx | 166 | sclk 177.4 / 169.1, clk_exp 212.6 / 213.7 | `doc/units/lanes.rst` |
| timing_rx | 166 | 191.3 | `doc/units/timing.rst` |
| t0_scheduler | 166 | clk_exp 175.1, clk_eng 228.7 | `doc/units/timing.rst` |
| window_builder | 166 | 168.5 / 172.5 (default placer) | `doc/units/window_builder.rst` |
| record_merger | 120 | 109.1 (not met) | `doc/units/merger.rst` |
| output_framer | 166 | 201.1 / 200.8 | `doc/units/output_framer.rst` |
| circle_fit | 120 | 141.8 / 122.8 | `runs/2026-12-21-ooc-circle-fit.md` |
| phiz_fit | 120 | 131.4 / 129.9 | `runs/2026-12-21-ooc-phiz-fit.md` |
| eth_mac | 166 | 169.8 | `doc/units/ethernet.rst` |
| spy_buffer | 133 | 147.0 | `doc/units/spy_buffer.rst` |

## Known issues

Each entry says what is missed or not built, and why.

1. **Variant A does not fit the device.** The whole design needs 136,093 LUT
   positions (163%) and 91,691 flip-flops (110%) after the first cuts, down
   from 213% and 143% (`runs/2026-12-21-full-A-area.md`). An engine is about
   22,000 LUT positions against the requirements' 7,200: the fitters do exact
   28- to 56-bit arithmetic once per hit per cycle, and the finder, maps and
   engine control have not been cut yet. The shell is 24,952 against about
   16,000. The next step is fewer, more heavily used arithmetic units. The
   check `fit-A` fails for this reason.
2. **No full place and route, no bitstream.** Because of item 1, variant A has
   not been placed and routed at full count, and CI's `pnr-A` (place, route
   and pack) does not run. The flow itself places, routes and packs: the
   provisional top did, on two seeds (`runs/2026-12-21-clock-trial.md`).
3. **No clock met at full-chip distance.** The diagnostic run of the whole
   shell with one engine gives clk_exp 99.3 / 101.4 MHz, clk_eth 96.4 / 110.1,
   sclk_l 106.8 / 109.9, sclk_out 118.3 / 117.6 (before the framer's fix) and
   clk_eng 73.1 / 83.7 against 125, 125, 125, 125 and 90 MHz; clk_sdram and
   the RGMII receive clock are met. Routing takes 70 to 85% of each path,
   because no floorplan is applied yet. The clk_eng path that nextpnr prints
   crosses clock domains and has not been analysed.
4. **Hold timing is unchecked.** nextpnr-ecp5 0.11.1 reports no hold slack,
   so no hold figure exists for any run.
5. **Engines are too slow.** In the top-level testbench a window of about
   four tracks takes about 1,280 clk_eng cycles against the 450 available in
   A, so most windows time out. The model's own estimate is 333 cycles on
   average and already times out 4% of A windows at rated load, against the
   0.1% limit.
6. **Top-level testbench: 2 of 24 short cases pass.** Every fitted track
   field matches the model; the failures are timeouts (item 5), windows
   closed by the collect limit where the model closes them in band, and the
   resets and clock-loss cases that follow from them. Line coverage is 89.3%
   against the 90% target. A register access is made a few cycles after each
   reset, not in exactly the first cycle. The netlist smoke test and the
   full-length rate runs have not been done.
7. **pT bar on the rated-load stream.** The fixed-point fit meets the bar on
   the CI scan (99.7% of 1,886 accepted tracks, 99.51% of 9,369 on the longer
   scan), but on the rated-load stream, with finder candidates that include
   noise and neighbours' hits, it reached 98.7% (A) and 98.8% (B) in the last
   runs, below 99%.
8. **T0-mark latency.** The specification assumes every mark within 1 µs of
   its T0, queueing included. In the model the link's own queueing at Poisson
   rates alone reaches about 0.8 µs, so the assumption needs the timing
   system to send marks within about 0.2 µs of T0.
9. **Units over the requirements' LUT estimates.** Lane receiver 596 LUT
   positions against 350, window builder 4,580 against 3,000, circle fitter
   6,794 against 3,000, phi-z fitter 6,839 against 1,800, merger and framer
   about 3,300 against 1,500, Ethernet and register bus about 3,400 against
   3,000, spy buffer 2,132 against 1,800. The estimates are not targets, but
   item 1 is.
10. **Record merger timing.** 109.1 MHz out of context against the 120 MHz
    margin target (its clock is 90 MHz).
11. **Variant B** is built only as parameters of the same source. Its lint
    runs; its synthesis, the shell comparison between the two real variants
    and the shell placement lock have not been run (the comparison has only
    been run with stand-in cores).
12. **Planted faults.** Row M012 survives: no test reads the T0 scheduler's
    STATUS in the first cycle after rst_exp. Row M004 is equivalent and was
    replaced by M017.
13. **Protocol model.** The life-cycle model does not yet model the rule that
    a clk_eng reset keeps the exp side's tag ring (review C5).
14. **External timing budgets.** The RGMII and SDRAM budgets in
    `doc/pin_plan.rst` rest on assumed figures marked there; nextpnr has no
    I/O timing, so they are not checked.
15. **Unit testbench misses.** Ethernet and register bus: a write refused
    after a bridge time-out is still carried out later, the frame after a
    receive reset that cut one is lost, and an unclaimed address is answered
    a cycle early (`doc/tests/ethernet.rst`). Spy buffer: records dropped
    while the spy source is off are not counted, and a clk_eng reset between
    the halves of a word closes a burst on one half (`doc/tests/spy_buffer.rst`).
    Lane receiver: two drift cases read the delay tap during a drift probe
    (`doc/tests/lane_rx.rst`). The test documents of the lane receiver, timing
    receiver, T0 scheduler and window builder record their first runs; the
    faults they found have since been fixed, and the latest results are those
    of `make check`. The core has no unit testbench yet.
16. **Not built yet:** the per-track residual sum (the record keeps its field
    at zero).
