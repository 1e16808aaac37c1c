# Area and timing cut of the record merger and the window builder

Both units were synthesized alone with the commands of `flow/synth_ooc.tcl`
(`read_slang`, `synth_ecp5 -nowidelut`, `stat`) on their own sources only, and
placed and routed out of context with nextpnr-ecp5 0.11.1 (`--85k --package
CABGA554 --speed 8 --out-of-context --freq F --seed S`). The working tree is
on top of commit 6912948, with only the files listed at the end changed. LUT
positions are counted as `flow/fit_check.py` counts them, LUT4 + 2 x CCU2C +
6 x DPR16X4. Hold timing is not reported by this nextpnr and was not checked.
Both unit testbenches (`tb/unit/record_merger/run.sh`,
`tb/unit/window_builder/run.sh`) passed before the first change and on the
final files, 27 of 27 and 23 of 23 cases, and were run after most steps in
between. A few placement experiments of the window builder (steps 5, 10 and
12 below) went to nextpnr without a testbench run. One step failed its
testbench: the merger's phi compare was first written the wrong way round,
which `decision_a` and `decision_fail` caught, and it was fixed before going
on.

## Record merger

Synthesized from `ocote_pkg.sv`, `sync_bits.sv`, `crc16_ccitt.sv` and the four
merger files, placed with `--placer static` at 120 MHz (clk_eng is 90 MHz).

| | Before | After |
|---|---|---|
| LUT positions | 2,362 | 1,888 |
| LUT4 / CCU2C / DPR16X4 | 1,546 / 303 / 35 | 1,246 / 264 / 19 |
| Flip-flops | 989 | 798 |
| DP16KD / MULT18X18D | 3 / 0 | 3 / 1 |
| Fmax seed 1 (MHz) | 109.34 | 129.65 |
| Fmax seed 2 (MHz) | 107.57 | 125.05 |

    before, seed 1: ERROR: Max frequency for clock 'clk_eng': 109.34 MHz (FAIL at 120.00 MHz)
    after,  seed 1: Info: Max frequency for clock 'clk_eng': 129.65 MHz (PASS at 120.00 MHz)
    after,  seed 2: Info: Max frequency for clock 'clk_eng': 125.05 MHz (PASS at 120.00 MHz)

The worst path before the cut started at the tag table's EBR output
(`tag_table.mem.0.0.DOB4`, 4.26 ns clock-to-output), went through the read
data multiplexer that Yosys built around the block and the start-flag logic,
and ended at the enable of the STORE_FULL counter, 9.15 ns in all. The result
word of the head was used in the cycle it left the EBR. It now goes into a
register (`res_word`) first, and a record with a result starts one cycle
later. The next paths, in the order in which they came up, and what removed
them:

* the head's tag state, read from LUT RAM in the cycle of the start decision,
  through the start to the tag table's read address: the state is kept in
  registered copies (below);
* the line counter through `line - 1`, `+ line_add` and the direct slack load:
  the counter is kept one cycle ahead (`line_down`, `line_idle`), and the
  arrival gap minus one goes into the slack sum with the idle cycle as carry
  in, one carry chain instead of three;
* the free-slot search through the cost table into `r_need`: the table is
  looked up on the track count alone and the slot only selects;
* the arrival check of a T0 event (`arr`, from the ring and tag compares) into
  the acceptance and the tag-state write enable: the intake now waits while a
  T0 event is offered at all (`ev_take`), and the ring-full test is an
  equality instead of a subtraction;
* the flush mode into the tag-state read address: the read for a header no
  longer waits for the flush state.

The paths that are left, at 7.7 and 8.0 ns, run from `slack` through the
acceptance compare to `slot_busy` (seed 1) and from `ret` through the
ring-position check and the tag-state write to the copy `st_r` (seed 2).

The area came from these changes, measured one at a time with Yosys:

* `sdp_ram` in `rtl/common` got read-during-write logic from Yosys for the tag
  table and the store, about 100 LUTs and 80 flip-flops each. Neither RAM is
  read in the cycle it is written, so the merger now infers its own two RAMs
  with `no_rw_check` (−95 LUT4, −158 flip-flops).
