===============================
Window builder unit testbench
===============================

The testbench ``tb/unit/window_builder/tb_window_builder.sv`` runs one
``window_builder`` in clk_exp at 125 MHz. The bench itself is a class. The
module copies the unit's inputs out of it on the falling edge of the clock
and the unit's outputs into it on the rising edge, and the class does all
driving and checking in between. We wrote it as a class because Verilator
inlines every task of a module at each of its calls, and the generated C++
of the first, module-level version grew past 100 MB.

Each of the sixteen lane FIFOs is a queue of words, each visible from a given
cycle. A word becomes visible 150 ns after its stamp and at least 80 ns (one
line slot) after the word before it on the lane. Random traffic is Poisson,
with a time mark wherever a lane would otherwise stay silent for 960 ns, as a
concentrator sends them. Experiment time advances 8 ns per cycle from a value
the case picks, and a case can freeze it. The bench also plays the T0
scheduler. It opens its planned windows in the lowest free slot, one per
cycle, and frees a slot when it sees ``close_valid``. The geometry tables
come from ``model/tools/gen_geometry.py``, which the run script calls with the
build folder as output. The bench reads the same two files as the unit and
updates its own copy only on table writes that the unit accepts.

Checks
======

These checks run in every cycle of every case:

* Every beat carries a hit that a lane sent and the unit took from its FIFO,
  and no hit is sent twice. Beat 0 carries only lanes 0 to 7 and beat 1 only
  lanes 8 to 15.
* No beat carries a hit that the table checks refuse, and x, y and the stereo
  code equal the table entry.
* The mask is not zero and equals the set of slots that are open on the bus
  (from the events seen so far, applied after the hits of their cycle) and
  whose T0 lies 0 to 199 ns before the hit time, modulo 2^18. Where a case
  fixes the outcome, the mask must also name exactly the windows the bench
  opened that cover the hit.
* The hold: experiment time nine cycles before a beat (release to grant 3
  cycles, grant to bus 6 cycles, from the unit document's latencies) is at
  least stamp + ``t0_hold``.
* An open on the bus names a slot, tag and T0 that the bench opened and a
  slot that is not open. A close names an open slot, its tag, and the flags
  of the ``close_valid`` before it. When a window's close reaches the bus,
  every hit the bench sent for its range has already been sent with its bit
  (review R1).
* ``close_valid`` names a slot that holds a window, in open order and at
  least four cycles after the previous close. With COLLECT_LIMIT set,
  ``exp_time - T0 >= collect_limit`` held two cycles before. Without it,
  every trained lane's release point (the stamp at its FIFO head, or else of
  the last word taken that was not dropped) is at or past T0 + 200 ns.
* With ``wb_hold`` high in cycle n, nothing is valid on the bus in cycle
  n + 3. With ``flush_active`` high in cycle n, the bus and ``close_valid``
  are quiet in cycle n + 1. In the second and later cycles of a reset,
  ``fifo_rd_ready``, ``close_valid``, the bus valids and all three
  ``csr_ready`` are low.
* A register port answers only a request, and once.

At the end of a case every hit must have been sent exactly as often as the
bench expects (once if a window it opened covers it and the tables accept it,
otherwise never), every window must have opened and closed on the bus, the
number of collect-limit closes must equal what the case expects, and the nine
counters must equal the bench's own counts.

Running
=======

``tb/unit/window_builder/run.sh`` writes the tables, builds the bench in
Verilator 5.046 with line coverage, runs each case in its own process and
ends with the line ``N passed, N failed`` over the cases. ``RTL_DIR`` points
it at another copy of the RTL, ``BUILD_DIR`` moves the output (default
``build/ut``), and ``JOBS``, ``CASES`` and ``SEED`` set the parallel runs,
the cases and the seed of the random traffic. A full run takes about 40 s on
two cores, of which the build takes about 32 s. The random cases were also
run with seeds 2 to 5, with the same results.

