=======================
Engine unit testbench
=======================

The testbench ``tb/unit/engine/tb_engine.sv`` runs one variant A ``engine``
(both fitters, four words a track) in Verilator and plays the dispatcher on
its clk_exp side and the core's record-bus merge and abort path on its
clk_eng side. Every answer is compared bit for bit with the model. The
engine's submodules are picked up by name from ``rtl/core`` and
``rtl/common``, so the bench follows the RTL as it is split or merged, and
the drift table is loaded from the file that ``model/tools/gen_drift_table.py``
writes into the build folder.

The engine's own ports are not described in the documents. The bench drives
them the way ``dispatch`` and ``ocote_core`` do, and checks only what the
core document and the specification say about the engine (sections Engines,
Record bus, Window life cycle and Resets of the specification, and the core
document). It was written without reading the engine's RTL.

How a run works
===============

``tb/unit/engine/engine_cases.py`` writes one file per case into the build
folder at every run. A case lists its windows (tag, T0, SHARED and
COLLECT_LIMIT at the open and close), the expected message of each window,
and the steps of the dispatcher: opens, bus cycles of one or two beats with
the windows each beat belongs to, closes, gaps, and waits. The expected
message is computed from the window's hits in buffer order with the model's
finder, circle fit and phi-z fit, and the track fields are packed as
``records.track_words`` packs them, with PASS clear because the decision is
the merger's. A window that runs out of pages is expected with the hits that
found a page, as the core document describes. Rated windows come from the
model's generator at variant A's rate: a window holds every hit of every
event within its 200 ns, about 171 hits and 4.8 kept tracks (5.7 seeds run).

The clocks run at 125 MHz (clk_exp) and 90 MHz (clk_eng), each with a slow
sinusoidal wander of its own (150 and 100 ppm), so their phase drifts through
every position during a case.

clk_exp side
------------

The bench writes as the dispatcher does:

* An open takes the lowest free window entry of the eight, and waits while
  none is free. An entry comes free on ``release_valid``.
* A bus cycle whose beats belong to one window is one write command with
  ``cmd_beats`` naming its beats. A single beat is put on beat 0 or beat 1 at
  random. A bus cycle with beats for two or more windows takes an idle cycle
  and then one command per window.
* A close goes with the last command of its bus cycle, or in a cycle of its
  own, at random.
* Every command and event waits until ``event_room`` has been high two
  cycles before, the dispatcher's delay from its room register to the
  engine.
* Fields that carry nothing (the other beat, the tag and T0 of a close, the
  data of an idle cycle) hold random values.

clk_eng side
------------

``msg_ready`` is raised only with ``msg_valid``, in a set share of the cycles
(100% unless a case says otherwise), and a case can hold it low for a number
of cycles from the first offer of a window's header. Aborts follow the core:
an abort is taken while the core's ``ab_ready`` would be high (``abort_room``
high the cycle before, no ``core_flush``, not in the cycle after another
abort), and the engine sees ``abort_valid`` in the next cycle. A case asks
for an abort a number of cycles after a window's open, close, first header
offer, header taken or last word, or for a tag that no window holds.

Checks
======

These run in every case:

* Every message starts with a header for a tag that a live window holds and
  that has not been answered yet. A result's status (PAGE_FULL, TRACK_LIMIT,
  SHARED, COLLECT_LIMIT, bits 7 to 5 zero), track count and every track word
  equal the model's, and ``msg_last`` is set on the last word only. A
  mismatch is printed by field, for example
  ``track 0 axial_hits got 5, expected 8``. Bits 11 to 0 of a header are zero.
