# Out-of-context timing of the phi-z fitter

`phiz_fit` on its own, synthesized with `flow/synth_ooc.tcl` (`synth_ecp5
-nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1, `--85k --package
CABGA554 --speed 8 --out-of-context --freq 120 --placer static`, seeds 1 and 2
side by side. Runs 1 to 7 used a copy of the flow's commands in `build/h6`
with only the unit's sources. The final netlist (run 8) was run through `make
ooc UNIT=phiz_fit FREQ=120 SEED=1`, which reads the whole of `rtl/`, and seed 2
through the copy, because both seeds of the make target land in the same
folder. Run 7 gave the same seed 1 result both ways. The target is 120 MHz for
a 90 MHz clk_eng.

## Final result

| | Seed 1 (`make ooc`) | Seed 2 |
|---|---|---|
| fmax (MHz) | 126.12 | 132.93 |
| slack at 120 MHz (ns) | 0.404 | 0.810 |
| worst path | `front.g_root[1].unit.root` to `front.zeta`, 7.93 ns, 65 steps | `first.szz` to `first.out_flags` (CE), 7.52 ns, 15 steps |

    Info: Max frequency for clock 'clk_eng': 126.12 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_eng': 132.93 MHz (PASS at 120.00 MHz)

The seed 1 path is the square root result through the sign select of L into
zeta, one subtraction. Run 7, the same design before a change of statement
order that moved Yosys's result by a dozen cells, met 123.53 and 126.92 MHz,
with a wide compare into a flag register of the first and quotient stages on
top. The margin is 5 to 10%, so a change in those stages or in phase 4 of the
front should be rerun.

| Resource | Used | Share of the device |
|---|---|---|
| LUT4 (nextpnr, carry cells counted as two) | 13,061 | 15.6% |
| TRELLIS_FF | 8,226 | 9.8% |
| DP16KD | 1 | 0.5% |
| MULT18X18D | 6 | 3.8% |

Yosys reports 6,673 LUT4, 2,459 CCU2C, 138 TRELLIS_DPR16X4 (the register
queues and the intake store) and 8,226 flip-flops.

## Runs

| Run | Change | LUT4 / CCU2C / FF (Yosys) | Seed 1 | Seed 2 |
|---|---|---|---|---|
| 1 | first complete design | 6,736 / 3,374 / 8,178 | route failed | not run |
| 2 | one carry chain per add/sub, split long cycles | 6,471 / 2,721 / 8,495 | route failed | route failed |
| 3 | run 2 with the fixed `fit_mult18` | same as run 2 | 66.79 | 69.00 |
| 4 | no bit-length encoders, CORDIC steps 0 and 1 alone | 6,029 / 2,700 / 8,437 | 91.56 | 111.59 |
| 5 | CORDIC as a ring of four step units | 6,428 / 2,351 / 8,034 | 115.75 | 113.84 |
| 6 | square roots on `fit_sqrt`, own RAM wrapper | 6,639 / 2,482 / 8,192 | 126.18 | 119.15 |
| 7 | register the checks in the first and quotient stages | 6,661 / 2,460 / 8,226 | 123.53 | 126.92 |
| 8 | statement order and comments only (final) | 6,673 / 2,459 / 8,226 | 126.12 | 132.93 |

Runs 1 and 2 did not route: `Failed to route arc 726.0 of net
'$PACKER_GND_NET', from X56/Y40/F0_SLICE to X74/Y58/JSRIB9_MULT18`. The
multiplier wrapper tied the cascade inputs SRIA and SRIB to zero, and nextpnr
has no route from the constant network to them. The wrapper's owner removed
those connections, and run 3 routed. Run 2 seed 2 used `--router router2` to
see whether the other router got through; it did not.

Run 3 was slow on the bit-length functions in the solve and first stages
(57 steps from `solver.szz` to `solver.shift_z`, 14.97 ns). They were written
as a priority loop. We replaced every bit length by shifting until the value
is below the bound, which gives the same count for a non-negative value, and
for the signed sums we shift a register of magnitudes alongside.

Run 4 left two paths: the CORDIC's two-step stages (10.92 ns on seed 1) and
the square root's start select in front of two chained steps (8.96 ns on seed
2). The unrolled CORDIC also took 2,462 LUTs. Run 5 replaced it with four step
units in a ring, one step a cycle, each unit selecting its shift from six
values. It needs 24 cycles, so the front gained two phases, and starts are
staggered by one cycle in every third and fourth period so that no two
computations share a ring position. That left the square root (8.64 ns) and a
path from the block RAM output (8.78 ns): Yosys had built read-first bypass
logic around the RAM because `sdp_ram` asks for a defined read of the address
being written. Run 6 moved the roots to three `fit_sqrt` units (radix 4, 13
cycles) started one slot earlier, and the RAM to `phiz_ram`, the same RAM with
`no_rw_check`. Run 6 seed 2 missed by 0.06 ns on the queue in front of the
first stage into its flag checks, and run 7 registers those checks, and the
phi0 range check of the quotient stage, a cycle later.

## Per block

Yosys per module on the run 7 sources, LUT4 plus twice CCU2C:

| Block | LUTs | FF |
|---|---|---|
| CORDIC ring | 2,196 | 450 |
| three `fit_sqrt` | 819 | 387 |
| two ratio `fit_divider` | 552 | 276 |
| rest of the front | 2,641 | 3,258 |
| back | 916 | 982 |
| setup | 630 | 416 |
| first stage (with its divider) | 769 | 403 |
| solve | 1,245 | 806 |
| quotient (with two dividers) | 1,540 | 1,095 |
| intake | 117 and 24 DPR16X4 | 69 |

The requirements estimate 1,800 LUTs per phi-z fitter. The arithmetic
document's widths (s35 sums, 24-bit root, 24-step CORDIC, three divisions of
32 quotient bits) at one candidate of 8 stereo hits every 54 cycles cost about
seven times that. Five fitters would take about 65,000 LUTs against the 9,000
planned, more than the 83,640 of the device together with the rest of
variant A.

## What was checked and what was not

- Bit-exact: Verilator run of `phiz_fit` over `tests/cases/fit_phiz_vectors.txt`
  (229 tracks), 0 mismatches in the result fields and 0 in K and phi0 at full
  width, with random `res_ready` stalls and gaps in the candidate stream. The
  same check over 5,596 further tracks generated from the model in
  `build/h6` (scan tracks, short and long candidates, moved hits, duplicated
  hits, random circles) gave 0 mismatches. A vectors file with one K changed
  by one LSB was seen to fail. No vector reached the OVERFLOW flag.
- The drift table was also loaded over `drift_*` into an empty RAM, and the
  vectors matched. Without the writes 219 of 229 mismatched.
- Throughput: 54.0 cycles per candidate with 8 stereo hits, mean over 251
  results.
- Timing was checked out of context only. Hold slack is not reported by this
  nextpnr. Nothing was run on a board.

# Reduction of the phi-z fitter for five engines

The first full synthesis of variant A needed 223% of the device, and the phi-z
fitter was its largest unit at 12,419 LUT positions by Yosys (LUT4 plus twice
CCU2C plus six times TRELLIS_DPR16X4) and 8,226 flip-flops, five times over.
The aim was about 3,000 positions and 3,000 flip-flops, 6 MULT18X18D, one
DP16KD, at most about 75 cycles per candidate with 8 stereo hits, and 120 MHz
out of context. We changed the arithmetic and the unit together. The
arithmetic document gives the new phi-z arithmetic, and the unit document the
schedule.

The CORDIC ring of 24 steps became one step unit doing 8 steps, finished by
one product with a per-track scale, because the vector's length is known to be
rw. The crossing now works in units that scale with the radius (rw always has
24 bits), so the period grew from 6 to 8 cycles and three one-bit-a-cycle
square roots fit. The rotation with sqrt(3)/2 keeps its 34-bit constant
(with a 17-bit one the median difference of K from double precision doubled).
The first line no longer divides: the side is the sign of `A phi - B z` on the
two first-pass sums reduced to 18 bits. The second line is solved on 18-bit
sums on single multiplier products, and one 17-bit reciprocal gives K and phic.
To keep the 18-bit determinant clear of cancellation the second line is
centred on the heaviest kept hit; with the first kept hit as the centre the
median difference of K from double precision rose to 0.108%. The ratio and the
CORDIC scale divide the top 14 bits only. The per-track stages use the back's
two multipliers in slots 4 to 7, the result queue is gone (the quotient stage
holds its result), and the setup stage shifts right only.

## Runs

`phiz_fit` alone with `build/arphiz/ooc/run_synth.sh` (the commands of
`flow/synth_ooc.tcl` with the unit's sources), and nextpnr-ecp5 0.11.1 with
the options of the `ooc` target. The last netlist went through `make ooc
UNIT=phiz_fit FREQ=120 SEED=1`, and seed 2 through a copy of its nextpnr
command on the same `unit.json` in `build/arphiz/ooc/final`.

| Run | Change | LUT4 / CCU2C / DPR16X4 / FF (Yosys) | Positions | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| before | run 8 above | 6,673 / 2,459 / 138 / 8,226 | 12,419 | 126.12 | 132.93 |
| a1 | new arithmetic, period 8, centred on the weighted means | 4,102 / 1,255 / 157 / 5,057 | 7,554 | 107.03 | not run |
| a3 | first-stage magnitude registered, setup shifts right only, no result queue | 3,981 / 1,352 / 146 / 5,102 | 7,561 | 127.03 | not run |
| a4 | ratio and scale on 14 bits, first-pass sums at the end of phase 6 | 3,905 / 1,322 / 146 / 4,810 | 7,425 | not run | not run |
| a5 | centred on the heaviest hit, no means and no divider in the first stage | 3,689 / 1,303 / 134 / 4,560 | 7,099 | 129.99 | 121.95 |
| a6 | range checks on bit slices, quotient divider started a cycle later | 3,772 / 1,132 / 134 / 4,561 | 6,840 | not run | 130.28 |
| final | q and z range checks narrowed | 3,777 / 1,129 / 134 / 4,561 | 6,839 | 131.37 | 129.85 |

    Info: Max frequency for clock 'clk_eng': 131.37 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_eng': 129.85 MHz (PASS at 120.00 MHz)

Run a1 missed on the first stage, from its state through the magnitude of Sz
into the first divider step (9.34 ns, 55 steps), and a5 seed 2 passed by
0.13 ns on the quotient stage's shift checks into the divider start. Both are
registered now. The final worst paths are `solver.szz` to the `szf` enables
(7.61 ns, seed 1) and the phase 4 flags into the CORDIC's x (7.70 ns, seed 2).
nextpnr counts 7,243 LUT4 (carry cells as two LUTs) and 4,561 flip-flops on
the final netlist.

## Per block

Yosys per module on the final sources, each synthesized as its own top with
the parameters of the unit, against run 7 above:

| Block | LUT positions before | after | FF before | after |
|---|---|---|---|---|
| CORDIC | 2,196 | 666 | 450 | 76 |
| square roots (three) | 819 | 303 | 387 | 285 |
| ratio dividers (two) | 552 | 222 | 276 | 120 |
| rest of the front | 2,641 | 1,902 | 3,258 | 1,922 |
| back | 916 | 666 | 982 | 768 |
| setup | 630 | 240 | 416 | 184 |
| first stage | 769 | 184 | 403 | 134 |
| solve | 1,245 | 653 | 806 | 419 |
| quotient | 1,540 | 877 | 1,095 | 444 |
| intake | 261 | 261 | 69 | 69 |
| queues | about 700 | 690 | about 20 | 14 |

The blocks add to 6,664 positions and the whole unit to 6,839, so the top
level's dispatch, block RAM multiplexers and result word take about 175.

## Precision

The same scan as the arithmetic document, with the circle model of this
checkout for both columns (the committed figures were made with an older
circle model):

| pT (GeV/c) | cot theta before / after | pz (MeV/c) before / after | z0 (cm) before / after |
|---|---|---|---|
| 0.2 to 0.9 | 0.455 / 0.455 | 226 / 226 | 12.8 / 12.8 |
| 0.9 to 1.6 | 0.615 / 0.614 | 630 / 629 | 16.5 / 16.5 |
| 1.6 to 2.3 | 0.588 / 0.588 | 866 / 864 | 15.2 / 15.2 |
| 2.3 to 3.0 | 0.633 / 0.636 | 1,254 / 1,252 | 16.8 / 16.8 |

K against double precision: median 0.067% before and 0.078% after, within 1%
on 96.9% and 96.4% of 1,875 tracks, sides agreeing on 1,874 both times.

## What was checked and what was not

- Bit-exact: Verilator run of `phiz_fit` (build in `build/arphiz/tb`) over
  the regenerated `tests/cases/fit_phiz_vectors.txt` (229 tracks) and 7,189
  further tracks generated from the model (scan, short, moved, duplicated and
  reordered hits, random circles, runs of 2 and 4 stereo hits), with random `res_ready` stalls and gaps in
  the candidate stream: 0 mismatches in the result fields and 0 in K and phi0
  at full width. A vectors file with one K changed by one LSB was seen to
  fail. The drift table loaded over `drift_*` into an empty block RAM matched
  all 229 tracks, and without the writes 219 mismatched.
- Throughput: 72.0 cycles per candidate with 8 stereo hits (mean over 231
  results), 63.0 and 67.1 with 2 and 4. Idle latency from the circle to the
  result 363 to 394 cycles for 8 hits.
- `python3 -m pytest -q model/tests`: 56 passed. Verilator `--lint-only -Wall`
  and `read_slang` of the phiz sources alone: no messages. The whole-design
  lint target was not run.
- Not met: the unit takes 6,839 LUT positions and 4,561 flip-flops against
  about 3,000 each. Five fitters take about 34,000 positions instead of
  62,000. The rest is in adders that each do one step of a hit per period:
  the front's exact first-pass sums and products (about 1,900), the five
  second-pass sums and their 18-bit reduction in the back and solve stages
  (about 1,300), the quotient stage (880) and the LUT-RAM queues (690). A
  smaller unit needs a different structure, for example one multiply-add path
  with a register file in LUT RAM shared by the products and sums, and the
  first-pass sums handed over through the block RAM instead of a queue.
- Timing was checked out of context only, on seeds 1 and 2. Hold slack is not
  reported by this nextpnr. Nothing was run on a board.
