====
Core
====

The core takes the window bus from the shell in ``clk_exp``, gives every
opened window to one of its engines, and returns one answer per window on the
record bus in ``clk_eng``. Each engine stores the hits of its windows in a
paged hit buffer, marks a closed window's hits in an occupancy map, runs the
track finder on the map, streams the kept candidates to the circle fitter (and
in variant A the phi-z fitter), and packs the fitted tracks into a result
message. Variant A has five engines with both fitters, variant B seven engines
with the circle fitter only. The variant comes from the parameter ``VARIANT``,
which sets ``N_ENGINES`` and ``PHIZ_ENABLE``.

==================  ============================================================
Module              Contents
==================  ============================================================
``ocote_core``      dispatcher, engines, record bus merge, aborts, registers
``dispatch``        window bus queue, engine choice, write commands (clk_exp)
``engine``          one engine: the modules below and the fitters
``engine_write``    page allocation and hit buffer writes (clk_exp)
``hit_buffer``      two banks of 1,024 hits, written in clk_exp, read in clk_eng
``engine_control``  window table, page chains, marking, map and finder control
``occupancy_map``   two maps, the link table, marking and clearing
``finder``          seeds, the search ring, retirement in seed order
``engine_stream``   hit buffer reads for the candidate stream, phi-z queue
``engine_result``   track words, answers, abort acknowledgments
==================  ============================================================

The window events of an engine cross from clk_exp to clk_eng through an
``async_fifo`` (crossing X6), and its page and window releases come back
through another (X7). The hit buffer itself is the X5 crossing: a hit is
written in clk_exp long before the close event that lets clk_eng read it has
crossed X6.

Dispatch
========

Every window bus cycle that carries a hit or an event is registered and
written into a queue of 16 entries. The parts of a bus cycle sit in separate
RAMs and are read where they are needed:

* the union of the valid beats' slot masks and the event, in LUT RAM, read as
  the cycle leaves the queue,
* the two masks, in LUT RAM, read when the cycle is decoded,
* the hit data with an open's tag and T0, in block RAM, read as the cycle goes
  to the engines.

The number of slots in the cycle is summed in two steps and written a cycle
after the rest, and the cycle can leave the queue from then on. An entry stays
in use until its cycle goes to the engines. ``wb_hold`` is high from the cycle
after six or more entries are in use, so the six cycles the shell can still
send after ``wb_hold`` rises always find room. It is also high during
``rst_exp`` and ``flush_active``.

Behind the queue a bus cycle waits in a one-entry stage, is decoded as it
enters the next stage, and goes to the engines from there. The decode finds,
for each engine, the beats it takes and its slot in the cycle as the OR of the
numbers of its slots. The window of that slot is read from LUT RAM as the cycle
goes on. An engine holds two or more of the cycle's slots exactly when the
cycle has more slots than there are engines that take a beat, because every
open slot belongs to one engine.

An open takes ``N_ENGINES + 4`` cycles to choose its engine (nine in A, eleven
in B): the state of one engine per cycle, made into a key and compared in the
two cycles after. The open leaves
its bus cycle and waits aside while later bus cycles go on, and only a later
bus cycle with an event, or with a hit for the slot being opened, waits for it.
The choice is:

1. Only engines with one of their eight window entries free take part. If
   there is none, the open waits, and ``wb_hold`` rises once the queue fills.
2. An engine qualifies when it holds no collecting window, or when the T0 of
   the window it opened last is 200 ns or more before the new T0 (times modulo
   2^18). Windows close in T0 order, so this is the same as holding no
   collecting window within 200 ns.
3. Among the qualifying engines the one with the fewest unfinished windows
   (window entries in use) wins, a tie goes to the most free pages, and then
   to the lower engine number. Free pages alone would stack windows on one
   engine, because a window takes its pages only as its hits arrive, a hold
   after its T0. The free page count is a few cycles old.
4. If no engine qualifies, the window shares the engine chosen by the same
   order among all engines with a free window entry, and its answer carries
   SHARED.

Each bus cycle is turned into at most one write command per engine and cycle:
the engine's window whose slot bit is set in the beats' masks, with the beats
that carry it. When an engine holds two or more slots of a bus cycle (a shared
window), the dispatcher spends three idle cycles on it and then sends one
slot per cycle, in slot order, to that slot's engine only. A bus cycle with
three slots thus takes six cycles. The queue then fills and ``wb_hold``
rises.

