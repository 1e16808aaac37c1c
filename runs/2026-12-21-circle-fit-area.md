# Area cut of the circle fitter

The circle fitter was cut from 6,794 LUT positions and 4,954 flip-flops to
5,391 positions and 3,381 flip-flops, with the same 16 MULT18X18D and 2
DP16KD. It stays bit-exact with the model and passes its unit testbench, and
the latency and the interval between tracks are within the figures the
testbench checks. The flip-flop target of 3,500 is met. The LUT target of
3,500 positions is not.

All figures are from the working tree on top of commit b10d561, with Yosys
0.69, nextpnr-ecp5 0.11.1 and Verilator 5.046. A LUT position is counted as
`flow/fit_check.py` counts it (LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4). Each block
was measured alone with

    yosys -p "read_slang -v <yosys>/ecp5/cells_bb.v -v flow/ecp5_bb.sv --top <block> \
      rtl/common/ocote_pkg.sv rtl/common/sdp_ram.sv rtl/core/circle_*.sv rtl/core/fit_*.sv; \
      synth_ecp5 -nowidelut -top <block>; stat"

and the fitter was placed and routed with `make ooc UNIT=circle_fit FREQ=120`
(`--placer static`, seed 1) and again with `SEED=2`, the folder copied away
between the two runs.

## Cause

Much of the area that could go sat around the arithmetic rather than in it.
The sweep unit carried X and Y through 17 flop stages and the drift radius
through 10, held three sums for four cycles and cleared five 45-bit
accumulators through a multiplexer on every first beat. Every stage behind it
kept its own copy of a, b and the root, so a and b were held in the divide,
radius and inverse stages before the context took them, and in two more
registers on their way back to the sweep. The two dividers each had a 55-bit
comparator for the overflow test, a 55-bit restoring multiplexer and their own
copy of D, and the magnitudes and the rounding each took an adder plus a LUT
per bit for the inversion, because Yosys builds a subtraction chosen by a
signal as an XOR in front of the adder. Limits against constants (saturations,
clamps, range tests) each became a carry chain. Wide data registers had a
reset and a clear besides their enable, and the clear cost a LUT per bit. A
52-bit barrel shifter formed the scaled residual of which only 18 bits and a
sign test are used. The sums buffer fed the solve through a multiplexer
between its two entries.

## Fix

1. Sweep sums leave straight from the accumulating adders with the last beat,
   which also clears the accumulators through the flops' synchronous reset.
   The hold registers and the clear multiplexers are gone. The beat index is
   taken from the point write counter, and the sweep reads a, b, k and the
   inverse radius from the context store instead of two register copies.
2. The dividers keep the quotient in the register that shifts the dividend
   in, share one copy of D and have no data resets. The radius stage reads a
   and b from the divide stage's outputs, which hold them for at least 33
   cycles, and gives its sum straight to the square root, whose root register
   is the stage's output. The inverse stage reads the root from there. The
   context keeps a and b from the divide stage and the root from the radius
   stage.
3. The solve accumulates straight from the multipliers' output registers, is
   cleared while the next sums are shifted, shifts largest step first and
   finds the shift amount in the cycle after the magnitudes.
4. X and Y for stages 12 and 18 and the drift radius for stage 12 come from
   16-word rings in distributed RAM written every cycle. X and Y stay in flops
   up to stage 8, which feeds multipliers.
5. A new cell, `fit_addsub`, builds an add-or-subtract as one CCU2C chain
   with the choice on the C input, as the Yosys map does for a fixed
   subtraction. It takes the magnitudes of Na and Nb, the rounding with sign,
   the direction negation in the sweep, and the step of a new non-restoring
   divider, which needs no multiplexer. A first divider step on the high part
   of the dividend gives the overflow, which replaces the comparator for one
   more cycle per division. The rounding moved into the cycle in which the
   quotients are ready, which gives that cycle back.
6. The residual is formed as the 18 bits that survive the shift by `2k + 6`
   and a test that bits `2k + 23` to 50 repeat the sign. Saturations, the t
   clamp and the range tests are tested on the bits.
