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
