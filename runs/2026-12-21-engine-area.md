# Dispatcher and engine glue: area, timing and engine cycles

The dispatcher and the engine's write side, control, result side and stream
were cut for area, and the engine's cycles per window were measured stage by
stage in the top-level testbench. Every figure below is from the working tree
of 21 December 2026 (base commit b10d561), and the commands are given with
each table. "Before" is the tree as it stood at 13:14 that day, with the
uncommitted changes to the dispatcher and the abort path it held then.

## Area and timing

Each unit was synthesized alone (`read_slang` and `synth_ecp5 -nowidelut`, the
commands of the out-of-context flow) and placed with
`make ooc UNIT=<unit> FREQ=<MHz>` (nextpnr-ecp5 0.11.1, `--placer static`,
seed 1). LUT positions count LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Unit | Before: LUT pos. / FF | After: LUT pos. / FF | DP16KD after | Budget | fmax after |
|---|---|---|---|---|---|
| dispatch | 4,717 / 2,616 | 1,977 / 1,097 | 6 | 2,000 / 1,300 | 172.2 MHz (166) |
| engine_write | 992 / 824 | 605 / 325 | 0 | | 190.2 MHz (166) |
| engine_control | 1,126 / 774 | 942 / 490 | 0 | | 126.4 MHz (120) |
| engine_result | 506 / 154 | 506 / 154 | 1 | | 148.0 MHz (120) |
| engine_stream | 122 / 30 | 178 / 59 | 2 | | 192.6 MHz (120) |
| engine glue, sum | 2,746 / 1,782 | 2,231 / 1,028 | 3 | 1,600 / 1,100 | |

In variant A this saves 2,740 LUT positions and 1,519 flip-flops in the
dispatcher and 515 and 754 in each of five engines, 5,315 and 5,289 in all,
for 16 more DP16KD. The glue meets its flip-flop budget and misses its LUT
budget by 631 positions per engine, 96 of them for the rule D1 fix below.
With seven engines (variant B) the dispatcher takes 2,491 LUT positions and
1,227 flip-flops (Yosys only, `-G N_ENGINES=7`).

    dispatch 166:  clk_exp  166.00  172.21  0.217  PASS
    engine_write 166:  clk_exp  166.00  190.22  0.767  PASS
    engine_control 120:  clk_eng  120.00  126.37  0.420  PASS

The dispatcher failed its first placements at 130 to 165 MHz. The paths
that needed work were the decode of a bus cycle against the member tables,
the count of engines a cycle touches, the slot picked for a shared cycle and
the engine key of the choice; each now has a register in the middle.

## What changed

Dispatcher. The queue keeps each part of a bus cycle in its own RAM and reads
it where it is needed. The hit data, with an open's tag and T0, moved to block
RAM and is read as the cycle goes to the engines, so its copies in a
four-entry RAM, a stage register and the command register are gone
(492 LUT positions of LUT RAM and 328 flip-flops). The per-engine slot vectors
of the last two stages (480 flip-flops) and the patch logic for a cycle that
waited for a pending open went with the change from a fixed nine-cycle loop to
serial sending of a shared cycle, one slot per cycle from the slot tables. The
decode gives each engine's slot as the OR of the numbers of its slots, and a
cycle is shared exactly when it has more slots than engines touched. The
engine choice reads one engine per cycle instead of a tree, and the slot,
window and T0 tables are LUT RAM. `wb_hold` now counts every queue entry in
use, including the two stages behind the queue.

Write side. The hit buffer is written straight from the second stage (no bank
registers), the window state is LUT RAM, and the pages of a released window
are found by a 32-cycle scan of a LUT RAM owner table instead of a 32 x 3
owner register file with a parallel compare. The free page count is a counter.

Control side. The hit counts, page chains, close and drain queues and the
window's SHARED, PAGE_FULL and COLLECT_LIMIT flags are LUT RAM; LAST_SEARCH
comes from one counter instead of a cycle count and a start time. An abort of
a window still collecting now marks the window aborted at once and sends the
acknowledgment when the window leaves the close queue, after its close (rule
D1). Before, it was acknowledged at once. The close queue does not pop in a
cycle with an abort while its head waits for an acknowledgment; without that
rule the path from the tag match into the marking start ran at 106 MHz.

Stream. The circle fitter takes the stream, and every word it takes also goes
into a 512-word block RAM queue for the phi-z fitter. Before, a hit moved only
when both fitters were ready, so the circle fitter waited whenever the phi-z
intake held two candidates, which it frees only after their circle results.

The uncommitted changes to the abort path found in the tree (the match
registered in the control side, `ab_ready` low for a cycle after an abort,
the window that enters the order queue owning its tracks) were kept. The
engine unit testbench and the top-level testbench agree with them.

## Behaviour at the ports

The records are unchanged: every hit still reaches its windows in bus order,
the engine choice follows the same rules, and the answers are the same
messages. The timing of `wb_hold` changed: it now rises when six entries are
in use counting the two stages behind the queue, an open takes nine cycles
to choose its engine in A instead of six, and a shared bus cycle takes three
cycles plus one per slot instead of nine. A bus cycle that waited for its
slot's open is sent slot by slot. A hit reaches the hit buffer in about eight
clk_exp cycles instead of ten. An acknowledgment for a window aborted while
collecting now comes after its close.

## Checks

`make lint` passes on the tree as it was at 13:14 and on a copy of it with
these files. On the live tree, where other units are being changed, it fails
on warnings in window_builder, window_registers, eth_*, record_merger,
circle_sweep and fit_divider, none in these files.