* An acknowledgment is exactly ``{tag, 8'h01, 5'd0, 12'd0}`` with
  ``msg_last``, and only for a window that was aborted.
* Results leave in the order their windows were closed.
* Every window is answered within 100,000 clk_eng cycles, and exactly once.
* An entry comes back on ``release_valid`` only for an entry in use, and
  only after the header of its window was taken.
* ``free_pages`` never exceeds 32. At every wait for idle (after each group
  of windows and at the end of a case) every window is answered, ``free_pages``
  returns to 32, every entry has come back and ``idle`` is high.
* At the same points the WINDOWS, ABORTS and PAGE_FULL counters equal the
  results, acknowledgments and PAGE_FULL closes since the last reset, and
  TRACKS equals the tracks sent when no window was aborted.
* ``event_room`` is low during ``rst_exp``.

Where windows queue in the engine (``rated_stream``, ``stalls`` and
``throughput``) the pages can run out with timing: eight windows of more than
192 hits need more than 32 pages. In those cases a result with PAGE_FULL that
the model's answer lacks must equal the model's answer on the hits of the
window's first m pages, for some m, and ``free_pages`` must have shown 0 while
the window was written. The generator writes these answers next to the full
one. With seeds 1, 2 and 3 one, three and one window ran out, after 64, 128
or 256 hits, and each matched.

The abort rule is read at the engine's ports as follows. Let u be the cycle
in which the engine sees ``abort_valid`` (the core's cycle t + 1), p the
first cycle in which it offers the window's result header and c the cycle in
which the header is taken.

===================================  =======================================
Times                                Answer required
===================================  =======================================
c <= u + 1                           the result, and no acknowledgment
p >= u + 3, or no header offered     the acknowledgment, and no result
otherwise                            either, and the bench logs which
===================================  =======================================

An acknowledgment must also come after the window's close (rule D1 of the
specification).

Running
=======

``tb/unit/engine/run.sh`` writes the drift table and the cases, builds the
bench with ``--coverage-line``, runs each case in its own process and ends
with ``N passed, N failed`` over the cases. ``RTL_DIR``, ``BUILD_DIR``
(default ``build/ut``), ``JOBS``, ``CASES`` and ``SEED`` work as in the other
unit benches. A run takes about 45 s on two cores: 12 s for the cases, 30 s
for the build and a few seconds for the simulation. The check run calls it
as ``unit-engine``.

Cases
=====

The results are those of ``tb/unit/engine/run.sh`` with seed 1 on the RTL of
commit 7d0d0e3. Seeds 2 and 3 gave the same verdicts.

.. list-table::
   :header-rows: 1
   :widths: 14 40 34 12

   * - Case
     - Stimulus
     - Checked
     - Result
   * - rated_single
     - 100 rated windows, each written, closed and answered before the next
     - every answer, cycles from close to header, mean against 450
     - fail (cycles)
   * - rated_stream
     - one engine's share of a rated stream: every fifth window of 400, opened
       at its T0, hits 1.5 to 1.9 µs after their stamp, closed 2.8 to 3.4 µs
       after T0, so windows overlap in the engine; 20% with COLLECT_LIMIT;
       ``msg_ready`` high 70% of cycles
     - every answer, order, pages and entries at the end, the interval
       between results
     - pass
   * - stalls
     - 30 windows as in rated_stream with ``msg_ready`` high 20% of cycles
     - the same
     - pass
   * - throughput
     - 60 rated windows written back to back, so the engine is never idle
     - every answer, the interval between results
     - pass
   * - edges
     - 12 straight tracks, chosen so that the model's candidate crosses from
       every sector into the next and the previous one (six of them with a
       rated event in the window), and two windows whose straws hug the first
       and last tube of each layer in sectors 0 and 5
     - every answer
     - pass
   * - no_candidates
     - a window without hits, noise without a layer-0 seed, twelve seeds that
       all stop short, a single hit, and 67 hits on one straw
     - a header with no tracks, pages and entries back
     - pass
   * - track_limit
     - dense events of 30 tracks: 16 kept candidates without TRACK_LIMIT, 17
       or more candidates, and more than 32 seeds
     - 16 tracks in each, TRACK_LIMIT on the last two
     - pass
   * - page_full
     - a window of 2,108 hits whose pair (2,047, 2,048) is split by the last
       page; two windows at once, the first holding 16 pages and the second
       running out at 1,024 hits; then a window of exactly 2,048 hits
     - PAGE_FULL, the model on the kept hits, 32 pages back after each
     - pass
   * - shared
     - three times two or three windows 60 to 150 ns apart in the engine, the
       later ones opened with SHARED, beats of the overlap written once per
       window
     - every answer, SHARED on the later windows only
     - pass
   * - aborts
     - aborts 20 cycles after an open (still collecting), 3, 300 and 700
       cycles after a close, 0 to 6 cycles after the header was taken, after
       the last word, for a tag no window holds, for the older of two windows
       in the engine, and while a held header waits
     - the abort rule and D1; the windows after each abort bit for bit
     - pass
   * - abort_sweep
     - 80 rated windows, half with an abort up to 3,000 cycles after the
       close, half with the header held 4 to 11 cycles and an abort around
       the end of the hold; ``msg_ready`` high 80% of cycles
     - the abort rule
     - pass
   * - reset_eng
     - three clk_eng resets (12, 6 and 4 cycles) and one clk_exp reset (5
       cycles) while windows are written and four to six are in the engine,
       two of them in the middle of a message, with ``core_flush`` for 24 to
       40 cycles, in both orders of the flush's end; then two clk_eng resets
       alone on an idle engine; ``msg_ready`` high 15% of cycles
     - see below
     - pass
   * - busy_reset
     - three times four rated windows written back to back, and 400 clk_exp
       cycles later, with at least one window closed more than 300 cycles
       before and unanswered, a clk_eng reset in the shell's order (8
       cycles), in the core document's order (5 cycles) and a clk_exp reset
       (5 cycles) with ``core_flush``; after each, a window written and
       answered
     - BUSY rises by exactly 100 in 100 cycles before the reset; with no
       window left, ``idle`` high and no traffic, BUSY holds still over 900
       clk_eng cycles (10 µs) after the flush and again after the next
       window's answer
     - pass

