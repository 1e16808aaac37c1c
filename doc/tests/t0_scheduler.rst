============================
T0 scheduler unit testbench
============================

The testbench ``tb/unit/t0_scheduler/tb_t0_scheduler.sv`` runs one
``t0_scheduler`` between a model of the window builder in clk_exp (125 MHz)
and a model of the record merger in clk_eng (90 MHz, unrelated phase).

T0 marks come at random, at least 20 cycles apart. The builder model keeps
every window it is told to open and closes it after a random collect time,
one close per cycle at most. The merger model takes T0 events with a random
ready, keeps its entries in arrival order, and retires them in tag order once
their window has closed and a random time has passed. It answers the flush
handshake as the specification says: on ``flush_req`` it completes every
entry, raises ``flush_ack`` with its next sequence number on
``resume_sequence``, and drops ``flush_ack`` after ``flush_req`` falls. A
case can make chosen bits of ``resume_sequence`` reach the unit one clk_exp
period (8 ns) after the rest, as unmatched routing delays across X9 would.
The model sets ``resume_sequence`` in the cycle in which it raises
``flush_ack``, without the merger's lead of four cycles, so those cases rest
on the scheduler's own wait alone.

A model of the exp side follows the unit document cycle by cycle. A close in
cycle c frees its slot for a T0 mark in cycle c, a retired tag that leaves
X4 in cycle r frees its tag at once and its live window from cycle r + 3,
and a T0 mark in cycle a is taken or lost by the rules of the document. For
every mark taken the model expects an open in cycle a + 2 in the lowest free
slot below ``SLOT_LIMIT``, or an overflow, and a T0 event with its flags,
tag, sequence number and time. After an eng reset it expects a replay of
every outstanding tag. Every open and every event is compared with the model
as it arrives, and at quiet points ``STATUS``, ``SEQUENCE``, ``SLOTS`` and
the seven counters are read and compared.

The cycle in which a retired tag leaves X4 is taken from the read port of
the X4 FIFO inside the unit, because no port of the unit shows it. A T0 mark
placed right at an eng reset edge may be taken or lost; the bench then reads
the counters to see which, requires exactly one of them, and follows the
outcome.

Running
=======

``tb/unit/t0_scheduler/run.sh`` builds and runs the cases like the lane
bench (``RTL_DIR``, ``BUILD_DIR``, ``JOBS``, ``CASES``, ``SEED``) in about
90 s, build included. ``tb/unit/lane_rx/mutate.py tb/unit/t0_scheduler``
runs the planted faults of ``mutants.txt``.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 14 36 38 12

   * - Case
     - Stimulus
     - Checked
     - Result
   * - normal
     - 1,200 random T0 marks, then 400 at the maximum rate (one per 160 ns)
     - every open and event, registers and counters, no overflow and no loss
     - pass
   * - slot_overflow
     - 100 marks at the maximum rate with windows collecting for 12 to 20 µs, then SLOT_LIMIT 5, then a write of 40
     - overflow events keep T0 order, one event per mark (design review S3), lowest free slot reused, SLOT_LIMIT stored as 32
     - pass
   * - live_overflow
     - windows close fast but retire 28 to 39 µs late, then LIVE_LIMIT 7, 100 and 0
     - overflow at 64 live windows and at the limit, LIVE_LIMIT stored as 64, every mark overflows at 0
     - pass
   * - ring_full
     - nothing retires until 128 tags are outstanding, then one retire with a mark in the cycle after its tag leaves X4
     - marks lost and counted, T0_LOST on the next event, the mark after the retire taken
     - pass
   * - x3_full
     - the merger stops reading
     - 16 events held, later marks lost, T0_LOST on the next event after reading resumes
     - pass
   * - flush_exp
     - three rst_exp in traffic with windows open and tags outstanding, a T0 mark and a register read in the first cycle after each
     - STATUS 0x3 and the limits read in the first cycle after, the mark lost, the ring restarted at resume_sequence, RESYNC and T0_LOST on the first event
     - pass
   * - flush_eng
     - four rst_eng of 3 to 6 clk_eng cycles with 30 to 50 tags outstanding, some overflowed, a mark during each flush, a retire sent while ``flush_ack`` is high
     - replay of every outstanding tag oldest first (design review S4) with ENG_RESET, its own sequence and time, OVERFLOW where it had no window, REPLAYED, ENG_FLUSHES, ``t0evt_valid`` and ``retire_ready`` low in and right after the reset, the stray retire dropped
     - pass
   * - eng_reset_sweep
     - a T0 mark 1 to 9 cycles after rst_eng rises, 16 times
     - the mark counted once, replayed if taken, flagged T0_LOST on the next event if lost
     - pass
   * - boundaries
     - SLOT_LIMIT 1 with a close and a mark in one cycle, a close of a free slot, LIVE_LIMIT 1 with a mark in r + 3, T0_ENABLE clear, exp_time_valid low, writes to every register, a retire out of tag order
     - the slot reused at once, the free close ignored, the mark at r + 3 opens, marks lost while disabled or invalid, errors on read-only and unused addresses, RETIRE_ERRORS, the retire handled as the oldest tag
     - pass
   * - resume_skew
     - first flush to 0x00FF, one mark, then an rst_exp whose flush changes ``resume_sequence`` to 0x0100 with all nine changing bits arriving 8 ns after ``flush_ack``
     - SEQUENCE reads 0x0100 after the flush, the first T0 event carries 0x0100 and the next ones count on from it
     - pass
   * - resume_skew_mixed
     - first flush to 0x0100, marks up to 0x01FF, then an rst_exp whose flush changes ``resume_sequence`` to 0x01FF with bits 0, 2, 4 and 6 late
     - the same with 0x01FF
     - pass

