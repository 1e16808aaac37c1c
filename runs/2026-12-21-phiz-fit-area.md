# Area reduction of the phi-z fitter, structure only

The phi-z fitter took 6,839 LUT positions (LUT4 + 2 x CCU2C + 6 x
TRELLIS_DPR16X4) and 4,561 flip-flops out of context, against a share of
2,500 and 2,500 per fitter for five engines in variant A. The arithmetic was
left as it is, so every result bit is still the model's, and the throughput
of one 8-hit candidate every 72 cycles was kept. The cut comes from the
structure of the pipeline only. It brings the unit to 6,208 positions and
3,335 flip-flops, which is 9% and 27% less but still far from the share.

## Cause and fix

Most of the area was in three places: per-track state copied from stage to
stage (the track registers of every front phase, a 54-bit tag through the
back, the solve and quotient stages), two LUT-RAM queues of 173 and 266 bits
between the front and the first stage and between the back and the solve
stage (691 positions), and pipeline registers that only waited for a result.

We made these changes, each checked with the testbench before the next:

- A 16-entry track table in LUT RAM holds the flags, the stereo count and
  the centre of each candidate. Every stage counts the candidates it takes
  and reads its own entry, so the tags and the info registers are gone, and
  the point bank is the low two bits of the count.
- The queues are gone. The front and the back keep their sums until the next
  stage takes them, because only the next track's head clears them, and a
  candidate may follow another into the front (the back) only while the
  first (solve) stage is idle. To keep the 72-cycle interval the first stage
  now shifts two bits a cycle and passes A, B and the flags through output
  registers, so that it is idle again before the front needs it.
- The front has six phases instead of eight. Two square root units with two
  root bits a cycle replace three with one, which removes a waiting phase,
  and the ellipse shift and the point store write move into the last phase
  of the sums. One ratio divider with two quotient bits a cycle replaces two.
- The sums of both passes take the two partial products of each term as
  they arrive, so no 52-bit term is registered, and the products of
  `sqrt(3)/2`, the sector test and the side test no longer hold wide
  intermediate values.
- Smaller items: phi is wrapped on one adder over four slots, the work shift
  is passed as 4 bits and decoded where it is used, the back reads its points
  straight into its phase 0 registers, the quotient stage shifts the two
  products in the registers of Nk and N0 and keeps phi0 as its output, the
  back reads the centre from the track table in every period instead of
  holding it, and the head reads zeros from the intake store's output
  register.

## Before and after

`make ooc UNIT=phiz_fit FREQ=120` (seed 1) on the working tree of this run,
and nextpnr with the same options and `--seed 2` on the same `unit.json`.
The before column is the committed unit (run "final" of the out-of-context
record of the phi-z fitter, 6,839 positions by the same count).

| | Before | After |
|---|---|---|
| LUT4 / CCU2C / TRELLIS_DPR16X4 (Yosys) | 3,777 / 1,129 / 134 | 3,994 / 993 / 38 |
| LUT positions | 6,839 | 6,208 |
| TRELLIS_FF | 4,561 | 3,335 |
| MULT18X18D / DP16KD | 6 / 1 | 6 / 1 |
| fmax seed 1 / seed 2 (MHz) | 131.37 / 129.85 | 124.97 / 126.47 |
| interval, 8 stereo hits (cycles) | 72.0 | 72.0 |
| interval over the 219 scan tracks | 69.5 | 70.8 |
| interval, 2 and 4 stereo hits | 62.7, 66.9 | 62.7, 66.9 |
| idle latency, 8-hit candidate | 362 to 387 | 338 to 363 |

    Info: Max frequency for clock 'clk_eng': 124.97 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_eng': 126.47 MHz (PASS at 120.00 MHz)

The seed 1 worst path runs from the slot counter through the operand select
of M3 into the multiplier (8.00 ns, 15 steps), the seed 2 one from the front's
L register through the CORDIC's pre-rotation into its x (7.91 ns). The first
kind was also the seed 2 worst of step 13 below and the second the worst of
steps 5 to 10, so a change in the front's multiplier selects or in its phase 3
should be rerun. nextpnr counts 6,566 LUT4 with the carry cells as two LUTs.

Per block, Yosys with `read_slang --keep-hierarchy`, so the blocks add to
more than the flat unit (7,267 and 6,499 positions):

| Block | Positions before | after | FF before | after |
|---|---|---|---|---|
| front, own logic | 1,994 | 1,846 | 1,946 | 1,342 |
| CORDIC | 666 | 644 | 76 | 76 |
| square roots | 303 (three) | 318 (two) | 285 | 202 |
| ratio dividers | 222 (two) | 167 (one) | 120 | 58 |
| setup with its divider | 286 | 245 | 186 | 185 |
| intake | 261 | 261 | 69 | 69 |
| queue front to first | 280 | | 9 | |
| first stage | 188 | 265 | 134 | 173 |
| back | 666 | 717 | 768 | 468 |
| queue back to solve | 411 | | 5 | |
| solve | 656 | 655 | 419 | 370 |
| quotient with its divider | 956 | 1,013 | 445 | 292 |
| top level | 378 | 368 | 195 | 116 |

