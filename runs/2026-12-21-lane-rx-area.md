# Area of the hit lane receiver

The hit lane receiver (`rtl/shell/lane_*.sv`, 16 instances) was cut for area
with its ports and registers kept, and with its cycle behaviour kept apart
from two details of the FIFO's drop count described below. Every figure below
was made on the working tree of 2026-12-21 on top of commit b10d561, with
Yosys 0.69 and nextpnr-ecp5 0.11.1. The before column is the lane files as
committed in b10d561.

## Result

| Figure | Before | After | Goal |
|---|---|---|---|
| LUT positions (LUT4 + 2 CCU2C + 6 DPR16X4) | 596 (490 + 38 + 5) | 609 (523 + 28 + 5) | 400 |
| TRELLIS_FF | 423 | 288 | 300 |
| DP16KD | 1 | 1 | 1 |
| sclk fmax, seed 1 / seed 2 | 177.4 / 169.1 MHz | 189.7 / 179.9 MHz | 166 MHz |
| clk_exp fmax, seed 1 / seed 2 | 212.6 / 213.7 MHz | 177.9 / 184.2 MHz | 166 MHz |

The flip-flop goal is met and timing holds on both seeds. The LUT goal is not:
the lane is 209 positions over and 13 above where it started, so across 16
lanes the cut saves 2,160 flip-flops and costs 208 LUT positions. The before
fmax figures are those of the unit document and were not made again.

The after figures come from

    make ooc UNIT=lane_rx FREQ=166 SEED=1 OOC_SOURCES="rtl/common/ocote_pkg.sv rtl/common/code8b10b_pkg.sv rtl/common/sync_bits.sv rtl/shell/lane_control.sv rtl/shell/lane_counter.sv rtl/shell/lane_gearbox.sv rtl/shell/lane_registers.sv rtl/shell/lane_rx.sv rtl/shell/lane_symbols.sv"

and the same with `SEED=2`, each copied out of `build/flow/ooc/lane_rx` before
the next. `OOC_SOURCES` was narrowed because other units were being edited in
the same tree at the time. The reports say:

    seed 1: clk_exp 177.94 MHz, sclk 189.72 MHz, report: PASS
            sclk worst: control.trained -> control.room, 5.27 ns
            clk_exp worst: registers.unprimed -> registers.totals WD, 5.62 ns
    seed 2: clk_exp 184.20 MHz, sclk 179.89 MHz, report: PASS
            sclk worst: gearbox.symbol -> symbols.held_data LSR, 5.56 ns
            clk_exp worst: registers.unprimed -> registers.totals WD, 5.43 ns

The before area was made with `read_slang` and `synth_ecp5 -nowidelut -top
lane_rx` on the committed files, which gives the same cell counts as the unit
document.

## By part

Synthesized with the hierarchy kept (`read_slang --keep-hierarchy` and
`synth_ecp5 -nowidelut -noflatten`), so that each part can be counted. Logic
is not optimized across the parts then, and the sums (699 and 662 positions)
are above the flat figures. The FIFO's level outputs, unused by the lane, are
still in the before column here (40 flip-flops).

| Part | Positions before | after | FF before | after |
|---|---|---|---|---|
| elastic FIFO with its synchronizers | 138 | about 110 | 170 | 68 |
| 8b/10b decoder | 137 | 114 | 0 | 0 |
| lane_control | 182 | 190 | 76 | 77 |
| lane_registers | 131 | 138 | 40 | 20 |
| lane_symbols (slot assembly, hold) | 25 | 22 | 80 | 26 |
| lane_gearbox | 63 | 65 | 32 | 32 |
| lane_counter, 6 counts | 11 | 11 | 11 | 11 |
| status and control synchronizers | 0 | 0 | 46 | 46 |
| rest of lane_rx (tap gray code, events) | 12 | about 12 | 8 | 8 |

## What was cut

The elastic FIFO was the common `async_fifo` with binary and gray pointers,
pointers one ahead on both sides, level outputs the lane does not use and a
two-way flush handshake, 130 flip-flops in all. In front of it the one-slot
hold kept the whole entry in a 34-bit register and the slot's bytes in a
24-bit shift register. The lane now has its own FIFO in `lane_rx`. Each
decoded byte goes straight into its 9-bit lane of the next free word of the
DP16KD (one write enable per lane), and a held entry is simply a word the
write pointer has not yet passed: it is committed when the following slot ends
clean. Both pointers are kept only in gray code, and the RAM address is the
9-bit gray code of the pointer modulo 512, which is the gray pointer with bit
8 replaced by bit 8 xor bit 9. Neither pointer is ever reset. A reset of
either side makes the read side drain to the write pointer instead, one entry
a cycle, with `rst_sclk` crossing as a level (the top holds it for at least
three cycles). This removed about 120 flip-flops. Entries flushed by a reset
are no longer counted in `FIFO_DROPS`, and the room for an entry is checked
when its slot starts rather than when it is committed.

