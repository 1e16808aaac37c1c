=============================
Record merger unit testbench
=============================

The testbench ``tb/unit/record_merger/tb_record_merger.sv`` runs one
``record_merger`` in clk_eng at 90 MHz, with ``Z_SHIFT`` 4 as the top level
sets it. Around it sit models of the exp side, the core, the abort and retire
sinks, and X10 with the output lanes behind it.

The exp side gives out T0 events from its own tag ring over X3, with
OVERFLOW, T0_LOST and RESYNC where a case asks for them, runs the exp side of
the flush handshake, and after a clk_eng reset replays every tag it has not
seen retired as an ENG_RESET event. The core model answers every window once:
with its result (header and track words, random status bits, random gaps
between words) at a time the case chooses, or, when it takes the abort before
its result has started, with an abort acknowledgment. It drops everything a
few cycles after ``core_flush`` rises and drives ``core_idle``. The abort and
retire sinks take with a random ready. X10 is 16 words deep. Each word
reaches the line 70 ns after it is written, leaves X10 two symbol times
before it goes out, and takes 20 ns on the line, and each record adds a start
and an end symbol. ``rec_ready`` is low while X10 is full.

Checks
======

Every record written to X10 is checked as it completes:

* it is the next one owed in T0 order, exactly once, with its sequence
  number and T0 time;
* its length matches its track count, its last word carries the
  CRC-16/CCITT-FALSE of the words before it, and the variant bit is right;
* its flags are those of its T0 event, plus the core's status bits when its
  result was accepted, TIMEOUT when it was not, STORE_FULL, RESYNC or
  CLOCK_LOSS where the case makes them due (a flag that may or may not be set
  at a flush edge is allowed either way for a few cycles);
* its tracks are the words the core sent, with PASS set by the
  specification's decision, and its pass count and decision bit follow from
  them;
* its end symbol leaves the lanes no later than ``deadline_cycles`` cycles
  plus 0.4 µs after its T0 event was taken. With the assumed 1 µs mark
  latency and 0.4 µs for X3 that is the requirement's 20 µs after T0.

Each entry is given the ``deadline_cycles`` written last before its arrival.
The merger takes a new value only at an event into an empty queue, so the
bench fails a DEADLINE write made while a record is owed or a T0 event is
queued.

A retire must come in tag order, after X10 has taken the record's last word,
after the core's answer was taken, and after any abort for the tag was taken.
Entries completed in a flush are never retired. An abort must name an entry
whose record has TIMEOUT. ``t0evt_ready`` and ``rb_ready`` are low in reset,
and ``rec_valid``, ``retire_valid``, ``ab_valid``, ``flush_ack`` and
``csr_ready`` from the second cycle of reset. Out of reset ``t0evt_ready`` is
high, ``rb_ready`` is high during ``core_flush``, an X10 word or an abort
stays until it is taken, record words follow one per cycle while X10 accepts,
and the first track word is taken two cycles after its header (three when a
T0 event arrives in the cycle between, which the RTL does and the unit
document does not mention).

At quiet points the bench reads the seven counters and compares them with its
own counts. LATE must equal the number of TIMEOUT records whose window
answered with a result. In the flush handshake ``resume_sequence`` must be
the sequence after the last event taken without ENG_RESET (0 after a reset),
stay stable while ``flush_ack`` is high, and ``core_flush`` must be low once
``flush_ack`` is high. ``flush_ack`` must come at least 16 cycles after the
flush began, after ``core_idle`` and after every record has been written.

The decision cases read ``tests/cases/ut_merger_decision_a.txt``, ``_b`` and
``_fail``. They are written by ``make_decision_vectors.py``, which packs each
expected record with the model's record code and sets PASS by the
specification's rule (``16 * |phi0| <= z_window * |k|`` in variant A,
FIT_FAIL and PHIZ_FAIL never counting). The tracks sit around the pt and z
edges, with k and phi0 at -32768, 0 and the boundary itself. ``run.sh``
regenerates them and fails if they differ from the committed files.

Running
=======