``tb/unit/lane_rx/mutate.py tb/unit/window_builder`` plants the faults of
``tb/unit/window_builder/mutants.txt`` one at a time in a copy of ``rtl``
under ``build/`` and counts a fault as caught when its case fails with a
message that the unchanged RTL does not print.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 14 38 36 12

   * - Case
     - Stimulus
     - Checked
     - Result
   * - registers
     - reset values of all fifteen registers, writes of ones and patterns, offsets 05 to 07, status with lanes trained, without ``exp_time_valid``, during a flush, writes to read-only and unlisted offsets, a held ``valid``, reads of both tables, offsets past the tables, table writes while ingest runs
     - values, field widths, errors, main block answered in 2 cycles, table reads in 4, errors and word 0 writes in 1, one answer to a held request
     - pass
   * - hold
     - lanes 0 and 8, hits on and off the 8 ns grid, ``t0_hold`` of 1,500, 0, 1,000 across the 18-bit wrap, 3,000 shortened to 1,200 while a hit waits, a hit behind a time mark
     - beat exactly 9 cycles after the later of release and take, two hits of one stamp on beats 0 and 1 together, open 5 and close 3 cycles to the bus, the mark does not wait for the hold
     - pass
   * - future_drop
     - experiment time frozen, on each lane a hit and a mark at ``future_limit`` + 1 ahead and words of kind 2 and 3, then a mark at the limit; ``future_limit`` 100 on lane 3
     - lane keeps taking words, dropped words move no bound, ``future_lanes`` bit by bit, ``future_dropped`` 64 then 65, kept words close the window
     - pass
   * - geometry
     - all 16,384 tube IDs (sectors 0 to 7, layers 0 to 31, tubes 0 to 63), one hit every 4 ns alternating between the pipes, 328 contiguous windows
     - every beat against the table files, 4,056 sent, ``table_misses`` 12,328, release to bus at most 40 cycles (9 seen)
     - pass
   * - table_miss
     - rows written with length 0, base 0xFF0, base 100 and length 5, base 4,050; entry 20 written invalid, entry 21 rewritten; absent sectors and layers, tubes past the row
     - each of the four table checks refuses exactly the bench's list, a length of 0 refuses nothing, rewritten entry on the bus
     - pass
   * - window_edges
     - windows at T0 = 2^19 - 199, 2^19 - 1 and 2^19 + 1,000, hits at t - T0 = -1, 0, 199, 200 of each
     - masks, two bits where windows meet, 4 unmatched
     - pass
   * - overlap
     - windows at A, A + 50, A + 120, A + 400, eighteen hits around them
     - three bits at A + 150, two at A + 100 and A + 249, one at A + 250, none at A + 320
     - pass
   * - close_in_band
     - four trained lanes, release points at T0 + 250, + 200, + 199, + 201, the last behind a hit at T0 + 199; then two windows made closable in one cycle
     - no close while one lane is at T0 + 199, ``close_valid`` 6 cycles after the last lane's word is taken, the hit at T0 + 199 before the close, second close 4 to 8 cycles after the first
     - pass
   * - untrained
     - two trained lanes and fourteen untrained, a lane trained without words, a lane losing training while it holds a window, a lane losing and regaining training
     - closes in band, a trained lane without a bound holds to the limit (2 cycles after it), loss of training releases within 8 cycles, retraining clears the bound
     - pass
   * - collect_limit
     - one silent trained lane, a busy one; limits 3,000 and 10,000, two windows 16 ns apart
     - COLLECT_LIMIT set, ``close_valid`` 2 cycles after the limit, closes 4 cycles apart, ``collect_limit_closes`` 4
     - pass
   * - busy_lane
     - one lane with hits only at T0 + 10, + 100, + 250, + 400, windows at T0, T0 + 160, T0 + 300
     - first close 6 cycles after the hit at T0 + 250 is taken, second in band after T0 + 400, third only at the limit
     - pass
   * - late_open
     - sixteen lanes of traffic, every T0 opened 1.2 µs after it (1 µs mark latency and the open path, review R2), hits at T0 and T0 + 1
     - every hit of every window sent with its bit, none unmatched
     - pass
   * - late_hits
     - an untrained lane that trains after a window closed and sends hits in it; a slot reused by a later window
     - ``hits_late`` 1, a hit in a closed and an open window sent once with the open window's bit only, a hit in the reused slot's old range unmatched
     - pass
   * - wb_hold
     - sixteen lanes of traffic with ``wb_hold`` in random bursts of 1 to 16 cycles (8% start chance), one hold of 300 cycles with a table read during it
     - quiet rule, no beat lost or duplicated, counters, the table read answered only after the hold
     - pass
   * - events_lost
     - ``wb_hold`` held 4.5 µs while 24 windows open; then 32 windows collecting and a 33rd open
     - opens delivered form a prefix (17 of 24), the rest silent but returned on ``close_valid``, ``events_lost`` exact; the 33rd open dropped and counted, collecting stays at 32
     - pass
   * - table_write
     - table writes while lanes 0 to 7 run at 11 M words/s, 90 table reads during that traffic; then x staged twice before word 1, a base row moved
     - writes refused and nothing changed, reads correct in 4 to 7 cycles, the last staged x stored, hits use the new entries, refused again after ingest restarts
     - pass
   * - flush
     - traffic with a flush of 100 cycles, opens in the middle and in the last cycle of the flush; then a flush with every lane silent
     - quiet rule, opens ignored, cleared windows never close, ``idle_dropped`` within the words taken, ``hits_in`` at most 16 above the sum of the outcomes, bounds kept (a window behind them closes within 12 cycles)
     - pass
   * - reset
     - traffic with a reset of 12 cycles after three limits were changed, a register request during the reset, then reads on all three ports, an open and lane words in the first cycle after it
     - request in reset never answered, ``t0_hold`` back at 1,500 in 2 cycles, table reads in 4, open on the bus 5 cycles later, lanes take words within 3 cycles, counters count from the reset
     - pass
   * - ingest_stop
     - a hit granted just before ``ingest_enable`` clears and a held one; traffic with ingest stopped 3 µs and ``exp_time_valid`` low 1 µs
     - granted hit sent, held one and the marks dropped as idle (3), windows close in band while stopped, status bits, ``hits_in`` equal to the sum of the outcomes
     - pass
   * - reopen
     - a window that closes and a slot opened again in the next cycle
     - new open in the cycle after ``close_valid``, in the same slot, on the bus after the close
     - pass
   * - counters
     - twelve windows held open, then every counter moved once or more, the clear bit, then a clear during traffic
     - status and ``peak_collecting`` 12, every counter exact, all cleared with ``future_lanes`` and ``peak_collecting``, ``hits_matched`` after the racing clear between the beats counted from the answer and from the request
     - pass
   * - full_rate
     - 40 releasable hits queued on every lane, 31 windows; then the same while windows open in reused slots
     - 320 beats in 320 cycles on each pipe, no lane waits more than 8 cycles between grants, masks right while slots reopen
     - pass
   * - line_rate
     - sixteen lanes at about 11 M words/s for 30 µs, 5% table misses, windows at 2 MHz
     - no lane holds more than 8 releasable words (4 seen), release to bus at most 25 cycles (14 seen), every counter
     - pass