A reset starts at a random point of the clock period while the steps after
it go on. Bus cycles that fall into the flush are dropped, as the dispatcher
drops them, and the windows they belong to are never opened. Around a
clk_eng reset the bench raises ``flush_active`` on the clk_exp side two
cycles after ``rst_eng`` rises, as the timing document has the scheduler do,
and ``core_flush`` on the clk_eng side from the reset until some cycles after
it ends. A clk_exp reset has ``flush_active`` from the reset to the end of
the handshake and ``core_flush`` from three clk_eng cycles after the reset
ends. In the shell's order ``core_flush`` falls first and ``flush_active``
four clk_exp cycles later. In the core document's order ``flush_active``
falls first, and the next window is written while ``core_flush`` is still
high. The case checks that every window in the engine at the reset is never
answered, that a message cut by the reset is not continued, that
``free_pages`` is 32 when ``flush_active`` falls, that ``idle`` is high by
the end of ``core_flush``, and that the window written first after the flush
and the two after it are answered bit for bit. The first open after a flush
goes out in the first cycle in which ``event_room`` was high the cycle
before: 7 to 10 clk_exp cycles after ``flush_active`` fell, which in the core
document's order is while ``core_flush`` is still high. After a reset alone,
an abort for a tag the engine does not hold arrives in the first clk_eng
cycle after ``rst_eng`` falls and is ignored, and the next window, opened 5
clk_exp cycles after the reset, is answered bit for bit.

Cycles per window
=================

The bench measures clk_eng cycles from the cycle in which the close is
written to the first offer of the result header, and to its last word. The
interval is the time from the first result's last word to the last result's,
over the number of results less one.

============================================  ===========================
Figure (rated windows, ``rated_single``)      Measured
============================================  ===========================
hits and kept tracks a window                 170.9 and 4.84
close to header, mean                         1,286 cycles
close to header, median and maximum           1,269 and 2,191 cycles
close to last word, mean                      1,305 cycles
windows within 450 cycles                     2 of 100 (the two with no
                                              track)
budget and target                             450 and 300 cycles
============================================  ===========================

A least-squares fit over the 100 windows gives about 592 cycles a window,
99 a kept track and 1.2 a hit. The check on the mean fails.

With the engine kept busy the windows overlap inside it. In ``throughput``
a result left every 440 cycles (close to header 3,388 cycles on average,
most of it waiting for the windows ahead), and in ``rated_stream``, whose
windows arrive at the rated rate of one every 450 cycles on average, every
477 cycles. Seeds 2 and 3 gave 397 and 416 cycles in ``throughput`` and a
mean of 1,288 and 1,275 cycles in ``rated_single``. So the engine about keeps pace with its share of the rated load,
but each window takes about three times the budget from close to answer.

Coverage
========

Line coverage of the engine's files from one run of every case:

=====================  ===========
File                   Lines hit
=====================  ===========
engine.sv              30 of 30
engine_control.sv      206 of 206
engine_result.sv       126 of 130
engine_stream.sv       40 of 40
engine_write.sv        157 of 166
finder.sv              478 of 503
occupancy_map.sv       73 of 85
total                  1,110 of 1,160 (95.7%)
=====================  ===========

The fitters have their own benches and are not counted here. The lines not
hit were not examined one by one.

Misses
======

One case fails on the RTL as it stands. In ``rated_single`` the mean from
close to header is 1,286 cycles against the specification's budget of 450
(table above).

Documents
=========

These points were too vague to test as written:

