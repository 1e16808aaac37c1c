# Out-of-context timing of the circle fitter

The circle fitter (`rtl/core/circle_fit.sv` and its `circle_*` and `fit_*`
submodules) was synthesized on its own with Yosys 0.69 (`synth_ecp5
-nowidelut`, the commands of `flow/synth_ooc.tcl`) and placed and routed with
nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8 --out-of-context
--freq 120 --placer static`, seeds 1 and 2 side by side. The target is 120 MHz
for a 90 MHz clock. `make ooc` writes every seed into the same folder, so
nextpnr was run directly, and every run lives in `build/h5/ooc/runN`.

## Result

The last run passes on both seeds:

    seed 1: Info: Max frequency for clock 'clk_eng': 139.74 MHz (PASS at 120.00 MHz)
    seed 2: Info: Max frequency for clock 'clk_eng': 146.52 MHz (PASS at 120.00 MHz)

On both seeds the worst path is one radix-4 step of a divider in
`circle_divide`, from the partial remainder or the dividend bits through the
72-bit trial subtraction and the digit choice back to the partial remainder
(7.16 ns with 3.49 ns logic on seed 1, 6.82 ns on seed 2). Run 8 differed from
run 9 only in unused busy outputs and comments, and gave 126.12 and 135.12 MHz
with the job register's gap test (7.93 ns, 6.27 ns of it routing) and the
70-bit test `D == 0` (7.40 ns) as worst paths. Several paths sit between 7 and
8 ns, and which one is worst depends on placement.

| Resource | Yosys | nextpnr |
|---|---|---|
| LUT4 | 5,387 | |
| CCU2C | 1,320 | |
| TRELLIS_DPR16X4 | 157 | 157 TRELLIS_RAMW |
| Logic cells | | 9,255 TRELLIS_COMB |
| TRELLIS_FF | 6,116 | 6,116 |
| DP16KD | 1 | 1 |
| MULT18X18D | 16 | 16 |

The requirements estimate 3,000 LUTs for a circle fitter. The fitter needs
about three times that, which is not met (see the last section).

## Runs

| Run | Change | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|
| 1 | first complete fitter, seed 1 only | routing failed | | constant net to the MULT18X18D cascade inputs |
| 2 | cascade and spare clock pins left open, sweep jobs from a register | 106.88 | 89.76 | bit length of the root (priority chain), and the sums buffer read into the solve shifter |
| 3 | radius split from the inverse stage, sums copied into the solve, rounding and sign in two cycles, square-root trials as concatenations | 100.70 | 104.32 | job choice through the sweep gap test back to the context state, and the bit length again |
| 4 | job register refilled only when empty, gap test without an adder, bit length in its own cycle | 104.16 | 109.87 | bit length, whose `+=` steps became carry chains |
| 5 | leading one from nibble flags, no carry chain | 117.61 | 123.40 | job choice from the context states to the BUSY enable |
| 6 | job choice registered one cycle before the load | 135.37 | 141.22 | divider step, determinant zero test |
| 7 | sums buffer in two flop entries instead of distributed RAM | 128.75 | 140.15 | square-root step |
| 8 | results no longer cleared when a candidate ends, zero forced at the output for a failed fit | 126.12 | 135.12 | gap test into the issue counter, determinant zero test |
| 9 | unused busy outputs left open, comments | 139.74 | 146.52 | divider step |

Run 1 tied every unused MULT18X18D input to a constant, including the
cascade inputs SRIA and SRIB and the spare clock, enable and reset pins. The
router then failed with `Failed to find a route for arc 524 of net
$PACKER_GND_NET`. Leaving those pins open, as the Yosys DSP map does, fixed it.

The bit length of a 32-bit value was first a loop over the bits and then a
halving loop with `length += 16` and so on. Both are deep. The first is a
priority chain of 32 levels, and in the second Yosys made every `+=` a carry
chain that ABC cannot restructure. The leading one is now found from eight
nibble flags and a three-level priority, and its index is used directly.

The job choice scans the four context states from the output pointer and
reads the chosen context's fields. It first went straight into the context
state enables and, through `job_ready`, into the sweep unit's gap test. It is
now registered in cycles without a load and loaded a cycle later, which adds
one cycle per sweep job.

## Multiplier registers

With an inferred `a_reg * b_reg` between flops, Yosys maps the product to a
MULT18X18D with no registers and leaves the flops in the fabric, and nextpnr
does not move them into the block. A probe with four chained multipliers kept
324 fabric flops this way against 36 when the block is instantiated with
`REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` set to `CLK0`.
nextpnr honours the block's own registers (clock to output 0.58 ns on `P`), so
`fit_mult18` instantiates MULT18X18D under `SYNTHESIS` and keeps a plain
two-register model for simulation.

## Other checks

The RTL of run 8 was synthesized again with the drift table left as a
behavioural RAM (the Yosys DP16KD cell has no behaviour), and that netlist was
simulated in Verilator with the Yosys simulation cells and a behavioural
MULT18X18D, against the same 761 model vectors as the RTL. All 761 results
matched, also with random stalls and a reset in mid-traffic, and the cycle
count was the same as the RTL's (51,534 cycles). The MULT18X18D model is our
reading of the block, not a vendor model.

Three other sizes were measured by synthesis, packing and simulation:

| Variant | Logic cells | Cycles per track, mixed | Cycles per track, 16 axial hits |
|---|---|---|---|
| 2 contexts | 8,701 | 122.3 | 130.7 |
| 4 contexts (as built) | 9,255 | 67.7 | 74.5 |
| 8 contexts | 10,258 | 57.7 | 67.0 |
| 4 contexts, dividers one bit per cycle | 8,584 | 76.6 | 81.2 |

## Not met or not checked

- LUTs. 9,255 logic cells against the estimate of 3,000. Five fitters in
  variant A and seven in B would add about 32,000 and 44,000 cells to the
  requirements' totals, beyond the device. The largest parts are the sweep
  unit (about 2,400 cells), the solve (about 1,700), the two dividers (about
  1,450) and the hit store (88 distributed RAM blocks, about 650 cells).
  Runs 7 and 8 moved the two-entry sums buffer out of distributed RAM (73
  blocks) and dropped the clearing of the results, which saved 206 cells.
  Two more savings were measured by synthesis and packing only. The
  dividers at one bit per cycle save 668 cells but raise the interval for
  16 axial hits from 74.5 to 81.2 cycles. The hit store positions in a
  DP16KD save 602 cells for one more EBR per fitter (counted without the
  pipeline change this needs).
- Throughput. With candidates back to back the fitter delivers a track every
  58 to 81 cycles for 3 to 19 axial hits (74.5 for 16), above the 50 cycles
  per track that 300 cycles for six candidates would need. The schedule of
  the arithmetic document keeps the multipliers busy for 3N + 5 cycles per
  track, 53 for 16 hits, so 50 cycles cannot be reached for 15 or more axial
  hits on 16 multipliers. With four contexts the interval is set by the
  latency (245 cycles after the last hit for 16 hits).
- Hold timing and the routed delay of individual paths other than the worst
  were not examined. Only two seeds were run.

## Area reduction

The first full synthesis of variant A needed 223% of the device's logic, and
the circle fitter alone took 8,969 LUT positions (LUT4 + 2 CCU2C + 6
TRELLIS_DPR16X4, Yosys `stat` of `circle_fit` alone) against about 4,000
wanted. We took six steps, each checked for bit-exactness against the model
before the next. The fitter now takes 6,794 positions and 4,954 flip-flops.
That is 24% less, but still far above 4,000.

1. Solve operands s28 instead of s35. The pT bar passes with 6 of 1,886
   tracks beyond 1% (99.7%), against 2 at s35. D and the numerators shrink
   from 70 to 56 bits, and with them the solve accumulators and both
   dividers. The vectors in `tests/cases/fit_circle_vectors.txt` were
   regenerated. The "nearly straight" edge case became SINGULAR at s28, so it
   was replaced by a line with a bend of 2e-5 per cm, which still overflows.
2. Hit positions in a DP16KD. The 44-bit hit store does not fit one block,
   so `{Y, X}` went to block RAM and the drift times stayed in distributed
   RAM. The block's read register takes the place of the stage 1 flops, so
   the latency did not change.
3. Dividers at one quotient bit per cycle. This costs 16 cycles per
   division. The dividers are now the busiest unit (74 cycles per track), so
   they set the interval up to 12 axial hits.
4. Solve reworked. It reads the head entry of the sums buffer in place
   instead of copying it, it forms the magnitudes of Sxr and Syr from their
   top bits, and it accumulates in Horner form, so the 3:1 placement
   multiplexers in front of the accumulators are gone.
5. Every per-hit term drops its low 12 bits before it is added, which
   narrows the five accumulators, the sums buffer and the solve's input
   from 57 to 45 bits. The bar is unchanged (6 misses), and the 10,000-track
   scan has 46 misses instead of 44.
6. The dividers load the magnitudes of the numerators and D straight from
   the solve's accumulators, and rounding and sign take one adder, since
   `-((q + 1) >> 1)` equals `(~q + 1) >>> 1`. This saves two cycles per
   division and 231 flip-flops, and hardly any logic.

| Step | LUT4 | CCU2C | DPR16X4 | Positions | FF | DP16KD |
|---|---|---|---|---|---|---|
| before | 5,387 | 1,320 | 157 | 8,969 | 6,116 | 1 |
| 1. s28 solve | 5,130 | 1,222 | 157 | 8,516 | 5,864 | 1 |
| 2. positions in DP16KD | 4,952 | 1,222 | 85 | 7,906 | 5,941 | 2 |
| 3. dividers one bit per cycle | 4,728 | 1,078 | 85 | 7,394 | 5,831 | 2 |
| 4. solve in place, Horner | 4,509 | 1,050 | 85 | 7,119 | 5,485 | 2 |
| 5. terms without 12 low bits | 4,278 | 1,008 | 85 | 6,804 | 5,185 | 2 |
| 6. divider load and rounding | 4,334 | 975 | 85 | 6,794 | 4,954 | 2 |

Per block, from a synthesis that keeps the hierarchy (`read_slang
--keep-hierarchy`, `synth_ecp5 -noflatten`), in positions and flip-flops.
This synthesis gives 9,362 and 7,031 positions in total, because it cannot
merge logic across the module boundaries:

| Block | Positions before | after | FF before | after |
|---|---|---|---|---|
| `circle_sweep` | 2,492 | 2,368 | 2,417 | 2,281 |
| `circle_solve` | 1,747 | 1,196 | 1,044 | 552 |
| `circle_divide` with both dividers | 1,973 | 982 | 1,033 | 538 |
| `circle_radius` with square root | 752 | 752 | 519 | 519 |
| `circle_inverse` with divider | 546 | 546 | 296 | 296 |
| `circle_fit` (hit store, contexts, sums buffer) | 1,852 | 1,187 | 811 | 772 |

Place and route of the last step, as before (`--85k --package CABGA554
--speed 8 --out-of-context --freq 120 --placer static`), seeds 1 and 2 one
after the other, in `build/arcircle/s6`:

    seed 1: Info: Max frequency for clock 'clk_eng': 141.78 MHz (PASS at 120.00 MHz)
    seed 2: Info: Max frequency for clock 'clk_eng': 122.84 MHz (PASS at 120.00 MHz)
    Info:         TRELLIS_COMB:    7052/  83640     8%
    Info:           TRELLIS_FF:    4954/  83640     5%

On both seeds the worst path is one step of the square root in
`circle_radius`, from the radicand bits still to be consumed through the
trial subtractions into the kept copy of 3 * root + 1 (7.05 ns on seed 1,
8.14 ns on seed 2, 4.30 ns of it routing). The `fit_sqrt` cell did not
change, so its margin depends on placement only. Step 5 had given 136.71 and
137.68 MHz, with the drift table's read into the operand of M2 (4.26 ns clock
to output, 7.32 ns) and the path from the sums buffer's head pointer through
the magnitude increment of Syr (7.26 ns) as worst paths.

After each step a Verilator simulation of the RTL against the model gave 0
mismatches on the 761 tracks of the quick vector set. After steps 1, 4, 5 and
6 it was also run with random stalls and gaps and with a reset in mid-traffic,
and on the 229 tracks of `tests/cases/fit_circle_vectors.txt`, all with 0
mismatches. The step 1 build run against vectors of the s35 model reported 569
of 761 tracks wrong, and the step 5 and 6 builds against vectors with whole
terms 64. The intervals for identical candidates and the latencies for one
track alone are:

| Axial hits | Interval before | Interval after | Latency before | Latency after |
|---|---|---|---|---|
| 3 | 58.3 | 72.4 | 215 | 243 |
| 8 | 62.6 | 72.4 | 225 | 253 |
| 12 | 66.7 | 73.0 | 233 | 261 |
| 16 | 74.5 | 80.2 | 245 | 273 |
| 19 | 81.2 | 87.0 | 254 | 282 |

### Measured but not adopted

- Eight contexts with the one-bit dividers took 7,759 positions at step 3
  (365 more), for an interval of 76.9 cycles at 16 axial hits. The drift
  times then need a 256-deep store, which Yosys put in a third DP16KD
  unless told otherwise.
- Rotating each track into the azimuth of its outermost axial wire before
  the fit does not let the solve operands shrink. With one common shift the
  bar gives 21.6% at s18, 86.3% at s22 and 96.8% at s24 (the arithmetic
  document has the details).
- Rounding xx, yy and wy (to 2^-18 of their full scale) so that each term
  takes one multiplier fails completely (4% within 1%), because a hit at
  20 cm keeps only 13 bits of xx.
- The inverse divider at one bit per cycle raised the interval at 16 axial
  hits from 81.2 to 83.5 cycles at step 5. We did not synthesize it.

### Not met or not checked

- LUTs. 6,794 positions against about 4,000, and 4,954 flip-flops against
  about 3,000. What is left is mostly exact wide arithmetic. The sweep unit
  (2,368) holds five 45-bit accumulators, seven 52-bit join and residual
  adders, the multiplexers that share 13 multipliers between the
  accumulation and correction beats, and 33-bit and 52-bit shifters by k.
  The solve (1,196) holds the sums shifter and three 56-bit accumulators,
  and the radius and inverse stages (about 1,300) hold a 64-bit square root
  and an 18-bit divider. Getting near 4,000 needs fewer, more heavily
  used arithmetic units, not further trimming.
- Throughput. The interval at 16 axial hits rose from 74.5 to 80.2 cycles,
  and for 3 to 12 axial hits from 58 to 67 to about 73, where the dividers
  set it.
- The quick testbench and its vectors live in `build/arcircle/tb`, outside
  the repository. No gate-level simulation was run after these changes.
  Hold timing was not examined, and only two seeds were run.