Coverage
========

Line coverage of the unit from one run of every case, by Verilator's
``--coverage-line``:

=======================  ===========
File                     Lines hit
=======================  ===========
window_builder.sv        25 of 25
window_lane.sv           37 of 37
window_select.sv         23 of 23
geometry_lookup.sv       101 of 101
geometry_ram.sv          8 of 8
window_match.sv          46 of 46
window_close.sv          60 of 60
window_queue.sv          12 of 12
window_registers.sv      93 of 96
total                    405 of 408 (99.3%)
=======================  ===========

The three lines missed are the body of ``accumulator_mask`` in
``window_registers.sv``, a function called with constant arguments only,
which Verilator counts without hits.

Misses
======

None. ``tb/unit/window_builder/run.sh`` passed all 23 cases.

Documents
=========

These points were too vague to test as written, or disagree with the files:

* The unit document says the generator writes 12-bit base entries, so that
  row lengths read as 0, and the straw geometry document gives the base file
  as 12 bits wide. The generator now writes ``{row length, base}`` in 18
  bits. The bench follows the files, so tubes past a row are refused.
* "Nothing is sent in cycle n + 3 or later until it falls" and "quiet from
  cycle n + 1 until it falls" do not say in which cycle after the fall
  traffic may resume. The bench applies both rules to each cycle in which the
  signal is high.