* Whether the engine takes a header when it first offers it or when
  ``msg_ready`` takes it. The core document says the engine takes it at least
  a cycle before it appears on ``rb_data``, which fits both. The engine keeps
  the result once it has offered the header: in ``abort_sweep`` 23 aborts
  fell between the offer and the taking of a header, and all 23 were
  answered with the result. The bench allows either there.
* The core document frees a window entry "when the engine has answered the
  window". The engine frees it about five cycles after the header is taken,
  while the track words still leave, and the bench accepts that.
* The specification has no ready or credit output high during a reset. The
  engine's ``abort_room`` is high during ``rst_eng`` (every reset, for
  example 40 cycles in ``reset_eng``). The core keeps ``ab_ready`` low
  through the reset on its own, so the core's ports follow the rule, and the
  bench only counts these cycles.
* The core document says the core expects ``flush_active`` to fall before
  ``core_flush``, while the timing and merger documents have ``core_flush``
  end first after a clk_eng reset. The bench runs both orders.
* The budget of 450 cycles a window comes from the model's estimate, which
  runs windows one after the other. The engine overlaps windows, so its
  latency and its interval differ by a factor of three, and the
  specification does not say which of them the budget limits. The bench
  checks the latency against the budget and reports the interval.

Not checked: the counter LAST_SEARCH, BUSY outside ``busy_reset``, the
drift-table write port (the table comes from the parameter file), whether
``msg_data`` holds still while a word is not taken (the engine ports have no
such rule), variant B, a ``core_flush`` without any reset, and whether an
aborted window's seeds and fits really stop (only the answers are seen).

Planted faults
==============

``tb/unit/lane_rx/mutate.py tb/unit/engine`` plants the faults of
``tb/unit/engine/mutants.txt`` one at a time in a copy of ``rtl`` under the
build folder and runs the case named for each. A fault counts as caught when
the case fails with a message that the unchanged RTL does not give.

``python3 tb/unit/lane_rx/mutate.py tb/unit/engine --jobs 3`` caught all
twelve on the RTL of commit 7f90e22, in 2 min 33 s.

============================  ==============  ====================================================================
Fault                         Case            First failing check
============================  ==============  ====================================================================
axial_stereo_swapped          edges           ``track 0 axial_hits got 5, expected 8``
empty_result_dropped          no_candidates   ``window 0 tag 35 not answered within 100000 cycles``
late_abort_acknowledged       aborts          ``header 64020000 for tag 50, which no live window holds``
shared_flag_lost              shared          ``window 1 tag 121 status got none, expected SHARED``
collect_limit_lost            rated_stream    ``window 0 tag 99 status got none, expected COLLECT_LIMIT``
page_full_lost                page_full       ``window 0 tag 111 status got none, expected PAGE_FULL``
drift_one_late                edges           ``track 0 a got -1940, expected -1937``
duplicate_at_half             rated_single    ``window 21 tag 27 track_count got 13, expected 12``
pages_kept                    edges           ``free_pages 1, not 32, after every window was answered``
write_side_kept_in_flush      reset_eng       ``free_pages 16 at the end of the flush``
results_counted_twice         edges           ``WINDOWS counter 28, 14 results sent``
idle_stuck_low                no_candidates   ``idle low after every window was answered``
============================  ==============  ====================================================================

The faults are, in order: the record's axial count taken from the stereo
count, a result without tracks turned into nothing, an abort acknowledged
even after the window's header was queued or taken, SHARED and COLLECT_LIMIT
and PAGE_FULL dropped on their way to clk_eng, the drift time one late, the
duplicate rule moved by one hit, no page given back, the page allocator
not cleared by ``flush_active``, each result counted twice, and ``idle``
never high. One more fault, the event FIFO's write side not flushed by
``flush_active``, was not caught and was taken off the list. Every flush in
the bench comes with a reset, and a dual-clock FIFO is flushed on both sides
when either side resets, so the fault has no effect there. A flush without a
reset would be needed to catch it.

Checks not seen failing on a planted fault: a result out of close order,
``free_pages`` above 32, an entry released twice, ``event_room`` high in
``rst_exp``, ``idle`` low at the end of a flush, the ABORTS counter, and a
streamed window with PAGE_FULL while ``free_pages`` never reached 0. The
release check, the TRACKS and PAGE_FULL counter checks and the bit-for-bit
comparison of the streamed windows were seen failing while the bench was
written, on expectations that were then found too strict: a release was
first required after the last word, and the streamed windows were first
expected never to run out of pages.