A bus cycle that waited for a pending open and has a hit for its slot is sent
the same way. It was decoded before the open reached the slot tables, or
before the close of the slot's previous window did, so it takes each slot's
engine and window from the tables as they stand when the slot is sent. A
close is applied after the hits of its bus cycle and is sent to the engine
with the last write of that cycle. It reaches the slot tables in the next
cycle, and a close that waited for the open of its own slot takes that open's
engine and window.

A window entry is taken at the open and freed when the engine has answered
the window and released its pages.

Hit buffer and pages
====================

Each engine holds 2,048 hits in 32 pages of 64. A window takes pages as its
hits arrive, the lowest-numbered free page first. Hit k of a window lives in
the window's page k/64, in bank k[0], at bank address ``{page, k[5:1]}``. The
two hits of one bus cycle are hits k and k+1 of the window, so they always
fall in different banks, and the engine takes both in one cycle. The hit
number used everywhere in clk_eng is ``{page, k[5:0]}``.

=====  =============================================================  ============================
Bits   Name                                                           Meaning
=====  =============================================================  ============================
71:58  id                                                             tube ID
57:50  drift ``t - T0`` modulo 256, 0 to 199 for a hit in its window
49:26  x                                                              wire x, as on the window bus
25:2   y                                                              wire y
1:0    code                                                           stereo code
=====  =============================================================  ============================

When a window needs a page and none is free, it keeps the hits it has, drops
this hit and every later one, and its answer carries PAGE_FULL. Of a pair of
hits, the first can still go into the window's last page while the second is
dropped.

The write side keeps the state of each window (T0, hit count, current page,
PAGE_FULL) in LUT RAM, reads it in its first stage and writes the hit buffer
straight from its second. It sends one event word per cycle over X6: a page
grant, and an open or a close. A close carries the window's hit count and its
PAGE_FULL and COLLECT_LIMIT flags, and leaves a cycle after the last write of
its window. The control side keeps each window's chain of pages from the
grants. The pages of a window go back over X7 once all its kept candidates
have been read out of the buffer, or at once if the window was aborted before
it was marked. The write side then finds them by a scan of its page owner
table, one page per cycle, and takes the next release word only when the scan
is done, 32 cycles later. Because the window itself is released after its
pages, the entry cannot be reused while the scan runs. The free page count
for the dispatcher is kept as a counter.

Occupancy maps
==============

Each engine has two maps of 256 rows, row ``sector*32 + layer``. A row word
holds the tube bits of its sector and layer and the row's two most recent
first hits, each as ``{valid, hit, tube}``. Only 36 tube bits are kept,
because no layer has more than 36 tubes (geometry document) and the finder
never looks at a higher tube. Each newly marked straw pushes the row's older
second entry into a link table of 2,048 entries indexed by hit, which gives
every row a list of its first hits, newest first. The link table is shared by
both maps, because hit numbers are unique in the engine. Both maps and the
link table are in one ``occupancy_map`` module, in six DP16KD.

Closed windows are marked in close order into whichever map is clear, while
the finder searches the other one. Marking reads the window's hits in buffer
order, one per cycle, and does a read-modify-write of the row: the row is
read, registered, updated and written, so a mark is written two cycles after
it arrives. The word written last is kept and replaces the row word of the two
marks behind it when they are on the same row, so two hits of one row in a
row cost nothing extra. A hit on a straw that is already marked is kept in the
buffer but not marked, as the finder document requires. So is a tube ID that
names no straw (sector 6 or 7, layer 27 to 31, or a tube past the last of its
layer), which keeps every written row inside the area that clearing sweeps.
When the marking of a window is done, the map waits for the finder.

A map is cleared by rewriting the 162 rows the finder reads (sectors 0 to 5,
layers 0 to 26), one per cycle, as soon as the finder's seeds for its window
have finished. Clearing zeroes the tube bits and the two valid bits of a row,
and leaves the rest of its entries, which are never read while their valid
bit is clear. The finder does not need the map after that, because the
candidates it still has to retire hold hit numbers. After ``rst_eng`` and
during ``core_flush`` both maps are cleared this way.

