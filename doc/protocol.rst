====================================
Window life cycle and merger models
====================================

Two Murphi models check the protocol that carries a window from its T0 mark
to its record. The first follows the messages between the T0 scheduler, the
window builder, the core and the record merger, including resets of either
domain, timing-clock loss and the flush handshake. The second follows the
record merger's pipeline one clk_eng cycle at a time, with its tables, its
slack register and the line counter, as the RTL in ``rtl/shell/record_merger.sv``
implements them. Both are run with ``make -C protocol`` (rumur from the Debian
package ``rumur`` and a C compiler), outside CI. Each configuration has a
limit of 300 s, and a time-out fails the run.

The models are small on purpose. A tag ring of 4 (3 in the pipeline model),
two collecting slots and channels one or two messages deep are the smallest
sizes at which tags are reused while older messages are still in flight, so
every collision the full design can meet has a small counterpart here.

Window life-cycle model
=======================

``protocol/window_life.m`` holds these actors and channels:

===================  ==============================================================
Part                 Modelled as
===================  ==============================================================
T0 scheduler         tag ring, sequence numbers, live count, slot choice, overflow,
                     replay after a clk_eng reset, exp side of the flush handshake
window builder       slot table, close at any time (in band or collect limit)
core, exp side       slot map and page allocator per window
core, eng side       per-tag window state, results in any order, aborts
record merger        entry per tag, expiry, records in tag order, retire, flush
                     states, ``core_flush`` and ``core_idle``
channels             X3, X4, window bus, window events to the engines, page
                     releases, record bus, aborts, X10
faults               clk_exp reset, clk_eng reset, timing clock lost and back
===================  ==============================================================

Every receive checks the state it meets and stops with an error on a message
the state does not expect. Ghost variables check the properties:

* ownership: a tag is never held by two windows (slot map, page allocator and
  engine state), and a slot's mask bit never names two windows;
* data: a result is taken only by the merger entry of the same window;
* order: the receiver sees exactly one record per accepted T0, in T0 order,
  with the exceptions listed under "Decisions" below;
* progress (a liveness property): from every reachable state the system can
  drain to a state with no entry, no window, no page held and no record owed.

Record merger pipeline model
============================

``protocol/merger_pipeline.m`` has one rule, the clock. Its rulesets choose the
inputs of the cycle (a T0 event with or without a window, a record-bus header
with or without a track, a pause in the word stream, ``ab_ready``), and the
rule updates every register the way the RTL does: the tag table, the per-tag
state, the head register and its two-cycle reload, the slack, the line counter
with its one-cycle delayed add, the record-bus intake, the store slots, the
abort queue, the emitter and retire. Times are scaled: ``deadline_cycles`` is
10 (18 in the store configuration), a record without tracks costs 3 line
cycles and one with a track 7, and T0 events are at least 3 cycles apart. Those
figures play the parts of 1,638, 9 to 125 and 14.4 cycles in the design. Only
the longer deadline lets a result with tracks be accepted, so the rules about
acceptance are checked there.

The ghost state checks that

* every record leaves the line by its entry's deadline, including the
  one-cycle pessimism of the delayed line add;
* records start in tag order, once each, and read only their own store slot;
* the incremental slack always equals the deadline rule's slack, computed from
  the ghost deadlines and the queued line cycles;
* an entry expires, and a result is rejected, only when the rule calls for it;
* the merger can always drain.

Cover statements show that the runs reach the cases named in the design
review: a result accepted with exactly the margin left, an acceptance delayed
by a T0 event in the same cycle, the head expiring while its result is on the
record bus, the slack below zero after a burst of T0 events, and (in the store
configuration) a result that meets a full store.

What the models leave out
=========================

* Hits, engine assignment, pages per hit and the 200 ns overlap rule. The core
  is reduced to window state, results in any order and page ownership.
* Record contents, the CRC and the decision. The data check is on window
  identity only.
* The sclk_out reset and the framer. X10 is a channel that the receiver
  drains; records lost in X10 at a clk_eng reset are modelled.
