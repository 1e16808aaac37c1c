# Variant A, first full synthesis and placement attempt: does not fit

The whole of variant A was synthesized for the first time with the real
units: the shell as of commit 2ce5fee and the core RTL from the working tree
of the same hour, with the fitters still being finished, through
`make synth VARIANT=A` (Yosys 0.69, `synth_ecp5 -nowidelut`), and handed to
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed 1`.
nextpnr was stopped in the placer's spreading step, because the design needs
more than twice the device's logic.

    Info: Logic utilisation before packing:
    Info:     Total LUT4s:     178465/83640   213%
    Info:         logic LUTs:  114905/83640   137%
    Info:         carry LUTs:  48962/83640    58%
    Info:           RAM LUTs:   9732/10455    93%
    Info: Device utilisation:
    Info: 	              DP16KD:     136/    208    65%
    Info: 	          MULT18X18D:     110/    156    70%
    Info: 	          TRELLIS_FF:  119307/  83640   142%
    Info: 	        TRELLIS_COMB:  187003/  83640   223%

## Where the logic goes

Yosys cell counts per unit, each synthesized alone (LUT4 and CCU2C; a CCU2C
takes two LUT positions):

| Unit | Count in A | LUT4 | CCU2C | FF | EBR | MULT18X18D | Requirements' LUT estimate |
|---|---|---|---|---|---|---|---|
| Shell (all units) | 1 | 21,112 | 3,540 | 20,315 | 41 | 0 | 16,100 |
| Engine, whole | 5 | 18,288 | 4,251 | 19,907 | 19 | 22 | 7,200 |
| of which circle fitter | 5 | 5,384 | 1,320 | 6,116 | 1 | 16 | 3,000 |
| of which phi-z fitter | 5 | 6,661 | 2,460 | 8,226 | 1 | 6 | 1,800 |
| of which finder | 5 | 2,138 | 296 | 2,030 | 2 | 0 | 2,400 with buffer and maps |
| of which occupancy maps | 10 | 829 | 6 | 837 | 6 | 0 | |

The engine is 2.5 times the requirements' figure and the shell 1.8 times. The
phi-z fitter unrolls its square root and CORDIC to meet about 60 cycles per
candidate, and both fitters carry their 35- to 70-bit intermediate values
through deep register pipelines.

## What comes next

The units have to come down to about the requirements' estimates for variant
A to fit (about 8,000 LUT positions an engine, with the shell near 25,000):
the fitters by sharing their wide adders over more cycles instead of
unrolling, the lane receivers by sharing one delay sweep a side. Until then a
diagnostic run places the full shell with one engine, to get the timing of
every clock with real I/O; it is not the full-count run.

## After the first cuts

The whole of variant A was synthesized again (shell and core from the
tree at commit 70085fa with the engine control and finder from the working tree of that hour),
with `make synth VARIANT=A` and checked with `flow/fit_check.py`:

| | First synthesis | After the cuts |
|---|---|---|
| LUT positions (LUT4 + 2 CCU2C + 6 DPR16X4) | 178,465 (213%) | 136,093 (163%) |
| TRELLIS_FF | 119,307 (143%) | 91,691 (110%) |
| DP16KD | 136 | 140 |
| MULT18X18D | 110 | 110 |
| of which the shell, LUT positions | about 31,000 | 24,952 |

The circle fitter went from 8,969 to 6,794 LUT positions, the phi-z fitter from
12,419 to 6,839 and the lane receiver from 895 to 596 a lane, each bit-exact
with the model and at its clock with a third of margin out of context. An
engine is still about 22,000 LUT positions against the requirements' 7,200,
so variant A still does not fit. What remains in the fitters is exact wide
arithmetic done once per hit per cycle; the next step is fewer, more heavily
used arithmetic units (a shared multiply-add path per fitter), and the finder,
maps and engine control, which have not been cut yet.

## Third pass: every unit cut, the phi-z arithmetic narrowed

Every unit was cut again, each by its own structure, and the phi-z fitter's
sums were narrowed in the model and the RTL together (the unit records
`2026-12-21-circle-fit-area.md`, `2026-12-21-phiz-fit-area.md`,
`2026-12-21-phiz-fit-arithmetic.md`, `2026-12-21-finder-area.md`,
`2026-12-21-engine-area.md`, `2026-12-21-lane-rx-area.md` and
`2026-12-21-shell-area.md`). The whole of variant A was synthesized at commit
fe7978f: the core with `flow/synth_core.tcl`, the shell with
`flow/synth_shell.tcl`, joined with `flow/join.tcl`, and checked with
`flow/fit_check.py`.

| | First synthesis | After the first cuts | Third pass (fe7978f) |
|---|---|---|---|
| LUT positions | 178,465 (213%) | 136,093 (163%) | 108,516 (130%) |
| TRELLIS_FF | 119,307 (143%) | 91,691 (110%) | 60,017 (72%) |
| DP16KD | 136 | 140 | 157 |
| MULT18X18D | 110 | 110 | 111 |
| of which the shell, LUT positions | about 31,000 | 24,952 | 23,386 |
| of which the core, LUT positions | about 147,000 | about 111,000 | 85,130 |

The flip-flops now fit, the LUT positions do not: the core alone needs more
than the device has. Unit by unit (each synthesized alone, LUT positions):

| Unit | Count in A | Before this pass | After | Requirements' estimate |
|---|---|---|---|---|
| circle fitter | 5 | 6,797 | 5,391 | 3,000 |
| phi-z fitter | 5 | 6,822 | 5,584 | 1,800 |
| finder | 5 | 3,072 | 1,874 | 2,400 with buffer and maps |
| occupancy maps (both of an engine) | 5 | 841 | 566 | |
| engine write, control, result, stream | 5 | 2,746 | 2,231 | |
| dispatcher | 1 | 4,717 | 1,977 | |
| lane receiver | 16 | 596 | 609 | 350 |
| window builder | 1 | 4,730 | 4,499 | 3,000 |
| record merger | 1 | 2,362 | 1,888 | 1,500 with the framer |
| Ethernet MAC and register bus | 1 | 2,826 | 2,278 | 3,000 with readout |
| spy buffer | 1 | 1,978 | 1,837 | 1,800 |

An engine is now about 15,700 LUT positions, of which the two fitters take
11,000. Both fitters stayed bit-exact with the model and kept their
throughput of one candidate about every 72 cycles, which the engine needs for
six candidates a window. What is left in them is the arithmetic itself: 28-
to 56-bit sums and products at one hit a cycle, and the iterative divides,
square roots and CORDIC that each candidate needs twice. The circle fitter's
widths are the ones the pT bar requires (review R3). Narrowing the phi-z sums
saved 10% of that fitter, and each further narrowing that was tried cost more
precision than it saved area.

This is the third well-founded attempt that misses the fit. Five engines of
this size need about 78,500 LUT positions, 94% of the device, before the
shell. Variant A fits only with an engine of about 10,000 positions or less
(with the shell and dispatcher as they are and a tenth of the device left
for placement and routing), which
needs a different formulation of the fits, not further cuts of the present
one: fewer or narrower operations per hit, or the DSP blocks' own adders
(ALU54B) for the wide sums, which the flow does not infer and whose use in
nextpnr-ecp5 has not been tried. Until then there is no full place and
route of variant A.

Variant B's core was synthesized from the same commit (`flow/synth_core.tcl`
with `VARIANT=B`, seven engines without the phi-z fitter): 76,701 LUT
positions (92%), 40,050 flip-flops, 139 DP16KD and 119 MULT18X18D, so with
the shell of 23,386 positions variant B does not fit either.