``tb/unit/record_merger/run.sh`` builds the bench in Verilator 5.046 with
line coverage, runs each case in its own process and ends with
``N passed, N failed`` over the cases. ``RTL_DIR``, ``BUILD_DIR`` (default
``build/ut``), ``JOBS``, ``CASES`` and ``SEED`` work as in the other unit
benches. Verilator inlines the bench's tasks into about 5 MB of C++, so the
script compiles it at ``-O0``. A full run took 80 to 95 s on a loaded
machine, about 75 s of it the build. ``tb/unit/lane_rx/mutate.py
tb/unit/record_merger`` runs the planted faults of ``mutants.txt``.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 14 40 38 8

   * - Case
     - Stimulus
     - Checked
     - Result
   * - registers
     - reads in the first cycle after reset, all-ones writes, STATUS write,
       five unknown offsets read and written, 24 events for every counter,
       clearing writes, a second reset
     - reset values (1,638, 400, 20, 1, counters 0), field widths, errors,
       STATUS in each mode, counters, settings back at reset
     - pass
   * - normal_a, normal_b
     - 400 events 60 to 200 cycles apart, 8% OVERFLOW, 4% T0_LOST, results of
       0 to 16 tracks 30 to 400 cycles late in any order, gaps on the record
       bus, random abort and retire ready, ``pt_threshold`` 0x5000,
       ``pass_threshold`` 2 (variant A, B)
     - every record and retire, all results accepted, deadline, counters
     - pass
   * - full_rate
     - 700 events 14 to 15 cycles apart (160 ns), results of 0 or 1 track
     - as above
     - pass
   * - order_mix
     - ``deadline_cycles`` 300, 450 events with OVERFLOW, silent windows,
       early results, then a clk_eng reset with replays (300 written again
       after its handshake, before the replays), then an exp flush
     - one record per event in T0 order across all of it, ENG_RESET and
       RESYNC records, deadline
     - pass
   * - deadline_lone
     - one event without a result at ``deadline_cycles`` 1,638, 100, 4,095
       and 40
     - ``ab_valid`` rises ``deadline_cycles - 15`` and the TIMEOUT word is
       offered ``deadline_cycles - 12`` cycles after the event
     - pass
   * - t12_reject
     - T12: 16-track result, last word 30 cycles before the entry would
       expire
     - rejected, no abort, LATE +1, TIMEOUT record offered after the last
       result word and no later than 1,626 cycles after the event
     - pass
   * - t13_accept
     - T13: as T12, 200 cycles earlier
     - 16 tracks, no TIMEOUT, deadline
     - pass
   * - accept_edge
     - 16-track results whose last word comes 30 cycles before to 20 cycles
       after 1,505 cycles from the event
     - rejected after 1,505 (slack below 8 with 125 cycles counted), accepted
       8 or more cycles before it
     - pass
   * - t14_behind
     - T14: an event without a result, a second 15 cycles later with an early
       16-track result
     - the first expires when its slack, with 9 and 125 cycles queued, falls
       below 8 (within 4 cycles), the second leaves by its deadline
     - pass
   * - t15_no_early
     - T15: two events 14 cycles apart without results
     - first expires 1,612 to 1,614 cycles after its event, the second at
       exactly 1,622
     - pass
   * - t7_result_first
     - T7: a result header sent while its event is held in X3, once for the
       first event after a handshake and once in a running ring
     - no record-bus word taken for 120 cycles after the header, then a
       normal record
     - pass
   * - late_result
     - ``deadline_cycles`` 400, aborts held; results of 3, 0 and 16 tracks
       after the TIMEOUT record started or left
     - one TIMEOUT record each, LATE +1 each, no retire before the abort
     - pass
   * - d2_abort_race
     - results of 0 and 2 tracks sent from 6 cycles before to 4 after the
       expiry, aborts held 50 cycles
     - one record each, consistent outcome, no retire before the abort is
       taken
     - pass
   * - abort_queue
     - eight entries expire while ``ab_ready`` is low, late results follow
     - four aborts kept and taken in order, four dropped and counted, every
       tag retired
     - pass
   * - backpressure
     - traffic with X10 held for 1 to 400 cycles every 100 to 900 cycles
     - records whole and in order, words held while X10 is full (no
       deadline check)
     - pass
   * - decision_a, decision_b, decision_fail
     - 156 windows each from the vector files under 13 threshold settings
     - every record word against the vectors
     - pass
   * - store_full
     - ``deadline_cycles`` 4,000, an open window with 20 results behind it,
       twice
     - 16 stored, 4 with STORE_FULL and no tracks but with their decision,
       STATUS 21 entries and 16 slots, slots free again
     - pass
   * - clock_loss
     - ``tclk_lost`` with ten live entries (open, accepted, overflow), a
       result sent during the loss, return, handshake, twice
     - every live entry a CLOCK_LOSS record in order, accepted ones with
       their tracks, the result drained, STATUS modes 3 and 4, no retire,
       ``resume_sequence``
     - pass
   * - clock_loss_modes
     - loss while flushing, while ``flush_ack`` is high, and after a reset
       before the first handshake
     - STATUS mode 3, no ``flush_ack`` during the loss, handshake and traffic
       afterwards
     - pass
   * - flush_exp
     - three flushes from the exp side with live entries and ``core_idle``
       delayed up to 300 cycles; an event in the first cycle after
       ``flush_req`` falls (T4)
     - RESYNC records, ``core_flush`` within 5 cycles, ``flush_ack`` rules,
       ``resume_sequence``, T4's record with its tracks
     - pass
   * - eng_reset
     - three clk_eng resets of 1 to 12 cycles in mid-traffic, mostly in
       mid-record; a register read, a T0 event and a record-bus word in the
       first cycle after each
     - ready and valid outputs in reset, DEADLINE 1,638 and counters 0, the
       event and the word dropped, resume 0, ENG_RESET records for the
       replays
     - pass
   * - protocol
     - a wrong tag, an abort acknowledgment without an abort, two second
       answers, a header with ``rb_last`` and two tracks announced, a wrong
       sequence number
     - PROTOCOL +1 each, the wrong tag dropped, one record per entry
     - pass
   * - counter_wrap
     - 65,540 OVERFLOW events, then 65,537 events with a wrong tag
     - RECORDS 65,540, OVERFLOWS 4, PROTOCOL 1
     - pass
   * - t16_overflow
     - 32 windows with late results, then 40 events 160 ns apart, half of
       them OVERFLOW
     - overflow records in T0 order between the others, none late
     - pass