7. The inverse divider runs at one bit per cycle without the overflow step,
   since the scaled root is at least 2^15 and the dividend's high part 2^14.
   k is the bit length of `root >> 16`. This costs 8 cycles of latency in the
   first pass, paid for by cycles saved in steps 1 to 3.
8. Results are read from the zero upper half of their stores for a failed
   track, so the 112 output gates are gone. The sums buffer became a tail and
   a head, and only the head feeds the solve. A complete tail moves on a
   cycle after it fills, so the last beats of two accumulation jobs are now
   kept 5 cycles apart.

In the order made, with the whole fitter synthesized after each group:

| Change | Positions | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|---|
| before | 6,794 | 4,334 | 975 | 85 | 4,954 |
| sweep sums and parameters | 6,575 | 4,115 | 975 | 85 | 4,540 |
| divider registers, stage copies, solve clear and shifter | 6,321 | 3,853 | 979 | 85 | 4,168 |
| rings, root read from the radius stage | 6,453 | 3,855 | 978 | 107 | 3,566 |
| solve straight from the multipliers | 6,457 | 3,859 | 978 | 107 | 3,455 |
| `fit_addsub`, non-restoring dividers, overflow step | 6,024 | 3,548 | 917 | 107 | 3,452 |
| residual window, inverse divider, shift amount in one cycle | 5,849 | 3,469 | 869 | 107 | 3,389 |
| zero results, inverse shifter | 5,670 | 3,292 | 868 | 107 | 3,389 |
| limits on the bits, k from the upper half | 5,581 | 3,311 | 814 | 107 | 3,385 |
| sums buffer head and tail | 5,387 | 3,111 | 817 | 107 | 3,381 |
| final tree, comments, statement order and lint only | 5,391 | 3,115 | 817 | 107 | 3,381 |

The last line shows that ABC maps the same logic a little differently when
only the source's order and form change.

By block, each synthesized alone (the last line is the difference, the hit
store, contexts, sums buffer and multiplier sharing in `circle_fit` itself):

| Block | Positions before | after | FF before | after |
|---|---|---|---|---|
| `circle_sweep` | 2,345 | 2,036 | 2,281 | 1,418 |
| `circle_solve` | 1,197 | 1,155 | 552 | 418 |
| `circle_divide` with both dividers | 936 | 478 | 492 | 323 |
| `circle_radius` with square root | 751 | 596 | 519 | 352 |
| `circle_inverse` with divider | 497 | 290 | 264 | 111 |
| `circle_fit` whole | 6,794 | 5,391 | 4,954 | 3,381 |
| rest of `circle_fit` | 1,068 | 836 | 846 | 759 |

## Reports

`build/flow/ooc/circle_fit/utilization.txt` of the final tree:

         817   CCU2C
           2   DP16KD
        3115   LUT4
          16   MULT18X18D
         107   TRELLIS_DPR16X4
        3381   TRELLIS_FF

nextpnr of the final tree, seed 1 and seed 2 (both place the same counts):

    Info: Max frequency for clock 'clk_eng': 127.76 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_eng': 137.21 MHz (PASS at 120.00 MHz)
    Info: 	        TRELLIS_COMB:    5605/  83640     6%
    Info: 	          TRELLIS_FF:    3381/  83640     4%
    Info: 	        TRELLIS_RAMW:     107/  10455     1%
    Info: 	          MULT18X18D:      16/    156    10%
    Info: 	              DP16KD:       2/    208     0%

The worst path on seed 1 is one step of the square root, from the radicand
bits still to be consumed to the kept copy of 3 * root + 1 (7.83 ns, the two
ends placed 17 columns apart). It was the worst path before this work too,
and `fit_sqrt` only lost its data resets. On seed 2 it runs from the solve's
magnitude of Syr through the bit length into the shift amount (7.29 ns).
Two trees that differ from the final one only in comments, statement order
and lint gave 142.57 and 141.76 MHz, and 132.47 and 132.07 MHz, so the
margin moves with placement by about 15 MHz. Earlier steps gave 134.8
to 141.3 MHz, and 130.5 MHz when the solve's shift amount still ended in a
five-bit carry chain. That increment is now made in gates.

## Latency and interval

