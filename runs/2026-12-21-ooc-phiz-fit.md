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