Coverage
========

The cases together cover 505 of 510 lines (99.0%) of the unit:
``record_merger.sv`` 331 of 336, ``merger_emitter.sv`` 70 of 70,
``merger_regs.sv`` 70 of 70 and ``merger_decision.sv`` 34 of 34. The lines
left are the body of the cost table function, which is evaluated at
elaboration and which Verilator counts without hits.

Misses
======

None. ``SEED=n tb/unit/record_merger/run.sh`` passed all 27 cases for each
seed from 1 to 12 on the RTL of commit 7f90e22.

Planted faults
==============

``mutate.py`` plants each fault below in a copy of the RTL under ``build/``.
The merger's rework for 120 MHz rewrote the lines of six faults, and each now
changes the line that does the same job:

* The empty-queue slack is loaded from ``deadline_base``, registered as
  ``deadline_cycles - 10``, and the fault takes 9 off instead.
* The slack adds the next head's arrival gap in ``slack_gap``, as
  ``hr_gap_less`` in place of the idle cycle's -1, and the fault always adds
  -1.
* A header waits for its event through ``r_in_ring`` in ``hdr_classify``, and
  the fault drops that term.
* The PASS bit, the STATUS write error and the z window shift make the same
  edit as before on lines that only moved (the shift is now in ``scaled``).

``python3 tb/unit/lane_rx/mutate.py tb/unit/record_merger --jobs 3`` caught
all 33 faults on the RTL of commit 7f90e22, in about 10 min. Every one failed its case with a message that the
unchanged RTL does not print.

============================================  ================  ==============================================
Fault                                         Case              First failing check
============================================  ================  ==============================================
expiry margin 7 cycles                        deadline_lone     TIMEOUT word offered 1,627 cycles after event
empty-queue slack one cycle larger            deadline_lone     TIMEOUT word offered 1,627 cycles after event
expiry 300 cycles late                        deadline_lone     record leaves the lanes after its limit
acceptance without margin or cost             accept_edge       result accepted after the limit
next head's arrival gap not added             t15_no_early      second entry expired after 1,603 cycles
record cost without start and end symbols     t14_behind        older entry expired after 1,501 cycles
retire while the tag's abort waits            d2_abort_race     retire before the abort was taken
retire once the record starts                 normal_a          retire before the record left
header taken before its T0 event              t7_result_first   track word taken before the event
STORE_FULL flag never set                     store_full        record without tracks and without STORE_FULL
CLOCK_LOSS flag never set                     clock_loss        record flags
RESYNC never set in a flush                   flush_exp         record flags
``resume_sequence`` one too high              flush_exp         ``resume_sequence``
``flush_ack`` without ``core_idle``           flush_exp         ``flush_ack`` before ``core_idle``
``core_flush`` high through ``flush_ack``     registers         STATUS while acknowledging
T0 events taken before the first handshake    eng_reset         record not expected
``t0evt_ready`` high in reset                 registers         ready outputs in reset
late result after the record not counted      late_result       LATE
dropped aborts not counted                    abort_queue       ABORTS_DROPPED
wrong tag not counted                         protocol          PROTOCOL
variant bit inverted                          normal_b          variant bits
CRC word wrong                                normal_a          CRC word
PASS bit not written                          decision_b        track word 0
pt threshold taken as strict                  decision_b        pass count
pass threshold taken as strict                decision_b        decision bit
FIT_FAIL tracks counted                       decision_fail     pass count
z window shifted one bit too far              decision_a        pass count
X10 word dropped while ``rec_ready`` is low   backpressure      X10 word withdrawn before it was taken
RECORDS 16 bits wide                          counter_wrap      RECORDS after 65,540 records
DEADLINE reset value 1,637                    registers         DEADLINE in the first cycle after reset
STATUS write answered without an error        registers         STATUS write
OVERFLOW flag never set                       t16_overflow      record flags
ENG_RESET flag never set                      order_mix         record flags
============================================  ================  ==============================================

Not checked
===========

* A counter write in the same cycle as an increment. The interface document
  leaves it to the unit document, which does not give it.
* A DEADLINE write while entries wait. The merger document gives the rule,
  but no case makes such a write.
* The acceptance check's delay after the last word is not given. The bench
  demands rejection after the specification's limit and acceptance 8 cycles
  before it. The RTL accepted at 1,499 cycles and rejected at 1,501.
* STATUS bits 31:16 are read as a mask of store slots, and bits 15:8 as the
  entries not yet retired.
* Records completed by a flush or a clock loss are expected without TIMEOUT
  unless their result had been rejected, and with their tracks if it had
  been accepted. The documents do not say so explicitly.
