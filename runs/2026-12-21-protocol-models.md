# Protocol models of the window life cycle and the merger pipeline

Tools: rumur 2025.02.02 (Debian package), verifiers built with `cc -O2 -mcx16`,
two threads, on the shared development machine. Command: `make -C protocol`
and `make -C protocol mutants`, with `BUILD_DIR` pointing into the build tree.

## What the first runs found

The life-cycle model failed on its first runs, one fault at a time, and each
fault changed the rules. A result overtook its own T0 event, because X3 and
the window path are not ordered, so a header now waits for its event. After a
clk_eng reset the scheduler kept writing T0 events until it noticed, and
records for them left ahead of the replay. Stale `flush_req` and `flush_ack`
levels then completed a handshake that the other side had not started. The
fix is that clk_exp must see the clk_eng reset before clk_eng leaves it, which
made the rule that a freshly reset merger drops T0 events redundant. A page
release named by tag freed the pages of the next window with the same tag. A
record lost in X10 at a clk_eng reset left a sequence gap without a flag, so
the first event after every flush now carries RESYNC. Sequence numbers could
be reused after a replay cut short by a clk_exp reset, until
`resume_sequence` followed only events without ENG_RESET.

The pipeline model found that acceptance with the full size counted is not
enough by itself. The head needs one to three cycles to start an accepted
record, so the acceptance keeps the expiry margin too. It also fixed the
margin: 3 cycles is the least that works for the pipeline as built, and the
RTL keeps the specification's 8. The invariant that the incremental slack
equals the rule's slack held in every state once the arrival into an empty
queue set the slack exactly.

## Runs that decided something

| Run | Model and settings | States | Time | Result |
|---|---|---|---|---|
| first full run | life cycle, no budgets | >21.5 M | 300 s | time-out, cut down |
| two faults, 4 T0s | life cycle | 5,060,563 | 162 s | no error |
| one fault, 6 T0s | life cycle | 6,079,328 | 234 s | no error, too close to the limit |
| pipeline, deadline 14 | merger | 1,346,908 | 78 s | store-full cover not reached |
| pipeline, margin 2 | merger, delayed line add | 2,141 | 0 s | record after its deadline |
| `make all` | see below | | | all pass |

```
life_steady     | FAULTS=0 T0S=9 | 1127502 states, 4683375 rules fired  |  38 s | no error
life_one_fault  | FAULTS=1 T0S=5 | 3102825 states, 13717292 rules fired | 117 s | no error
life_two_faults | FAULTS=2 T0S=4 | 5060563 states, 23035390 rules fired | 172 s | no error
merger_tags     |                |  278072 states, 2758216 rules fired  |  57 s | no error
merger_store    | DC=18 T0S=3    |  817892 states, 6245168 rules fired  | 134 s | no error
```

Mutants, each rule dropped in turn (life cycle with two faults and 5 T0s):

| Rule dropped | First error reported |
|---|---|
| ACK_AFTER_CLOSE | tag held by two collecting windows |
| RETIRE_AFTER_ABORT | abort acknowledgment for a window never aborted |
| IGNORE_IDLE_ABORT | abort acknowledgment for a window never aborted |
| CORE_FLUSH_TO_ACK | close for a window the engines do not hold |
| ORDER_AFTER_FLUSH | T0 event out of order at the merger |
| CLEAR_WHILE_FLUSH | close for a free slot |
| HOLD_EARLY_RESULT | message for a window the merger does not wait for |
| SEE_ENG_RESET | T0 event out of order at the merger |
| RELEASE_BY_PAGE | pages of an older window with this tag are still held |
| RESYNC_AFTER_FLUSH | sequence gap without RESYNC or ENG_RESET |
| NEXT_FROM_NEW | record out of T0 order |

The first `make mutants` stopped at the pipeline model's FINISH_FRESH mutant,
which reported no error. The check for a needless rejection was guarded by the
very condition the mutant removes, so the guard was taken out, and the rerun
still found no error: the stall is kept in the RTL but is not shown to be
needed, and the mutant list no longer holds it. FULL_SIZE also passed in the
short-deadline configuration, because there no result with tracks can be
accepted at all; with a track costing 7 line cycles and the deadline of 18 it
fails as it should. The pipeline mutants now run in that configuration.

| Rule dropped (pipeline) | First error reported |
|---|---|
| FULL_SIZE (deadline 18) | record leaves after its deadline |
| EXPIRE_FRESH | expired although the deadline rule keeps it |
| GAP | the incremental slack is the deadline rule's slack |
| EMPTY_EXACT | the incremental slack is the deadline rule's slack |
| FINISH_FRESH | no error (stall kept, not shown needed) |

## RTL checked against the models

The record merger was written after the models and follows the pipeline
model's cycle. A short Verilator simulation (in the build tree only) sent four
T0 events, two results and a late one. The four records had correct CRCs, an
OVERFLOW and a PAGE_FULL record, and the lone entry timed out 1,640 cycles
after its event. The framer's stream, decoded with `dec8b10b`, gave the words
back in order with no code or disparity error. These are smoke runs, not the
unit testbenches, which are still to be written from the documents.

Out-of-context timing, nextpnr-ecp5 0.11.1, seed 1:

| Unit | Before | After | Target |
|---|---|---|---|
| record_merger | 62.1 MHz, 3,730 LUT4 | 109.1 MHz, 2,550 LUT4 | 120 MHz |
| output_framer | 102.1 MHz, 618 LUT4 | 126.3 MHz, 734 LUT4 | 166 MHz |

The merger gained by moving the per-tag state into LUT RAM, registering the
head's arrival gap, adding the line cost a cycle late (all three modelled),
registering the store word before the CRC, and keeping the tag table's read
port always enabled. The framer gained by encoding for both disparities in
parallel.

## Not done or not met

Neither unit meets its out-of-context target; both meet their own clocks
(90 and 125 MHz). The merger is over the requirement's LUT figure. The sclk_out
reset and the record contents are outside the models.
