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
`build/checks/`, and ends with a line `checks: N passed, N failed`.
`tools/known_misses.txt` lists the known misses one case at a time (or a
whole check where it has no cases), each with its reason. A listed case that
fails is reported with its reason and does not fail the run. Any other
failing case, a listed case that passes or does not run, and a check whose
log does not account for every case it ran all fail the run. From a fresh clone with an empty build folder and
an empty HOME, `.ci/run` took 9.8 minutes on the 15-core machine at commit
a753155 (exit 0, 25 checks passed, 4 failed as known misses), most of it for
the synthesis of variant A, which runs beside the other checks. Its synthesis
gave 108,788 LUT positions (130.1%) and 60,203 flip-flops.

Other targets:

| Target | What it does |
|---|---|
| `make synth VARIANT=A` | shell, core and joined netlists in `build/flow/` |
| `make pnr pack VARIANT=A SEED=1` | nextpnr-ecp5 with the floorplan and `--placer static`, report, placement picture, bitstream |
| `make full VARIANT=A` | the full-size run: synthesis, seeds 1 to 4 side by side, their figures side by side (`flow/seeds_report.py`), the committed seed's bitstream |
| `make shell-lock VARIANT=A` | the shell placement lock from the committed seed's routed netlist (`doc/floorplan.rst`) |
| `make ooc UNIT=<module> FREQ=<MHz>` | out-of-context timing of one unit |
| `make shell-diff` | compares the shell cells of the two variants' netlists |
| `make model` | the protocol models (needs the Debian package `rumur`), outside CI |
| `make tb-top-full` | the long top-level testbench, outside CI |
| `make mutation-table` | every row of the planted-fault table, outside CI |

`build/` may be a link to a cache folder. Every stage is keyed on the content
of its inputs, so a fresh checkout rebuilds what changed and nothing else.

## Status

The figures below come from the runs recorded in `runs/`, each of which names
the commit it was made from, and from the check runs described under Known
issues (each entry names its commit).
In short: every unit of variant A exists in RTL at full count and the whole
design synthesizes, but it needs 130% of the device's LUT positions, so
variant A has not been placed and routed at full count. Placed with the
floorplan and one engine, the current shell meets every clock but clk_exp.
Variant B has not been built beyond its core's parameters.

| Item | State |
|---|---|
| Specification, interface, arithmetic, finder, geometry, pin plan, floorplan | written (`doc/`) |
| Design review | three reviews, 26 findings, each with its fix (`doc/design_review.rst`) |
| Bit-exact model | geometry, fits, finder, stream, records; pT bar met on the CI scan (99.7%), missed on the rated-load stream (see below) |
| Protocol models | both pass at the smallest colliding sizes (`runs/2026-12-21-protocol-models.md`) |
| RTL, variant A | every unit at full count; lint clean in Verilator and slang |
| Out-of-context timing | every unit at a third of margin over its clock but the window builder (table below) |
| Fit on the device | not met: 108,788 LUT positions, 130% (CI synthesis at commit a753155; `runs/2026-12-21-full-A-area.md` for the attempts) |
| Full place and route | not run; the current shell with one engine meets every clock but clk_exp (`runs/2026-12-21-diag5-current-shell.md`) |
| Unit testbenches | eleven units and the common cells; every case passes but one cycle-budget case of the engine |
| Spy readout tags | met: the spy buffer gives each UDP readout the next of the tags 8 to 15 when it starts, so a readout never takes words of an earlier one while every `READOUT_LENGTH` write is answered within the bridge time-out (spy buffer document, section Readout; Ethernet case `readout_refusals`, commit a753155) |
| Top-level testbench | 2 of 25 short cases pass, every other fails on timeouts of slow engines (item 5), line coverage 90.8%; the four-state run passes (`doc/verification.rst`, commit 7f90e22) |
| Planted faults | 18 table rows, CI subset caught, 9 rows on the top level not judged (`doc/mutation.rst`); unit fault lists 260 of 261 caught (commit 7f90e22), the Ethernet and spy buffer lists 38 of 38 and 37 of 38 at a753155 |