Coverage
========

``t0_scheduler.sv``: 210 of 210 lines (100%) from one run of every case.

Misses
======

None. ``tb/unit/t0_scheduler/run.sh`` passed all 11 cases.

Planted faults
==============

The reworked scheduler no longer holds the lines of six faults, and each now
changes the line that does the same job:

===========================  ===================================================================
Fault                        Line it now changes
===========================  ===================================================================
live limit inclusive         ``room``, which compares ``live`` with ``live_bound``, the lower of
                             the window capacity and LIVE_LIMIT
RESYNC flag never set        The reset and the clk_eng reset set ``resync_pending`` with the
                             same line, so the flag is cut where the T0 event is formed, for
                             the flushes after a clk_exp reset
ring of 127 tags             ``ring_full``
X3 room not checked          ``event_ready`` left out of ``taking``
RETIRE_ERRORS not counted    ``retire_mismatch`` tied to 0
retires taken in the flush   ``retire_seen`` without the flush states
===========================  ===================================================================

``python3 tb/unit/lane_rx/mutate.py tb/unit/t0_scheduler --jobs 2`` caught
all 16 faults on the RTL of commit 7f90e22, in about 8 min.

===========================================  ===============  ====================================================
Fault                                        Case             First failing check
===========================================  ===============  ====================================================
next slot instead of the lowest free         normal           open slot against the model
closes ignored                               normal           open slot against the model
OVERFLOW flag never set                      slot_overflow    T0 event flags
live limit taken as inclusive                live_overflow    open not expected
RESYNC flag never set                        flush_exp        first T0 event flags
T0_LOST flag never set                       x3_full          T0 event flags
ring of 127 tags                             ring_full        a T0 event never arrived
X3 room not checked                          x3_full          open not expected
T0_ENABLE ignored                            boundaries       open not expected
replay without OVERFLOW                      flush_eng        replayed event flags
replay sequence one too high                 flush_eng        replayed event sequence
resume sequence one too high                 flush_exp        open tag against the model
OVERFLOWS counts every accepted mark         slot_overflow    OVERFLOWS against the model
ENG_FLUSHES not counted                      flush_eng        ENG_FLUSHES against the model
RETIRE_ERRORS not counted                    boundaries       RETIRE_ERRORS against the model
retires taken during the flush               flush_eng        replayed events against the model
===========================================  ===============  ====================================================