From the throughput case of the unit testbench: the latency of one track
alone, and the mean interval between results 9 and 48 of 48 identical
candidates back to back. The unit document gave 72.4, 72.4, 73.0, 80.2 and
87.0 cycles per track before, from a run whose method is not recorded, and
the testbench checks against those. Measured the testbench's way:

| Axial hits | Latency before | after | Interval before | after |
|---|---|---|---|---|
| 3 | 243 | 241 | 69.23 | 69.23 |
| 8 | 253 | 251 | 69.23 | 69.46 |
| 12 | 261 | 259 | 69.69 | 71.15 |
| 16 | 273 | 271 | 76.85 | 77.49 |
| 19 | 282 | 280 | 83.69 | 84.38 |

The interval rose by up to 1.5 cycles, mostly from the slower inverse
divider: a radius result waits for the inverse stage and a divide result for
the radius stage, so the inverse can hold the dividers back.

## Checks

After every step `tb/unit/circle_fit/run.sh` (the cases single, back to back,
throughput and directed, and all eight cases at the end and at several steps
between) passed. It failed once on the way, when the solve's product lost its
sign extension, and passed again after the fix. With the 5-cycle gap between
accumulation jobs removed it fails four of eight cases.

The synthesized netlist was run through the same testbench: Yosys
`synth_ecp5 -nowidelut -nobram` of the final tree, with the drift table left
as the behavioural `sdp_ram`, the hit positions in distributed RAM instead of
a DP16KD (no simulation model of the block), the Yosys simulation models of
LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4, and a MULT18X18D model of our
own reading with registered inputs and output. All eight cases passed with
the same cycle counts as the RTL. The same netlist with one INIT of a
rounding chain changed fails the single case. The script and the models are
in `build/flow/ooc/circle_fit/gate`, outside the repository.

`verilator --lint-only -Wall` of `circle_fit` with its submodules is clean,
as it was before, and Yosys `read_slang` of the whole core of variant A
elaborates without messages.

`fit_addsub` was also compared with `a + (b ^ s) + s` in Icarus on the Yosys
CCU2C model, exhaustively at 7 bits and on 200,000 random vectors at 16 and
56 bits, with no difference, and 13,468 differences when one INIT bit was
changed. The residual window and fit test, the new saturations, the t clamp
and the range test were compared with the old expressions in Verilator on
400,000 and 2,000,000 random and edge values with no difference, and with
60,352 and 47,735 differences for a deliberately wrong version.

## Not met or not checked

- LUT positions. 5,391 against 3,500. The sweep unit (2,036) is the largest
  block, and about 1,300 of it is the correction: the multiplexers that share
  M3 to M12 between accumulation and correction beats, the residual and its
  normalization, the offset shifts and saturations, the rings and the point
  store. The solve (1,155) is its operand multiplexers, the sum select and
  shifter and three 56-bit accumulators with their Horner shift. The context
  and hit stores take 67 distributed RAM blocks (402 positions). Reaching
  3,500 needs changes that the latency figures of the testbench rule out, for
  example a correction at half rate with x and y on shared logic, or a
  square root at one bit per cycle. The cycles of latency saved went to the
  inverse divider and the sums buffer, and the latency is now 2 cycles below
  the testbench's limit for every size.
- Sharing one iterative unit between the solve, the dividers and the square
  root was not built. The dividers set the interval, and one radix-4 unit
  for a and b takes as long as the two radix-2 dividers with no less logic.
- The testbench's latency and interval limits are the unit document's old
  figures and are now looser than the document. Its owner may want to
  tighten them.
- Seven of the planted faults in the testbench's mutant list patch lines that
  no longer exist (round_half_down, point_truncated, term_shift_11,
  extra_low_bits, result_not_held, small_root_kept, pt_zero_while_waiting),
  so the mutation run reports them as not applied. The same faults written
  against the new lines were each run through their case and each was
  caught, and the other sixteen are still caught. The list belongs to the
  testbench and was left as it is.
- `fit_addsub` declares the CCU2C black box itself under `SYNTHESIS`,
  because the Yosys black-box library read by the flow does not have it. If
  `flow/ecp5_bb.sv` ever declares CCU2C, one of the two must go.
- Hold timing was not examined, only two seeds were run, and the full-chip
  synthesis was not rerun.