A scratch randomized check of the dispatcher (not in the repository) drives
the window bus by the protocol, with the shell sending six more cycles after
`wb_hold`, constant free pages and random releases, and checks every hit of
every window in order, each close, and the engine and window of every open
against the choice rules. It passes 16 seeds of 300,000 cycles on the new
dispatcher and 4 seeds on the dispatcher of commit b10d561. On mutants it
caught a missing close patch and a reversed tie rule on both seeds tried, and
a missing serial sending of a cycle that waited for its open on 3 of 20 seeds.
It also found that the queue overflowed with a hold on the queue count alone
once the stages behind the queue share its RAM, hence the new hold rule.

`make tb-top-short TB_TOP_BUILD=... TB_TOP_JOBS=3`, run in copies of the tree
with the other units as at 13:14 (before: the tree itself; after: these
files). Errors are counted per record and split into time-outs and the rest:

| | Before | After |
|---|---|---|
| cases passing | 2 of 24 (proto_t1, proto_t3) | 2 of 24 (the same) |
| record errors: time-outs | 709 | 723 |
| record errors: other | 210 | 133 |
| error kinds not seen before | | none |

Errors fell in most cases (rated 37 to 28, overlap_pairs 19 to 14, proto_t8
50 to 24). Time-outs fell in 14 cases and rose in 5: by one in rated, and in
reset_eth, reset_eth_rx, reset_out and reset_sdram, where the COLLECT_LIMIT
closes that the model does not make are gone. The old dispatcher held the
window bus long enough for windows to reach the collect limit, and those
windows now time out in the engines instead. Every kind of error after the
change was already there before. The four-state check passes in both, and
line coverage is 89.4% against 89.3% (target 90%, not enforced in the short
set).

The engine unit testbench (`tb/unit/engine/run.sh`, committed after this
work started) was run side by side with `RTL_DIR` on two copies of commit
dcb6992's RTL, once as committed and once with these files. Both fail 11 of
12 cases, every failure except one on k or phi0 words one LSB off the model.
The one other failure, a window acknowledged before its close in the aborts
case, is gone with these files. Throughput and abort_sweep show one and three
more k or phi0 failures, because more windows answer with results instead of
being aborted. The bench writes its cases from the model in the live checkout,
and the same RTL gave 10 and then 60 such failures in rated_single twelve
minutes apart, so only runs made side by side compare. Cycles, committed and
with these files:

| Case | Close to header, mean | Results every |
|---|---|---|
| rated_single | 1,641 to 1,314 | 1,742 to 1,419 |
| rated_stream | 5,769 to 1,558 | 826 to 478 |
| stalls | 4,622 to 1,425 | 795 to 430 |
| throughput | 7,307 to 3,505 | 957 to 456 |

## Engine cycles

An instrumented build of the top-level testbench (a bound monitor module
printing the engine's events, not in the repository) was run on the cases
rated and six_t0s, before (tree at 13:14) and after (these files at 13:52).
Means over answered windows with two or more tracks, in clk_eng cycles:

| Stage | Before (2 windows) | After (13 windows) |
|---|---|---|
| open to close | 86 | 84 |
| close to start of marking | 1 | 9 |
| marking | 123 | 138 |
| marking done to finder start | 1 | 1 |
| finder start to end of seeds | 139 | 164 |
| end of seeds to finder done | 62 | 118 |
| finder done to answer | 892 | 789 |
| close to answer | 1,218 | 1,218 |

Per candidate (about 19 hits):

| Step | Before | After |
|---|---|---|
| first hit number to last word taken by the fitters | 98 | 43 |
| last word to circle result | 271 | 317 |
| circle result to phi-z result | 354 | 368 |
| last word to track | 626 | 684 |

Before, most windows with tracks were aborted after their deadline (2
answered with a result against 13 after). The stream spent 9,840 engine cycles blocked on the phi-z intake;
after, the circle fitter is the one that is busy (5,583 blocked cycles), and
the phi-z fitter refuses its queue in 16,749.

Where the cycles go: a candidate's track comes about 680 cycles after its
last hit leaves the stream, 317 in the circle fitter and 368 in the phi-z
fitter after the circle result, and a window of three or four tracks waits
for the last of them, so close to answer stays at about 1,220 cycles. The
phi-z fitter takes a candidate every 72 cycles at best and its intake holds
two. The finder takes 164 cycles of seeding and 118 of retirement for these
windows. What is in these files is marking (one cycle per hit plus about 15),
the stream (one hit per cycle), the handshakes (one to nine cycles) and
result packing (four cycles per track). A window of four tracks cannot be
answered within 450 cycles of its close with fitters of this latency. The
engine's rate comes closer, since windows overlap in the fitters: the engine
unit testbench's throughput case gives a result every 456 cycles.

## Not done, and open points

* The glue misses its LUT budget (2,231 against 1,600). The counters (211 LUT
  positions and 208 flip-flops per engine) and the CSR read mux in the core
  would shrink most if the counters moved into one LUT RAM bank in the core
  with small per-engine pending counts; not done for lack of time and of a
  test that reads the counters.
* The dispatcher's hit data now leaves a DP16KD without an output register and
  fans out to five engines. Out of context this path is not timed; in the
  placed design it may need the block RAM's output register.
* The engine monitor, the dispatcher check and the analysis scripts are
  scratch files under `build/`. The per-stage table comes from two cases
  only.