## Runs

Area by the same Yosys commands as `flow/synth_ooc.tcl` on
`rtl/common/ocote_pkg.sv` and `rtl/core/phiz_*.sv` only. The flat figures move
by about 50 positions between runs that differ in one small block, because
ABC maps the flattened netlist differently. Runs without an fmax were not
placed.

| Step | Change | Positions / FF | Seed 1 | Seed 2 |
|---|---|---|---|---|
| 0 | committed unit | 6,839 / 4,561 | 131.37 | 129.85 |
| 1 | phi wrap on one adder, `sqrt(3)/2` products reordered, track table | 6,627 / 4,227 | | |
| 2 | points read straight into the back, work shift decoded in the front | 6,571 / 4,104 | | |
| 3 | no phase 7 (centre read by the quotient stage in the RANGE cycle) | 6,531 / 4,000 | 117.29 | |
| 4 | two radix-4 roots, one phase fewer | 6,512 / 3,814 | | |
| 5 | back sums by partial products, centre read in slot 6 only | 6,642 / 3,658 | 121.26 | 124.07 |
| 6 | one ratio divider of two bits a cycle | 6,615 / 3,609 | | |
| 7 | no queue between back and solve | 6,280 / 3,605 | 124.32 | |
| 8 | no queue between front and first, first stage two bits a cycle | 6,122 / 3,647 | 124.44 | |
| 9 | products in the Nk and N0 registers, saturation on bit slices | 6,134 / 3,575 | | |
| 10 | front sums by partial products | 6,178 / 3,471 | 121.65 | |
| 11 | sector test from the products, phi0 as the output | 6,122 / 3,376 | 120.34 | |
| 12 | the head carries p in place of L | 6,205 / 3,376 | 129.79 | 130.40 |
| 13 | Sw Szz kept as 22 bits, intake zeros for the head | 6,244 / 3,374 | 128.35 | 124.63 |
| 14 | the back reads the centre from the track table | 6,243 / 3,331 | 129.55 | 124.91 |
| final | the back's candidate number held in a register | 6,208 / 3,335 | 124.97 | 126.47 |

Step 3 missed on the new path from the slot counter through the track table
read into the phi0 range check (8.53 ns). The quotient stage now adds phi_ref
in slot 6, where the table's read select comes from a register. Steps 5, 7, 8
and 10 had the CORDIC's start path as the worst (8.04 to 8.25 ns, from q or
the head select of its y input through the pre-rotation), and step 11 the
solve stage's shift enables (8.31 ns). Step 12 took the head select off the
CORDIC input. Step 14 had a decrement of the back's candidate count in front
of the track table read on its seed 2 worst path (8.01 ns into the quotient
stage's phi0), so the final step keeps that number in a register.
Registering the range checks of the solve and first stages a cycle ahead was
tried and dropped: it cost 333 positions, because the hold of the shift
registers then no longer mapped to the flip-flop enables.

Two more steps were tried and taken back. The front and first stage without
a queue and with one bit a cycle gave 75.9 cycles per 8-hit candidate and
76.3 over the scan tracks, and 73.1 over the scan tracks with the output
registers. Add and subtract of q and p on one adder each saved 7 positions,
which was not worth the less readable code.

## What was checked and what was not

- Bit-exact: `tb/unit/phiz_fit/run.sh` passes all eight cases (0 failures in
  the result fields and in K and phi0 at full width) after every step above,
  and the final RTL also with `SEED=2` and `SEED=5`. Broken steps were seen to
  fail it (a slot decode renamed by mistake failed every case).
- Planted faults: `tb/unit/lane_rx/mutate.py tb/unit/phiz_fit` with
  `BUILD_DIR=build/ut/phiz_fit/mut` on the final RTL caught 15 of 16. The
  fault `one_in_front` was not applied, because its line (the credit test on
  the old queue) no longer exists. The same fault on the new rule, with
  `front_room` reduced to `front_pending == 2'd0`, was caught by the
  throughput case (120.0 cycles per 8-hit candidate), but it is not in the
  list of faults yet.
- The testbench's latency figures still name the old range (363 to 394
  cycles). Only the upper bound is checked, so it passes with 338 to 363.
- Verilator `--lint-only -Wall` of the phiz sources alone gives no message.
  The whole-design synthesis and the model tests were not run.
- Not met: the unit takes 6,208 positions and 3,335 flip-flops against 2,500
  each. With this arithmetic most of what is left is adders that each do one
  step of a hit per period (about 1,000 adder bits in the front), the
  multiplier operand selects (about 400 LUTs), the CORDIC (640), and the
  wide shift registers of the first, solve and quotient stages. Getting near
  the share needs narrower arithmetic, which this run did not change: each
  term of the four sums from one product (`w z` rounded to 18 bits before
  it is multiplied by z or phi) instead of two, and sums kept narrow enough
  that their reduction to 18 bits is a fixed selection rather than a search
  by shifting.
- Timing was checked out of context only. Hold slack is not reported by this
  nextpnr. Nothing was run on a board.
