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