The 8b/10b decoder of the lane is now `lane_decoder` in `lane_symbols.sv`. It
looks the 6b sub-block up in one table of 64 entries, which also answers what
the 4b sub-block asks of x (Kx.7, A7 needed), and takes 111 LUTs in 5 levels
where `dec8b10b` takes 132 in 6, each synthesized alone. Written as an indexed
constant, the table became a ROM in Yosys (`memory_bmux2rom`), which then
pulled the symbol register behind it and added 10 flip-flops, so it is written
as an explicit tree of multiplexers. The common `dec8b10b` was left as it is,
because the timing receiver uses it as well.

The counter totals used a two-stage visit with a 19-bit register for the word
read. The visit is now a read-modify-write within one cycle. A register
request points the visit at the register's word for the answer cycle and saves
the next visit, so the RAM needs no read address multiplexer. The count and
width of the next counter are taken a cycle ahead. This removed 20 flip-flops.

## Timing

The first complete version met neither clock (sclk 130.6 MHz, clk_exp 154.8
MHz on seed 1): converting a gray pointer to binary and back for its increment
is a long chain. The next gray code is now found directly (bit 0 with even
parity, otherwise the bit above the lowest one), the read side compares both
outcomes with the write pointer before `fifo_rd_ready` chooses, and the write
side's room flag is registered, which is safe because the slot's place moves
forward only at a slot end while trained. Later the limits were the error
limit in the delay control and the decoder, and these changes brought them
back, each without a change at the ports:

- the probe target is set in the first cycle of PROBE_OUT instead of with the
  transition, which the first step (after 4 symbols) does not notice,
- `sweeping` and the timer restart are decoded per state instead of from the
  whole next state,
- the decoder's check of a forced sub-block against the running disparity is
  made after its output register,
- a control character is held as its class (comma, idle, time mark) with a
  zero byte,
- the 6b table also tells whether x makes a Kx.7 and whether it needs A7
  after RD- or RD+, which takes two levels off the 4b side,
- the RAM's upper address bit of the counter totals is kept inverted.

| Step | Positions | FF | sclk, seed 1 / 2 | clk_exp, seed 1 / 2 |
|---|---|---|---|---|
| before | 596 | 423 | 177.4 / 169.1 | 212.6 / 213.7 |
| own FIFO, hold in RAM, table decoder | 588 | 298 | 130.6 / - | 154.8 / - |
| next gray code found directly, both compares ahead of `fifo_rd_ready` | 598 | 298 | 138.0 / - | 179.4 / - |
| registered room flag | 589 | 299 | 172.2 / 171.3 | 181.9 / 206.0 |
| one-cycle counter visit | 587 | 279 | 168.3 / - | 159.1 / - |
| visit pointed at the register's word | 607 | 282 | 150.5 / - | 172.6 / - |
| probe target a cycle later | 597 | 283 | 168.5 / - | 170.9 / - |
| next count chosen without the request | 607 | 283 | 163.3 / 157.8 | 174.6 / 169.0 |
| 6b table ahead of the symbol register (dropped) | 597 | 288 | 139.7 / 141.6 | 166.1 / 160.5 |
| disparity check after the register | 598 | 285 | 165.7 / 166.6 | 164.6 / 173.4 |
| byte lane by position, inverted RAM bit | 611 | 285 | 151.1 / 160.7 | 179.5 / 184.1 |
| state change per state, Kx.7 and A7 bits in the table | 625 | 285 | 192.3 / 187.4 | 184.1 / 182.9 |
| control characters held as classes | 610 | 288 | 198.7 / 196.0 | 191.0 / 179.6 |
| without the Kx.7 and A7 table bits | 593 | 288 | 168.5 / 172.9 | 174.2 / 175.8 |
| byte lane again from the slot's first symbol | 602 | 288 | 171.9 / 166.9 | 179.3 / 175.5 |
| operand decodes in registers (dropped) | 622 | 290 | 158.5 / 162.6 | 179.8 / 175.8 |
| Kx.7 and A7 table bits again (final) | 609 | 288 | 189.7 / 179.9 | 177.9 / 184.2 |

Every row is a `make ooc` run as above, and a dash is a seed that was not run.
The positions move by 10 to 20 from one small change to the next, because ABC
maps the same logic differently. Moving the 6b table ahead of the symbol
register saves LUTs, but the path from the delay control's state through the
comma realignment and the gearbox's shifter into the table reached 7.2 ns.
Putting a symbol's byte into the lane of its position, and not lane 0 for a
comma that restarts the count, was undone: a comma out of place in the cycle
or two before `trained` rises would have put a committed time mark's first
byte into the wrong lane. Without the three table bits for Kx.7 and A7 the
lane is 7 positions smaller, but seed 2 then passed sclk by 0.03 ns only, so
they were kept for 13 to 23 MHz of margin.