* Synchronizer timing. A level crossing is a copy that changes some steps
  later. Two timing assumptions are made explicit instead: a clk_exp reset
  lasts until clk_eng has seen ``flush_req`` low, and clk_exp sees a clk_eng
  reset, and the low ``flush_ack``, before clk_eng leaves reset.
* In the life-cycle model at most two resets or clock losses and at most 4 to
  9 T0s happen in one run (see the results). In the pipeline model the flush
  states are left out (the life-cycle model covers them), X10 always accepts,
  and the one-cycle stall of the per-tag write port behind a T0 event delays
  only ``core_done`` and retire, so it is not modelled.

Results
=======

=================  =========================  ===========  =======  ========
Configuration      Settings                   States       Time     Result
=================  =========================  ===========  =======  ========
life_steady        no fault, 9 T0s            1,127,502    38 s     no error
life_one_fault     1 fault, 5 T0s             3,102,825    117 s    no error
life_two_faults    2 faults, 4 T0s            5,060,563    172 s    no error
merger_tags        deadline 10, 4 T0s         278,072      57 s     no error
merger_store       deadline 18, 3 T0s         817,892      134 s    no error
=================  =========================  ===========  =======  ========

Times are for two threads on a shared machine. ``make -C protocol mutants``
drops each rule D1 to D15 below in turn and expects a counterexample.

Decisions
=========

Each row is a rule the models needed. The "Dropped" column is what the model
reports when the rule is left out.

===  ===========================================================  ==================================================
#    Rule                                                         Dropped
===  ===========================================================  ==================================================
D1   The core answers the abort of a window that is still         the tag is reused while the aborted window still
     collecting only at its close.                                holds a slot
D2   The merger retires a tag only after the core has taken its   a late abort hits the next window with that tag
     abort (``ab_valid`` and ``ab_ready``).
D3   The core ignores an abort for a tag that has no window on    a late abort is held and cancels the next window
     its eng side; that window then answers with its result,
     which the merger drops as late.
D4   ``core_flush`` ends when ``flush_ack`` rises, not when       the first window after the flush is thrown away
     ``flush_req`` falls.
D5   After every flush the merger takes its ring position from    T0 event out of order after two flushes
     the first T0 event.
D6   The core's exp side drops window-bus events for as long as   a close for a slot that was cleared
     ``flush_req`` is high, not only at its edge.
D7   A record-bus header waits (``rb_ready`` low) until its       a result overtakes its own T0 event in X3
     tag's T0 event has arrived.
D8   clk_exp sees a clk_eng reset, and restarts its side of the   stale ``flush_req`` and ``flush_ack`` levels
     handshake, before clk_eng leaves reset.                      complete a handshake nobody started
D9   A page release names the window's pages or buffer, not its   the release of an old window frees the pages of
     tag.                                                         the next window with the tag
D10  The first T0 accepted after any flush, including a clk_eng   a sequence gap without a flag (records lost in X10)
     reset, carries RESYNC; a replay keeps its tag's flags.
D11  ``resume_sequence`` follows only events without ENG_RESET.   sequence numbers reused after a partial replay
D12  A result is accepted only if the slack left after counting   a record leaves after its deadline
     its full size is still at least the expiry margin.
D13  The head's slack is reloaded before the head may expire.     a timeout although the rule keeps the entry
D14  The next head's arrival gap is added to the slack.           slack differs from the rule's
D15  An arrival into an empty queue sets the slack exactly.       slack differs from the rule's
D16  A result waits for the acceptance check while the head's     no counterexample (see below)
     slack is reloading (two cycles).
===  ===========================================================  ==================================================

D16 is kept in the RTL, but the model shows no fault without it: the stale
slack is that of the previous head, which is never larger, so at worst a
result would be rejected that the rule would accept, and the model found no
such case. Two rules first planned turned out to follow from others, and the
models show no counterexample without them: the merger sending no retire during a flush
follows from retiring only in the running state, and a freshly reset merger
dropping T0 events follows from D8. A same-cycle bypass that lets an accepted
result stop its own expiry is not needed either, because D12 keeps the slack
at or above the margin after any acceptance, and expiry needs it below.