* The decision's nibble-serial product (32-bit accumulator, 20-bit partial
  sum, multiples of `z_window`) is one MULT18X18D, taken in the cycle after the
  k word and judged at the same cycle as before (−168 positions).
* The tag state had three LUT RAM read ports of 8 DPR16X4 each. One port now
  fills three registered copies (header tag, head, next retire), each of which
  follows the writes to its own tag (−16 DPR16X4, about −120 positions in all).
* One cost table instead of three, shared by the start and the intake, and
  the ring-position checks from three differences instead of four (−80).
* The emitter's issue check was a 32-bit sum, and the header words went
  through a 32-bit register that the data stage did not need (−35, −32
  flip-flops).
* The register block decodes the address once (−9).

## Window builder

Synthesized from `window_*.sv` and `geometry_*.sv`, placed at 166 MHz (clk_exp
is 125 MHz).

| | Before | After |
|---|---|---|
| LUT positions | 4,730 | 4,499 |
| LUT4 / CCU2C / DPR16X4 | 2,058 / 1,261 / 25 | 1,993 / 1,154 / 33 |
| Flip-flops | 3,253 | 3,085 |
| DP16KD | 13 | 13 |
| Fmax, default placer, seed 1 / 2 (MHz) | 168.52 / not run | 160.49 / 162.34 |
| Fmax, `--placer static`, seed 1 / 2 (MHz) | stalled / not run | stalled / 158.76 |

    before, default placer, seed 1: Info: Max frequency for clock 'clk_exp': 168.52 MHz (PASS at 166.00 MHz)
    after,  default placer, seed 1: ERROR: Max frequency for clock 'clk_exp': 160.49 MHz (FAIL at 166.00 MHz)
    after,  default placer, seed 2: ERROR: Max frequency for clock 'clk_exp': 162.34 MHz (FAIL at 166.00 MHz)
    after,  static placer, seed 1: Info: overlap: COMB=0.7%, FF=0.1%, RAM=46.2%, MUL=0.0% (stopped at 10 minutes)
    after,  static placer, seed 2: ERROR: Max frequency for clock 'clk_exp': 158.76 MHz (FAIL at 166.00 MHz)

The unit document gave 4,580 for the unit, which is the count without the 25
DPR16X4. Neither the requirements' estimate of 3,000 nor 166 MHz was reached,
and the unit is now 2 to 4% slower than before on the default placer.

The area cut is the register block (779 to about 600 positions, 485 to 315
flip-flops). Its nine 32-bit counters were flip-flops with an adder each and
a 9-to-1 read multiplexer. They are now a 16 x 32 distributed RAM, a small
accumulator per counter and one shared adder that moves one accumulator per
cycle into the RAM, described in the unit document. The first version did the
move and the read answer in one cycle and reached 104.60 MHz (static placer,
seed 1), with the path from the request address through the RAM and the adder
into `csr_rdata`. The final version takes the RAM word, the accumulator and
the step in one cycle and adds them in the next, takes a read from the
request as it arrives, and lets the write of a second take of the same
counter replace that of the first instead of adding the two counts.

Of the rest of the unit, the 64 range compares of the matcher (about 1,530
positions), the 48 time compares of the lane heads (864) and the two 32-bit
word selects (about 320) follow from the documented behaviour and latencies,
which the testbench checks to the cycle (hit latency 9, close 6 cycles after
the last lane passed, register answers after 2 cycles). The unit document
states this. Nothing else that was tried saved more than a few tens of
positions.

Timing, all at 166 MHz:

| Step | Change | Default placer, seed 1 / 2 | Static placer | Worst path |
|---|---|---|---|---|
| 0 | before | 168.52 / not run | stalled | (unit document: geometry table to `out_y`) |
| 1 | counters in RAM, one-cycle move | not run | 104.60 | request address, counter RAM, adder to `csr_rdata` |
| 2 | two-cycle move | 152.00 / 140.35 | stalled | lane request through the grant to the lane head |
| 3 to 5 | grant as the lowest set bit of a 16-bit vector by carry chain | 115.50 to 140.31 | not run | grant into the next-mask logic |
| 6 to 8 | own flops for the select enables, `table_busy` one cycle ahead | 141.08 to 141.92 | 130.40, 154.54, stalled | register take path, grant |
| 9 to 11 | next mask from the carry chain, `keep` on it | 124.64 to 151.03 | not run | ABC built the grant from the mask logic |
| 12 | original grant logic back | 137.27 / 143.45 | not run | request decode into the counter take |
| 13 to 15 | counter take: candidates side by side, no collision adder, step added in the second cycle | 131.20 to 164.45 | not run | accumulator into the take, then window close into the event queue count |
| 16 | queue count from precomputed ±1, mask after the last grant in flops | 164.74 / 159.87 | stalled, stalled | matcher mask zero test to `count_unmatched`, grant |
| 17 | a repeated take replaces the earlier write instead of cancelling it (final) | 160.49 / 162.34 | stalled, 158.76 (seed 2: geometry table row mux to `out_y`) | grant to `head_valid`; register read decode to `csr_rdata` |

The carry-chain grant of steps 3 to 11 was dropped: whatever the next-mask
logic was built from, ABC found it cheaper to form the grant through it, which
put several LUT levels behind the chain. The final netlist has the original
priority logic with the mask after the last grant kept in flops.

The static placer stalled on six of ten runs with the EBRs 46.2% overlapped
(6 of 13 blocks), once stopped by hand after about 2,000 iterations and the
others after 10 or 15 minutes. The geometry table's blocks come in six pairs,
the same columns of the two 2,048-deep rows. In the netlist each pair shares
all 33 input nets and drives the same row multiplexer, so once a pair sits on
one spot the placer most likely has no force to separate it. Whether it does
depends on small changes elsewhere in the netlist. Splitting the table into
4,096 x 4 blocks would break the pairs for one more EBR, but Yosys always
chose 2,048 x 9, and distributing the table file over column memories in an
`initial` block runs into read_slang's unroll limit of 4,000.

## What was not done or not checked

* `make ooc UNIT=window_builder` was not run, because its static placer stalls
  on this netlist and the target has no time-out. The window builder figures
  come from the same Yosys and nextpnr commands run by hand with
  `timeout`.
* The merger's final figures were made with `make ooc UNIT=record_merger
  FREQ=120 SEED=1` and `SEED=2`, with `OOC_SOURCES` set to the unit's files,
  because other units' files were being changed at the same time. The
  summaries are in `build/flow/ooc/record_merger/final_seed1` and `final_seed2`.
* The whole design (`make synth`) and the Python model were not run. No
  arithmetic changed.
* Hold timing was not checked.

## Changes visible at the ports

The specification allows these, the unit document now states them, and the
testbench passes with them:

* merger: a record with a result starts one cycle later than before (two
  cycles after its head is found complete instead of one);
* merger: a retire comes at most every other cycle, because the next tag's
  state is read after each one;
* merger: the acceptance check, a header's classification and a late
  result's state write also wait in a cycle in which a T0 event is offered but
  dropped (wrong tag or fresh), not only when one is taken;
* merger: `z_window` is sampled once per track for the product, where the
  serial product sampled it in each of its four cycles, which matters only if
  the register is written while a track is judged;
* window builder: none; the counters return the same values in the same
  cycles.

## Files changed

`rtl/shell/record_merger.sv`, `rtl/shell/merger_decision.sv`,
`rtl/shell/merger_emitter.sv`, `rtl/shell/merger_regs.sv`,
`rtl/shell/window_builder.sv`, `rtl/shell/window_registers.sv`,
`rtl/shell/window_select.sv`, `rtl/shell/window_queue.sv`,
`rtl/shell/geometry_lookup.sv`, `doc/units/merger.rst`,
`doc/units/window_builder.rst` and this record.