## Checks

The unit testbench (`tb/unit/lane_rx/run.sh`, `BUILD_DIR` under
`build/flow/ooc/lane_rx`) passes 13 cases and fails `drift_late` and
`drift_early` as before:

    FAIL drift_late: DRIFT_STEPS 16 against a tap move of -24
    FAIL drift_early: DRIFT_STEPS 17 against a tap move of 9
    FAIL drift_early: tap 98 ends 1 taps from the eye edge
    coverage lane_rx total     372 of  374 lines (99.5%)
    13 passed, 2 failed

The two lines missed are the default branches of `state_next` and of the new
per-state decode in `lane_control`, which no state reaches. The bench is
deterministic, so the old and the new RTL were also compared cycle by cycle:
copies of both under `/tmp` got a display of every `delay_move` and
`delay_loadn` pulse and of every FIFO read with its data, and all 15 cases
were run on both. The delay pins match in every case (146 to 1,552 events a
case), and so do all FIFO reads (up to 61,637 a case) except in `fifo_full`.
There the new RTL delivers one entry fewer after the reader restarts (69,492
drops instead of 69,491, first gap still after exactly 512 entries). That
entry found no room at the start of its slot and would have found room at its
commit, as described above.

`lane_decoder` was proven equal to `dec8b10b` with Yosys `miter -equiv` and
`sat -prove` over every code group and both running disparities, including the
split disparity check and `k28 == (k && x == 28)` as assertions. The same
proof with the late check's comparison inverted fails. The per-state
`sweeping` and state change decodes were proven equal to the `lane_control`
without them (with the later probe target in both) with `equiv_make`,
`equiv_simple -seq 5` and `equiv_induct -seq 5` (137 of 137 cells). A copy
with `!settled` changed to `settled` leaves one cell unproven. The later probe
target changes internal state for one cycle, so it was checked only by the
cycle-by-cycle comparison above. Verilator `-Wall` and `read_slang` report
nothing for the lane files in either variant. The proof scripts are in
`build/flow/ooc/lane_rx/proof`.

## The two drift cases

Both cases read `STATUS` at a fixed time after the drift, and in both the lane
is then in a probe. A trace of the state changes (a display added in a copy of
the RTL under `/tmp`) shows

    drift_late:  9,023,580 ns WATCH -> PROBE_OUT at tap 73, 9,024,380 ns PROBE_OUT -> PROBE at tap 65
    drift_early: 9,004,980 ns WATCH -> PROBE_OUT at tap 106, 9,005,780 ns PROBE_OUT -> PROBE at tap 98
    both:        STATUS read at 9,034,576 ns, while a probe lasts 2^11 symbols (40,960 ns)

The tracked centres are tap 73 and tap 106, which are 16 and 17 taps from the
starting tap 89, exactly the `DRIFT_STEPS` read, and 8 taps inside the clean
run in both cases. The tap read is the probe's tap, a quarter of the 32-tap
eye away, and in `drift_early` that is the first clean tap of the run. With
`TRACK_LOG2 = 12` a probe lasts as long as the wait between probes, so the
lane spends about half its time in one.

The unit document already says that `STATUS` shows the probe's tap and that a
check of the tap with `TRACK` set must allow for a probe under way. No change
of the design is right by it: reporting the centre instead would fail the
bench's check that `STATUS` equals the delay line. The fix belongs in the
bench, for example writing `CONTROL` = 0x1 and waiting 2^11 symbols and the
steps back (about 5,300 cycles) before the final `STATUS` read. The bench was
not changed.

## Not done or not checked

- The LUT goal is missed by 209 positions. The eye sweep and the tracking
  could be shared by the lanes of a side, but `lane_rx` would then need new
  ports, and the unit testbench connects it with `.*` and lists its source
  files, so it could not run the shared version. Removing the sweep's
  measurement logic from one lane as an experiment saved about 50 LUT
  positions and 15 flip-flops, and removing the probes saved only 4 LUTs,
  because they share the sweep's adder and timer.
- The whole design was not synthesized, and `make lint` was not run as a
  whole (the other units' files were being edited). The lane files were
  linted with the same Verilator and `read_slang` commands.
- nextpnr 0.11.1 reports no hold slack.
- The planted faults of `tb/unit/lane_rx/mutants.txt` were not run. Their
  `from` lines were already missing from the committed RTL (for example
  `MOVE_GAP` in `lane_control.sv`), so the list needs rewriting against the
  present RTL.
- The FIFO and the counter visit were checked by the testbench and the
  comparison with the old RTL only, not by a formal proof.