Out-of-context results at the plan's margin (nextpnr-ecp5 0.11.1, `--placer
static` unless noted, seeds 1 / 2), from the unit documents and run records:

| Unit | Clock target MHz | fmax MHz | LUT positions | Record |
|---|---|---|---|---|
| lane_rx | 166 | sclk 189.7 / 179.9, clk_exp 177.9 / 184.2 | 609 | `runs/2026-12-21-lane-rx-area.md` |
| timing_rx | 166 | 191.3 | 751 | `doc/units/timing.rst` |
| t0_scheduler | 166 | clk_exp 175.1, clk_eng 228.7 | 1,240 | `doc/units/timing.rst` |
| window_builder | 166 | 160.5 / 162.3 (default placer, not met) | 4,499 | `runs/2026-12-21-shell-area.md` |
| record_merger | 120 | 129.7 / 125.1 | 1,888 | `runs/2026-12-21-shell-area.md` |
| output_framer | 166 | 206.4 / 210.2 | 807 | `doc/units/output_framer.rst` |
| dispatch | 166 | 172.2 | 1,977 | `runs/2026-12-21-engine-area.md` |
| engine glue (write, control, result, stream) | 166 / 120 | 190.2, 126.4, 148.0, 192.6 | 2,231 | `runs/2026-12-21-engine-area.md` |
| finder | 120 | 137.0 / 137.7 | 1,874 | `runs/2026-12-21-finder-area.md` |
| occupancy_map | 120 | 145.7 / 146.9 | 566 | `runs/2026-12-21-finder-area.md` |
| circle_fit | 120 | 127.8 / 137.2 | 5,391 | `runs/2026-12-21-circle-fit-area.md` |
| phiz_fit | 120 | 133.6 / 129.3 | 5,584 | `runs/2026-12-21-phiz-fit-arithmetic.md` |
| eth_mac | 166 | 175.2 / 185.9 (seed 3 175.9, commit a753155) | 1,989 | `doc/units/ethernet.rst` |
| spy_buffer | 133 | 145.4 / 164.3 (commit a753155) | 1,993 | `doc/units/spy_buffer.rst` |

## Known issues

Each entry says what is missed or not built, and why.

1. **Variant A does not fit the device.** After three attempts (the first
   cuts, a structural cut of every unit, and narrower phi-z arithmetic in the
   model and the RTL) the whole design needs 108,516 LUT positions (130%),
   down from 213% and 163%, and 60,017 flip-flops (72%), at commit fe7978f
   (`runs/2026-12-21-full-A-area.md`). CI's synthesis at commit a753155 gives
   108,788 LUT positions and 60,203 flip-flops. The core alone needs 85,130
   (fe7978f). An engine
   is about 15,700 LUT positions against the requirements' 7,200, and its two
   fitters take 11,000: 28- to 56-bit sums at one hit a cycle and iterative
   divides, square roots and CORDIC twice a candidate, at the widths the pT
   bar requires and the throughput the window rate requires. Variant A fits
   only with an engine of about 10,000 positions, which needs a different
   formulation of the fits. The check `fit-A` fails for this reason.
2. **No full place and route, no bitstream.** Because of item 1, variant A has
   not been placed and routed at full count, and CI's `pnr-A` (place, route
   and pack) does not run. `make full` (synthesis, four seeds side by side,
   their summary, the committed seed's bitstream) exists and has not been run
   at full count. The flow places, routes and packs: the provisional top did,
   on two seeds (`runs/2026-12-21-clock-trial.md`).
3. **clk_exp not met at full-chip distance; no run at full count.** The
   diagnostic runs of the current shell with one engine, floorplanned, meet
   every clock but clk_exp on two seeds: clk_eng 108.0 / 103.3 MHz, clk_eth
   133.9 / 147.5, sclk_l 148.2 / 150.0, sclk_out 161.5 / 153.4, clk_sdram
   121.8 / 126.2, and clk_exp 100.2 / 100.5 against 125
   (`runs/2026-12-21-diag5-current-shell.md`, commit ed6f968). clk_exp's
   worst path runs from a lane FIFO's block RAM output through the spy
   buffer's lane select. These figures are for one engine, not five.
4. **Hold timing is unchecked.** nextpnr-ecp5 0.11.1 reports no hold slack,
   so no hold figure exists for any run, and `flow/seeds_report.py` fails the
   release rule for that reason.
5. **Engines are too slow for the deadline.** The engine budget is 450
   clk_eng cycles from a window's close to its answer (315 in B). The
   top-level case `engine_latency` measures isolated windows, each alone in the
   core, from the close on the window bus to the result header on the record
   bus (`make tb-top-cases`, RTL of commit 7f90e22, two windows per track
   count):

   | Tracks kept | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
   |---|---|---|---|---|---|---|---|
   | mean, clk_eng cycles | 1,008 | 1,100 | 1,168 | 1,306 | 1,400 | 1,470 | 1,592 |
   | range, µs | 10.7–11.7 | 11.9–12.6 | 12.4–13.5 | 13.8–15.2 | 15.1–16.1 | 15.7–16.9 | 16.8–18.6 |

   Each kept track adds about 97 cycles (1.08 µs) to about 806 at no track.
   The per-track cost is the circle fitter's intake, which takes a candidate
   about every 80 cycles, and the fixed part is mostly the two fits'
   latencies (about 320 cycles for the circle, 350 for the phi-z fit after the
   last circle result). A window closes about 1.7 µs after its T0, so a
   window of six or more tracks is answered 16.8 µs or more after its T0,
   close to or past the default DEADLINE of 1,638 clk_eng cycles (18.2 µs),
   and such windows get TIMEOUT records in the rated cases. The
   engine testbench's `rated_single` gives a mean of 1,286 cycles over 100
   rated windows. The engine's throughput is close to its share of the rated
   load (a result every 440 to 480 cycles with windows back to back). Meeting
   the budget needs fits about three times faster, which has not been
   attempted.
6. **Top-level testbench: 2 of 25 short cases pass** (`make tb-top-cases`,
   RTL of commit 7f90e22 with the stimulus and model of `doc/verification.rst`).
   Every failing case has records with TIMEOUT where the model has a result
   (item 5), and in 20 of them nothing else fails. `engine_latency` also fails
   on the engine budget, and `proto_t16` and `silent_lane` on records with
   OVERFLOW or COLLECT_LIMIT where the model has none (item 21). No case
   misses a reset bound. The four-state run passes with every domain out of
   reset, T0 marks and a register request, but the lanes do not train in the
   30 µs it simulates, so no hit reaches a window there. Line coverage is
   90.9%. A register access is made a few cycles after each reset, not in
   exactly the first cycle, and the harness drives the clock block's soft
   reset inputs from the register itself, so the top's wiring between them is
   not tested. The netlist smoke test and the full-length rate runs have not
   been done.
7. **pT bar on the rated-load stream.** The fixed-point fit meets the bar on
   the CI scan (99.7% of 1,886 accepted tracks, 99.51% of 9,369 on the longer
   scan), but on the rated-load stream, with finder candidates that include
   noise and neighbours' hits, it reached 98.7% (A) and 98.8% (B) in the last
   runs, below 99%.
8. **T0-mark latency.** The specification assumes every mark within 1 µs of
   its T0, queueing included. In the model the link's own queueing at Poisson
   rates alone reaches about 0.8 µs, so the assumption needs the timing
   system to send marks within about 0.2 µs of T0.
9. **Units over the requirements' LUT estimates**, as the table above shows:
   the fitters most of all (item 1), the lane receiver (609 against 350) and
   the window builder (4,499 against 3,000, whose 64 range compares and 48
   lane time compares alone take about 2,400). The estimates are not targets,
   but item 1 is.
10. **Out-of-context margins.** Window builder: 160.5 / 162.3 MHz out of context with the
    default placer, below the 166 MHz margin since its area cut; the static
    placer stalls on it in some runs, with the geometry table's block RAM
    pairs overlapped.
11. **Variant B** is built only as parameters of the same source. Its lint
    runs, and its core alone synthesizes to 76,701 LUT positions (92% of the
    device) at commit fe7978f, so with the shell it does not fit either. The
    shell comparison between the two real variants has not been run (only
    with stand-in cores).
12. **Planted faults.** The nine rows of the table that the top-level
    testbench must catch are not judged, because its cases fail on the
    unchanged design (item 6). Row M004 is equivalent and was replaced by
    M017. M012 lost its logic in the T0 scheduler's rework and was replaced by
    M018, which is caught (`doc/mutation.rst`). The unit testbenches' own fault
    lists (`tb/unit/lane_rx/mutate.py`, outside CI) catch 260 of their 261
    faults on the RTL of commit 7f90e22. At commit a753155 the Ethernet list
    catches all 38 of its faults and the spy buffer list 37 of 38, with seven
    faults in the spy buffer's readout tag count added. The spy buffer's
    refresh-starved fault is not caught, because no case offers a burst in
    the cycle a refresh falls due (`doc/tests/spy_buffer.rst`).
13. **Protocol model.** The life-cycle model does not yet model the rule that
    a clk_eng reset keeps the exp side's tag ring (review C5).
14. **External timing budgets are not checked by a tool.** The pin plan
    (Interface budgets) budgets the timing link, the hit lanes, the output
    lanes, the SDRAM and the RGMII, on figures marked there as assumed where
    no data sheet gives them. The timing link's data passes a DELAYF whose
    setting is the LINK_DELAY register. nextpnr has no I/O timing, so no
    budget is checked against the placed design, and none has been measured
    on a board.
15. **Unit testbench misses.** The engine testbench's `rated_single` case
    fails on the cycle budget (item 5, `doc/tests/engine.rst`). Every other
    case of the unit testbenches passes, as their test documents record.
16. **Not built yet:** the per-track residual sum (the record keeps its field
    at zero).
17. **Shell placement lock (risk 2 of the plan).** The lock works on one
    unit placed twice, but placing a second netlist on the shell's lock
    crashed nextpnr-ecp5 0.11.1 in five tries with both placers
    (`runs/2026-12-21-shell-lock.md`), so the shell of variant B cannot yet
    be held to variant A's placement.
18. **Rule D8 is half built.** The clock block holds the clk_eng reset until
    clk_exp has seen it, but it does not hold a clk_exp reset until clk_eng
    has seen `flush_req` low. The second half holds only because every source
    of a clk_exp reset lasts longer than that crossing (about three clk_eng
    cycles): a SOFT_RESET bit is set and cleared by two register operations,
    and a timing-clock loss holds the reset for 1 ms. No test makes a shorter
    clk_exp reset.
19. **Lane STATUS tap field.** The delay tap crosses from sclk to clk_exp as a
    gray code, which is safe for its steps of one, but a new training sweep
    returns it to 0 in one step, so a STATUS read within a few cycles of that
    may show a wrong tap value. Training itself is not affected.
20. **Synthesis front end.** Yosys `read_slang` elaborated an earlier form of
    the Ethernet header table function wrongly while every simulator got it
    right. The four-state run, which simulates the design as Yosys elaborates
    it, is the only check that compares the two, and it covers only what it
    exercises.
21. **Core entries outlive their windows.** The core acknowledges an abort of
    a closed window at once but frees the window's entry only when the finder
    and the fitters are done with it, while the T0 scheduler counts the window
    as gone at its retire. With many windows timing out (item 5) the core
    holds all 40 entries while the scheduler counts fewer, the next open
    waits in the dispatcher, and the window bus hold stops the whole window
    builder, so later windows overflow or close by the collect limit
    (`silent_lane` and `proto_t16`, `doc/verification.rst` F15). Not fixed:
    either the abort's acknowledgment must wait for the free entry, or the
    scheduler must count the core's entry releases.
22. **Spy readout not simulated end to end.** The Ethernet bench runs the
    answer engine against a model of the spy buffer, and the spy buffer bench
    drives the buffer's register port itself. The top-level bench attaches no
    SDRAM model and sends no readout request (`doc/verification.rst`). The
    readout tag handshake (bit 31 in the `READOUT_LENGTH` write, the tag in
    its answer) is therefore checked on each side against the spy buffer
    document, not across the two units.