Finder
======

The finder gives the candidates of the finder document (Track finder) hit for
hit and in the same order. It starts a window by reading the six layer-0
rows into a small distributed RAM, and the marked tubes there are the seeds,
in tube-ID order: the seeds of a sector are its tubes from the lowest up, and
one can start every cycle. At most 32 are run.

Running seeds live in a ring of six pipeline stages, one seed per stage, and
the ring turns every cycle, so each seed reads one map row per turn of six
cycles and no stage has to pick one seed out of many. The ring carries only
the control bits of a seed and its place, a number from 0 to 5 that turns
with it. The track state of a seed (projection, slope, stereo offset, the
four history entries, hit counts) and the best straw of its layer so far are
kept in distributed RAMs of eight words addressed by the place:

=====  =================================================================
Stage  Work
=====  =================================================================
0      target and reach, read of the layer's own row or of the next
       neighbour row
1      the target in tube units of the row being read, and whether a
       neighbour row is needed
2      the row's 13 tubes around the target
3      the nearest marked tube at or below the target and the nearest one
       above, the nearer one within reach, compared with the layer's best
4      the best straw of the layer's rows, move into a neighbour's frame,
       the history entry of the longest lever
5      slope, projection and stereo offset, candidate entry, step to the
       next layer, end of the seed, or a new seed
=====  =================================================================

Stage 4 reads the track state and stage 5 writes it back. The seed in stage 0
left stage 5 a cycle earlier, so stage 0 takes what it needs from a register.
A new seed takes an empty place in stage 5, where its seed straw is written
like an attached axial straw. A layer whose window reaches a neighbour
sector's first tube reads that row one turn later. A seed thus takes six
cycles per layer, about 150 cycles for a track that crosses all 26 layers, and
six seeds share the map port.

Finished seeds wait in eight slots until they retire, in seed order, so a ring
stage is free as soon as its seed stops. A slot holds the candidate's entries
in layer order and its hit counts. Retirement drops a short candidate at
once. For any other, it reads the candidate's entries, turns each into a hit
number (from the row word, or by walking the link table), and claims the hit
in a claim table of one bit per hit with a read-before-write. A claim that
was already set counts as shared. A candidate with ``2 * shared > hits - 1``
is a duplicate; the shared count only grows, so the pass stops as soon as
that holds. At the end of a pass, a 17th candidate that is neither short nor
a duplicate sets TRACK_LIMIT. Either one gives its new claims back. A kept
candidate's hit numbers go to the candidate stream in layer order. Marking a
window clears the claim bits of its hits, so the table needs no other
clearing.

The next window may start seeding as soon as all seeds of the previous one
have finished, while the previous one still retires. The finder holds at most
two windows.

Out of context (``make ooc``, 120 MHz, ``--placer static``), on the working
tree of 2026-12-21 over commit b10d561:

=================  =============  ===========  ======  ==================
Module             LUT positions  Flip-flops   DP16KD  fmax, seeds 1 / 2
=================  =============  ===========  ======  ==================
``finder``         1,874          764          2       137.0 / 137.7 MHz
``occupancy_map``  566            311          6       145.7 / 146.9 MHz
=================  =============  ===========  ======  ==================

Candidate stream and fitters
============================

The stream reads each kept hit from the hit buffer (it has priority over the
marking on each bank) and offers it to the circle fitter with ``cand_last`` on
the candidate's last hit. In variant A every word the circle fitter takes is
also written into a queue of 512 words in block RAM, which feeds the phi-z
fitter at its own pace. The phi-z intake holds two candidates and frees one
only when that candidate's circle result has reached the phi-z fitter, and the
queue keeps the circle fitter working meanwhile instead of waiting for it.

The record's ``axial_hits`` and ``stereo_hits`` are the finder's counts,
saturated at 15. In variant A a circle result waits for the phi-z result of
the same candidate. The track word fields follow the model: a failed circle
fit sets FIT_FAIL and leaves a, b, pt, k and phi0 zero, and a failed phi-z fit
sets PHIZ_FAIL and leaves k and phi0 zero. The decision bit PASS is the
merger's.

Answers and aborts
==================

