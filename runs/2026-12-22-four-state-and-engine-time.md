# Four-state run over every domain, and engine time per track

## Four-state run

We let the four-state run (`make -f tb/top/top.mk tb-top-xcheck`) release every
domain by setting `TCLK_RETURN_CYCLES` to 450 for that run, and sent T0 marks,
hits and one UDP register request. On the RTL of commit 7d0d0e3 it failed.
`lane_fifo_valid` was unknown from 11.91 µs, 30 ns after the lane sides left
reset, and the unknown spread to `wb_hit_valid` (13.87 µs) and `wb_evt_valid`
(15.94 µs). No record left, and the register reply had unknown header bytes
and FCS.

The lane FIFO's write pointer and the retrain toggle have no reset, and their
enables came from registers whose synchronous reset had not acted at the first
edge. Both enables are now gated by the domain's reset.

The reply fault was in synthesis, not in the RTL. Yosys `read_slang` built
the header table of `eth_compose` (filled by `header_entry()` in an `initial`
loop) differently from Verilator. We compared the two tables entry by entry,
with the Yosys table taken from `proc; memory_collect` and the Verilator one
printed by a small bench:

| `header_entry` form | entries that differ |
|---|---|
| case items, variable bit selects, early returns (7d0d0e3) | 256 of 256 |
| one if-else chain that sets the entry once (7f90e22) | 0 of 256 |

Verilator's table is the same for both forms. On 7f90e22 the run passes:

    xcheck: register access: 9 operations answered, ID and SCRATCH read back
    PASS xcheck: every domain out of reset, no unknown control output while T0s, hits and a register access were handled
    PASS xcheck self-test: an unknown CKE fails the four-state run

The lanes do not train in the 30 µs simulated, so no hit reaches a window in
this run.

## Engine time per track

`engine_latency` (top-level case, RTL of 7f90e22) sends 14 isolated windows 30
µs apart with `deadline_cycles` 4,095 and counts clk_eng cycles from the close
on the window bus to the result header on the record bus:

| Tracks | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|
| mean cycles | 1,008 | 1,100 | 1,168 | 1,306 | 1,400 | 1,470 | 1,592 |

    engine each track adds 97 clk_eng cycles (least squares over 14 windows, 806 cycles at no track)

The stage probes put the per-track cost at the circle fitter's intake
(candidates about 80 cycles apart). The budget is 450 cycles, so this stays a
miss.

## Merger bench seed dependence

CI failed `unit-record_merger` on commit efe420b. The same bench run here on
that commit (seed 1) failed `order_mix`:

    FAIL record 04f1: leaves the lanes at 80415.3 ns, 10682.0 ns after its limit (arrival 5940)

The case wrote DEADLINE in the cycles of the first replays after a clk_eng
reset, and the merger keeps the old deadline until a T0 event finds its queue
empty. The case now writes it before the replays, and the bench refuses a
DEADLINE write while anything is owed. Seeds 1 to 12 pass all 27 cases.

## eth_mac out of context

`make ooc UNIT=eth_mac FREQ=166` on 7f90e22, seeds side by side:

| Seed | clk_eth | clk_eth_rx |
|---|---|---|
| 1 | 165.67 MHz (FAIL at 166) | 237.93 MHz |
| 2 | 176.77 MHz | 220.07 MHz |
| 3 | 183.76 MHz | 255.30 MHz |

Seed 1's worst path is the transmitter's length to its state, 6.04 ns. Not
run: the full device, which variant A does not fit.

## Fitted-field differences at the top level

At 7f90e22, four tracks (`engine_latency` records 0001 and 0009,
`mark_latency` 0004, `silent_lane` 0044) differed from the model in their
fitted fields only, for example:

    track 2 a got -98251, expected -103316
    track 3 a got 35572, expected 38063

Probes on the circle fitter's input showed the design's candidate one hit
short of the model's (25 hits against 26 for record 0001, track 2), and the
model's circle fit on the design's 25 words gave the design's result exactly.
The missing hits had been counted unmatched by the window builder: their T0
marks reached the board 1.44 µs after the T0, because the stimulus sent every
mark 1 µs after its T0 before queueing, past the specification's 1 µs. With
marks leaving 520 ns after their T0, and records whose mark is later than 1 µs
compared by T0 only, no fitted field differs (`make tb-top-cases`, 5db4948).

| Case | Errors at 7f90e22 | Errors at 5db4948 |
|---|---|---|
| engine_latency | 12 | 10 (budget and late records only) |
| mark_latency | 8 | 9 (TIMEOUT records only) |

The same analysis found two design faults that stay open (README, known
issues 21 and 22): the core holds a window's entry after acknowledging its
abort, which stops the window builder under many timeouts, and an sclk_out
reset sends zeros on the output lanes. A trial fix of the second, which lets
the framer's datapath run through the reset from configuration start values,
failed the four-state run (output lanes unknown from 12.88 µs) and lint
(PROCASSINIT), so it was not taken. Commit 93a65f1 gives the datapath a reset
of its own from the output gearing instead: lint, the four-state run and the
framer bench (9 of 9 on seeds 1 to 4, 19 of 19 planted faults) pass, and no
top-level case shows a code error or realignment on the output lanes.

## Mutation table

`run.py --ids M012` reported the anchor lost: the T0 scheduler's `retiring` is
combinational since its retire rework. M012 is now `removed: logic deleted`,
and `draw.py --seed 4 --count 1 --units t0_scheduler` drew M018:

    PASS M018 eq_ne in rtl/shell/t0_scheduler.sv (t0_scheduler): caught in 42.8 s by boundaries, eng_reset_sweep, flush_eng, flush_exp, live_overflow, normal, resume_skew, resume_skew_mixed

## Fresh-clone CI

`.ci/run` from a fresh clone, empty build folder and HOME:

| Commit | Result | Time |
|---|---|---|
| 4f17196 | exit 0, 25 passed, 4 known misses | 449 s |
| 5db4948 | exit 0, 25 passed, 4 known misses | 480 s |
| b6c68ec | exit 0, 25 passed, 4 known misses | 620 s |
