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

It runs every check listed in `tools/checks.py` (lint, model tests, ECP5 model
tests, unit testbenches, the short top-level testbench, the planted faults,
synthesis of variant A and its fit check), writes each log to `build/checks/`,
and ends with a line `checks: N passed, N failed`. A failure of a check listed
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

STATUS-PLACEHOLDER

## Known issues

KNOWN-PLACEHOLDER