The engine packs each track into ``TRACK_WORDS`` words as it arrives and
queues the window's header once its last track is in. The header word is
``{tag, status, track_count, 12'b0}`` with the status bits of the
specification (Record bus). Answers of different engines leave in turns,
starting from the engine after the one served last, and a message is never
interleaved. ``rb_valid``, ``rb_data`` and ``rb_last`` come from registers
and hold still while ``rb_ready`` is low.

An abort is taken when ``ab_valid`` and ``ab_ready`` are both high, and goes
to every engine the next cycle, where it is matched against the window table
and registered. ``ab_ready`` is low in the cycle after an abort is taken. The
engine holding a window with that tag that is still live, not yet answered
and not yet aborted takes it:

* If the window's header has not been taken for the record bus, the window is
  answered with an abort acknowledgment, ``{tag, 8'h01, 5'd0, 12'd0}`` with no
  tracks, and any track words it already has are dropped. The engine stops
  launching seeds for the window, and its work still in the fitters is
  thrown away.
* A window that is still collecting is acknowledged only after its close
  (rule D1 of the specification). It is marked aborted at once, and its
  acknowledgment goes to the result side when the window leaves the close
  queue without being marked.
* Once the header has been taken for the bus the answer is fixed, and the
  abort is ignored. So is an abort for a tag no engine holds.

The engine takes the header at least a cycle before it appears on
``rb_data``. An abort taken in cycle t changes every answer whose header is not
taken by the end of cycle t+2.

Flush and reset
===============

While ``flush_active`` is high, the dispatcher and every engine's write side
are held clear (queue, slot table, window entries, page allocator), window bus
traffic is dropped, ``wb_hold`` is high, and the X6 FIFOs are flushed. While
``core_flush`` is high, every engine's window control, finder, stream, fitters
and result side restart, both maps are cleared after it drops, the X7 FIFOs are
flushed, and a message in progress on the record bus is cut without
``rb_last``. ``ab_ready`` is low. ``core_idle`` is high when no engine holds a
window, and it rises a few cycles after ``core_flush``. The core expects
``flush_active`` to rise before ``core_flush`` and to fall before it, as in the
flush handshake of the specification. Events written to X6 after
``flush_active`` falls wait until ``core_flush`` has fallen.

``rst_exp`` acts on the clk_exp side like ``flush_active``, and ``rst_eng`` on
the clk_eng side like ``core_flush``. The FIFOs of X6 and X7 are flushed on
both sides by either reset.

Ports
=====

================  ====  =======  =========================================
Port              Bits  Clock    Meaning
================  ====  =======  =========================================
clk_exp, rst_exp  1     clk_exp  clock and reset of the write side
clk_eng, rst_eng  1     clk_eng  clock and reset of the engines
wb_*                    clk_exp  window bus, as in the specification
wb_hold           1     clk_exp  stop sending, see Dispatch
rb_valid          1     clk_eng  record word valid
rb_ready          1     clk_eng  shell takes the word
rb_data           32    clk_eng  header or track word
rb_last           1     clk_eng  last word of the answer
ab_valid, ab_tag  1, 7  clk_eng  abort request from the merger
ab_ready          1     clk_eng  abort taken
flush_active      1     clk_exp  clear the write side, drop the window bus
core_flush        1     clk_eng  drop every window in the engines
core_idle         1     clk_eng  no engine holds a window
track_words       3     none     words per track, 4 (A) or 3 (B)
csr_*                   clk_eng  engine registers, block 0x080000
drift_csr_*             clk_eng  drift table, block 0x0F0000
================  ====  =======  =========================================

Registers
=========

Engine e has its registers at ``0x1000 * e`` in the engines block. They are
read-only, reset to zero and wrap. A write, an unaligned address, an engine
number above ``N_ENGINES - 1`` or an offset above 0x14 answers with
``csr_error``. ``csr_ready`` answers a request in the next cycle.

======  ===========  =======================================================
Offset  Name         Contents
======  ===========  =======================================================
0x00    WINDOWS      results sent (answers that are not acknowledgments)
0x04    ABORTS       abort acknowledgments sent
0x08    TRACKS       candidates sent to the fitters
0x0C    PAGE_FULL    windows closed with PAGE_FULL
0x10    LAST_SEARCH  bits 15:0, cycles from the finder's start of the last
                     window to the end of its seeds
0x14    BUSY         cycles with a window being marked, searched, or waiting
                     for its answer
======  ===========  =======================================================

The drift table block takes a write of entry n at offset ``4 * n`` (n from 0 to
255) and gives it to the ``drift_*`` port of every fitter in the next cycle. It
is write-only: a read answers ``csr_error`` with zero data, and so does an
offset above 0x3FC.

Latencies and cycle counts
==========================

From the window bus to the hit buffer a hit takes about eight clk_exp cycles. A
close reaches clk_eng a few cycles after the last hit of its window is
written. Marking takes one cycle per hit of the window plus eight. Seeding
starts with six row reads and then takes six cycles per layer for each seed.
Retirement takes about one cycle per hit of the candidate, four more per link
walk, and about the same again to give the claims of a dropped candidate
back. A message takes one cycle per word on the record bus when ``rb_ready``
stays high.

These figures were measured in simulation with the fitters replaced by
stand-ins that take the cycle counts of the arithmetic document (busy
``3N + 5`` cycles per track, result ``3N + 152`` cycles after the last hit, and
``2M + 60`` for the phi-z fit) and with stand-ins that answer at once, on
windows from the model's generator at rated load:

============================================  ===  ===
Per window, mean                              A    B
============================================  ===  ===
hits in the window                            171  91
marking, cycles                               185  105
seeding (finder start to seeds done), cycles  72   35
retirement busy, cycles                       209  89
finder start to finder done, cycles           383  257
============================================  ===  ===

Retirement and the fitters set the engine's rate. With the stand-in fitters
the finder keeps the fitters fed.

With the real fitters an engine is slower than its budget of 450 cycles. In
the top-level case ``engine_latency`` (RTL of commit 7f90e22), which measures
isolated windows from the close on the window bus to the header on the record
bus, a window took about 806 cycles plus 97 for each kept track: 1,008 cycles
on average with two tracks, 1,168 with four, 1,400 with six and 1,592 with
eight. The cost of a track is set by the circle fitter's intake. It takes a
candidate about every 80 cycles, and in the larger windows the finder waits
for it. Most of the fixed part is the latency of the fits, about 320 cycles
from a candidate's last hit to its circle result and about 350 from the last
circle result to the last track. The phi-z fitter keeps up with the circle
fitter and adds no cost per track.

Resources and timing
====================

Each unit synthesized alone with ``synth_ecp5 -nowidelut`` and placed out of
context with ``make ooc UNIT=<unit> FREQ=<MHz>`` (``--placer static``, seed 1)
on the working tree of 21 December 2026 takes:

==================  =====  =====  =======  ======  ======  =============  ================
Unit                LUT4   CCU2C  DPR16X4  FF      DP16KD  LUT positions  fmax (target)
==================  =====  =====  =======  ======  ======  =============  ================
``dispatch``        1,569  48     52       1,097   6       1,977          172.2 MHz (166)
``engine_write``    481    23     13       325     0       605            190.2 MHz (166)
``engine_control``  634    100    18       490     0       942            126.4 MHz (120)
``engine_result``   358    38     12       154     1       506            148.0 MHz (120)
``engine_stream``   30     20     18       59      2       178            192.6 MHz (120)
==================  =====  =====  =======  ======  ======  =============  ================

A LUT position counts a LUT4, two for a CCU2C and six for a TRELLIS_DPR16X4.
The counters of the engine registers take about 210 LUT positions and 210
flip-flops of ``engine_control``. The hit buffer takes eight DP16KD per
engine.

Observable behaviour
====================

* Every opened window gets exactly one answer: its result, or an abort
  acknowledgment. Results of one engine leave in the order its finder finished
  the windows, an acknowledgment can come before them, and answers of
  different engines interleave by message in any order.
* A result holds the kept candidates of the finder document in seed order,
  one track per candidate, at most 16.
* The status is ABORTED only for an acknowledgment. PAGE_FULL, TRACK_LIMIT,
  SHARED and COLLECT_LIMIT are set as described above.
* Which engine takes a window, and the time an answer takes, are not part of
  the interface. The counters show them.