The pipeline model also gives the margin itself. With the two-cycle reload,
the result-word read and the delayed line add, an expiry margin of 3 cycles is
the least that keeps every record in time, and 2 fails. The RTL uses the
specification's 8.

The deadline rule holds as the specification states it, with one refinement.
T0 events that arrive while the head is close to its limit can take the slack
below zero, because each adds a 3-word record behind the head. That never
makes a record late, since the new entry's own deadline is later by at least
its gap, but it expires the head earlier than the invariant alone would, by at
most 9 cycles per such event.

Directed cases
==============

Each counterexample above becomes a testbench case. "Merger" cases drive the
record merger alone; the others need the shell with a core model.

===  ==========================================  ============================================  ==============================================
#    Case                                        Stimulus                                      Expected
===  ==========================================  ============================================  ==============================================
T1   Abort of a collecting window (D1)           ``deadline_cycles`` 40, one window kept       abort acknowledgment only after the close; no
                                                 open by a silent lane; later T0s reuse        window opened twice with one tag; one TIMEOUT
                                                 the ring                                      record
T2   Late result meets its abort (D2)            result sent in the cycle the entry expires,   no ``retire_valid`` for the tag until the abort
                                                 ``ab_ready`` held low for 50 cycles           is taken; one TIMEOUT record; late counter +1
T3   Abort before the open reaches the engines   ``deadline_cycles`` 20 so the entry expires   abort ignored, result arrives and is dropped as
     (D3)                                        before the open crosses                       late, no ABORTED message, tag retired
T4   First window after a flush (D4)             clk_exp reset, T0 in the first cycle after    its record carries its tracks, not TIMEOUT
                                                 ``flush_req`` falls
T5   Two flushes in a row (D5)                   clk_eng reset, then clk_exp reset during the  no protocol error; records in order
                                                 replay
T6   clk_eng reset with opens and closes on the  clk_eng reset while the window bus carries    no page held after the flush; no close for a
     window bus (D6, case 4)                     opens and closes                              free slot; every outstanding T0 replayed with
                                                                                               ENG_RESET
T7   Result before its T0 event (Merger, D7)     ``t0evt_valid`` held low while the core       ``rb_ready`` low after the header until the
                                                 sends that tag's header                       event arrives, then a normal record
T8   Short clk_eng reset (D8)                    ``rst_eng`` for 4 clk_eng cycles just after   flush_req rises again; replay; no protocol
                                                 a handshake completed                         error; no record lost or doubled without
                                                                                               ENG_RESET
T9   Page release after tag reuse (D9)           engine page release held until the tag is     the new window's pages stay allocated
                                                 retired and reused
T10  Records lost in X10 (D10)                   clk_eng reset while X10 holds records of      next record carries RESYNC
                                                 retired tags
T11  Partial replay then clk_exp reset (D11)     clk_eng reset, clk_exp reset after half the   resume_sequence equals the last new sequence
                                                 replay                                        plus one; no number reused without RESYNC
T12  Large result at the limit (Merger, D12,     variant A, one T0, a 16-track result whose    rejected at its last word: the TIMEOUT record
     case 1)                                     last word comes 30 cycles before the entry    starts then, never later than 1,622 cycles after
                                                 would expire                                  the event (first word in X10 4 cycles later);
                                                                                               late counter +1
T13  Large result with margin (Merger, D12)      as T12, last word 200 cycles earlier          accepted: record with 16 tracks, no TIMEOUT
T14  Large result behind an older window         T0 A (no result), T0 B 160 ns later with a    A expires, B's record follows; B leaves by its
     (Merger, case 1)                            16-track result early                         own deadline (line counter)
T15  No early timeout after an expiry (Merger,   two T0s 14 cycles apart, no results           the second expires at its own limit, 1,622
     D13, D14)                                                                                 cycles after its event, not right after the
                                                                                               first
T16  Overflow T0s keep their place (case 3)      32 windows collecting, then 40 T0s 160 ns     overflow records in T0 order between the
                                                 apart                                         others, each with OVERFLOW, none late
===  ==========================================  ============================================  ==============================================