* What a word 0 read returns after a word 0 write that no word 1 write has
  followed is not given, and neither are the unlisted bits of any register.
  Neither is checked.
* The outcome of a counter clear that meets a count in the same cycle is not
  given. The bench only brackets ``hits_matched`` after such a clear.
* "The next window in the queue is checked from the fourth cycle after a
  close" does not give the cycle of the second close. The bench accepts 4 to
  8 cycles.
* The flags of an open event and the T0 of a close event are not given and
  are not checked.

Not covered: the wrap of the 32-bit counters, the hold of lanes 0 to 7 while
a table access waits (only the access latency is checked), and the limit of
one word every four cycles for a lane head.

Planted faults
==============

``python3 tb/unit/lane_rx/mutate.py tb/unit/window_builder --jobs 3`` caught
all 37 faults of ``mutants.txt`` on the RTL of commit 7f90e22, each by the
case named for it, in 3 min 20 s.
The fault that sends entries with the valid bit clear is given to
``table_miss``, because no row of the generator's tables reaches an invalid
entry and only that case writes one. The counters now live in LUT RAM, and a
reset only marks every word cleared, so the fault "counters kept through
reset" keeps that mark through the reset.

================================  =============  ========================================================================
Fault                             Case           First failing check
================================  =============  ========================================================================
release two cycles early          hold           hit on the bus with experiment time nine cycles before short of the hold
future limit off by one           future_drop    window not closed by the mark at the limit
kinds 2 and 3 kept                future_drop    lane stopped taking words
future word moves the bound       future_drop    window closed in band while the lane is short of it
untrained lane votes no           untrained      untrained lanes held the window to the limit
bounds cleared while not running  flush          window behind every bound not closed after the flush
fifo_rd_ready in reset            reset          fifo_rd_ready high during reset
window end at T0 + 192            close_in_band  closed in band while lane 2 is at T0 + 199
close path one cycle short        close_in_band  close flagged COLLECT_LIMIT long before the limit
vote register bypassed            close_in_band  closed in band while a lane has no bound
collect limit 64 ns late          collect_limit  close_valid 10 cycles after the limit
COLLECT_LIMIT flag lost           collect_limit  close without the flag while a lane has no bound
opens kept through a flush        flush          open on the bus that the bench never opened
lost opens not counted            counters       events_lost against the silent windows
range up to 207 ns                window_edges   mask against the slots open on the bus
range shifted by 8 ns             window_edges   mask against the slots open on the bus
hits sent to closed slots         late_hits      late hit sent
events one cycle early            overlap        open on the bus with a stale T0
T0 written one cycle late         full_rate      mask against the slots open on the bus
late hits counted unmatched       late_hits      hits_unmatched against the bench
hits_matched misses pipe 1        line_rate      hits_matched against the beats
row length compare off by one     table_miss     hit sent although the tables refuse it
row length 0 refuses all          table_miss     window closed with 5 of its 8 hits
no check of base + tube           table_miss     hit sent although the tables refuse it
entry valid bit ignored           table_miss     hit sent although the tables refuse it
pipe 1 reads x from port A        geometry       x against the table file
geometry writes while running     table_write    word 1 write answered after 7 cycles
base writes while running         table_write    base write taken while ingest runs
pipeline stops a cycle late       wb_hold        bus sends three cycles after wb_hold
ingest stop clears the lookup     ingest_stop    window closed with 0 of its 1 hits
fixed priority                    line_rate      a hit waited 28 cycles after its release
idle_dropped counts future drops  ingest_stop    idle_dropped after the directed stop
clear leaves peak_collecting      counters       peak_collecting after the clear
counters kept through reset       reset          hits_in against the words taken after reset
t0_hold resets to 1,000           registers      t0_hold after reset
writes to read-only offsets       registers      write of status answers without error
status bits 1 and 2 swapped       registers      status after reset
================================  =============  ========================================================================
