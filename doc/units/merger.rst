=============
Record merger
=============

The record merger (``record_merger``, clk_eng) turns T0 events and core
results into records, one per T0, in T0 order, and makes each record leave the
output lanes within 20 µs of its T0. Every T0 event from X3 becomes an entry in
a table indexed by its tag. A result from the core is received into a store
slot, its tracks are judged by the decision unit, and at its last word the
deadline rule accepts it or turns it into a timeout. Entries leave as records
in tag order from the head of the queue, and their tags go back to the T0
scheduler over X4 once the record has left and the core has answered.

Operation
=========

Queue and tables
----------------

Four pointers run around the tag ring (tag plus a wrap bit): ``ret`` (next tag
to retire), ``left`` (next record to leave through X10), ``head`` (next record
to start) and ``tail`` (next T0 event). Entries between ``head`` and ``tail``
wait. The first T0 event after a reset or a flush sets all four to its tag,
and later events must carry the next tag.

=================  ============================  ===========================================
Table              Where                         Contents
=================  ============================  ===========================================
event word         tag table, address {0, tag}   arrival gap (13 bits), T0 event flags, t0
result word        tag table, address {1, tag}   store slot, status, track count, decision,
                                                 pass count, PASS mask
tag state          LUT RAM, 128 x 3              complete, result written, core done
record store       16 slots of 64 words          track words of accepted results
=================  ============================  ===========================================

The tag table is one DP16KD, the store two. No word of either is read in the
cycle it is written, so both are built without read-during-write logic. X10,
outside the unit, is the fourth RAM.

The tag state has one read port, which fills three registered copies: the
state of the tag whose header is being taken, the state of the head and the
state of the next tag to retire. Every copy also takes each write to its own
tag, so it needs a read only after its tag has moved. The header has the
port first, then a head that has just started, then a retire. A head that has
started is read again within two cycles, before the next head can be
checked, and a retire that finds its copy out of date waits a cycle or two.
The result word is likewise taken into a register before the start decision
uses it.

A result with tracks needs a free slot at its header. When all 16
are in use it is still received, its decision is still made, and its record
keeps its header and carries STORE_FULL with track count 0, and the pass
count and decision of its result. Sixteen slots hold the
records that complete behind one unfinished window at 1 MHz for 16 µs, and
the deadline rule keeps the total waiting behind the head below 920 word
times, so the store fills only in that case or while X10 does not drain.

Deadline rule
-------------

The merger keeps two numbers for the rule of the specification:

* ``line``, the clk_eng cycles the output lanes still need for every record
  already started. A record of n words adds ``ceil(9 (n + 2) / 5)`` cycles (9
  for a record without tracks, 125 for 16 tracks in variant A, 96 in B), one
  cycle after it starts, and the count falls by one each cycle.
* ``slack``, the deadline of the oldest waiting entry less the current cycle
  less ``line`` less 9 cycles for every waiting entry without an accepted
  result and the full cost for each with one. It is kept incrementally: each
  cycle without line work takes one off, each T0 event 9, each accepted result
  its cost less 9, and when the head moves on, the next head's arrival gap
  (stored with its event word) is added. An event into an empty queue sets the
  slack to ``deadline_cycles - 10 - line``.

Because a later entry inherits its deadline from the one ahead of it, a
DEADLINE write takes effect only at the next T0 event that finds the queue
empty, and while the queue never empties every new entry keeps the old value.

The head expires when the slack is below 8 (the specification's eight cycles
ahead). A result is accepted when the slack is at least its cost less 1, that
is, when after counting it the slack would still be at least 8. Its record
then starts before the head could expire. A rejected result becomes a TIMEOUT
record; the core has already answered, so no abort is sent. An expired head
becomes a TIMEOUT record at once and its tag goes into the abort queue (four
entries; when it is full the abort is dropped and counted, and the core's late
result answers instead).

Records
-------

The emitter writes one record at a time into X10 at up to one word per cycle:
word 0, word 1, the stored tracks with the PASS bit (track flag bit 2) set
from the PASS mask, and the CRC word. It starts a record only when the
previous one has been issued, and the line counter follows the lanes, not
X10. The record flags come from the T0 event (OVERFLOW, RESYNC, T0_LOST,
ENG_RESET), the core status (COLLECT_LIMIT, PAGE_FULL, TRACK_LIMIT, SHARED),
and the merger (TIMEOUT, CLOCK_LOSS, RESYNC during a flush, STORE_FULL). A
record without an accepted result has no tracks, pass count 0 and decision 0.
A TIMEOUT record carries no core status, also when its result came too late.

Decision
--------

A track passes when its FIT_FAIL flag is clear and ``pt >= pt_threshold``
(unsigned) and, with four track words, its PHIZ_FAIL flag is clear and
``|phi0| <= (z_window * |k|) >> Z_SHIFT``. The top level sets ``Z_SHIFT`` to
4, which is the specification's ``16 * |phi0| <= z_window * |k|``. The
product ``z_window * |k|`` takes one MULT18X18D in the cycle after the k word,
and the compare is made four cycles after the k word, which sets the
record-bus timing below. The decision bit is set when the pass count reaches
``pass_threshold``. Track flags other than PASS are passed through as the core
sent them.

Flushes and clock loss
----------------------

``flush_req`` is synchronized in with ``sync_bits``. On ``flush_req`` the
merger asserts ``core_flush``, drops every record-bus word, starts every
waiting entry as a record with RESYNC, and once every record has left X10's
write port, the core is idle and 16 cycles have passed, loads
``resume_sequence`` (the sequence after the last event without ENG_RESET, or 0
after its own reset) and raises ``flush_ack`` four cycles later. The word
crosses into clk_exp through a plain synchronizer, so it must settle there
before the level that qualifies it. If those conditions lapse within the four
cycles, for example because a T0 event arrives, the word is loaded again when
they next hold. ``resume_sequence`` has no reset, because a reset that changed
it in the cycle ``flush_ack`` falls could let the exp side take it half
changed. With ``flush_ack`` the merger forgets the ring position and lowers
``core_flush``. ``flush_ack`` falls when ``flush_req`` does. On
``tclk_lost`` it does the same with CLOCK_LOSS, waits for the clock to return
and for ``flush_req`` to have been low, and then follows the next handshake.
From its own reset to its first ``flush_ack`` it drops T0 events and holds
``core_flush``, because the scheduler replays every outstanding tag.

Ports
=====

=====================  =====  ===  ==========================================================
Port                   Bits   Dir  Meaning
=====================  =====  ===  ==========================================================
clk_eng, rst_eng       1      in   clock and synchronous reset
t0evt_valid/ready      1      -    X3 read side; ready is high except in reset
t0evt_data             45     in   ``{flags, tag, sequence, t0}``
retire_valid/ready     1      -    X4 write side, one tag per cycle at most
retire_tag             7      out  tag, in tag order
rb_valid/ready         1      -    record bus
rb_data, rb_last       33     in   header or track word, last word of the message
ab_valid/ready         1      -    abort request to the core
ab_tag                 7      out  tag to abort
core_flush             1      out  core must drop every window and answer nothing
core_idle              1      in   core holds no window and no message
track_words            3      in   4 in variant A, 3 in B
flush_req              1      in   clk_exp level, synchronized inside
flush_ack              1      out  level
resume_sequence        16     out  set 4 cycles before ``flush_ack`` rises, stable while it is high
tclk_lost              1      in   timing-clock loss, clk_eng level
rec_valid/ready        1      -    X10 write side
rec_data               32     out  record word
rec_first, rec_last    1      out  first and last word of a record
csr_*                  -      -    local register port
=====================  =====  ===  ==========================================================

Registers
=========

Offsets are inside the merger block (0x100000). A write to a counter clears
it; a write to STATUS or to an unknown offset answers ``csr_error``.

======  ==============  ==========================================  ======  =========
Offset  Name            Fields                                      Access  Reset
======  ==============  ==========================================  ======  =========
0x00    DEADLINE        [11:0] deadline_cycles                      RW      1638
0x04    PT_THRESHOLD    [15:0] pt_threshold                         RW      400
0x08    Z_WINDOW        [15:0] z_window                             RW      20
0x0C    PASS_THRESHOLD  [4:0] pass_threshold                        RW      1
0x10    STATUS          [2:0] mode, [3] fresh, [4] flush_ack,       RO      -
                        [5] core_flush, [15:8] entries, [31:16]
                        store slots in use
0x14    RECORDS         records started                             RO/C    0
0x18    TIMEOUTS        records with TIMEOUT                        RO/C    0
0x1C    LATE            results dropped late or rejected            RO/C    0
0x20    OVERFLOWS       records with OVERFLOW                       RO/C    0
0x24    STORE_FULL      records with STORE_FULL                     RO/C    0
0x28    ABORTS_DROPPED  aborts lost to a full abort queue           RO/C    0
0x2C    PROTOCOL        unexpected events and messages              RO/C    0
======  ==============  ==========================================  ======  =========

Mode values: 0 running, 1 flushing, 2 acknowledging, 3 clock lost, 4 waiting
for a handshake. Counters other than RECORDS are 16 bits and wrap.

Latencies and observables
=========================

* A lone T0 event with no result: its TIMEOUT record starts 1,622 cycles
  (``deadline_cycles`` - 16) after the event is taken, ``ab_valid`` rises the
  next cycle and the record's first word is offered to X10 four cycles after
  the start.
* A message takes one cycle for its header before its track words are taken,
  and ``rb_ready`` is low from the last track word until the decision unit has
  judged the last track and the acceptance check has run. The check waits in
  every cycle in which a T0 event is offered, taken or dropped, and while the
  head's slack is being reloaded after the head has moved on.
* A header for a tag whose T0 event has not yet arrived is taken, and then
  ``rb_ready`` stays low until the event arrives.
* The record of a complete head starts a few cycles after the previous record
  has been issued, two cycles later when it has a result word to read. Words
  follow at one per cycle while ``rec_ready`` is high.
* A retire is offered once the record's last word has been taken by X10, the
  core has answered and no abort for the tag is waiting. Retires come at most
  every other cycle, because the next tag's state is read after each one.
* An abort acknowledgment (status ABORTED) for an entry that did not expire, a
  second answer for one window, a header whose ``rb_last`` does not match its
  track count, and a T0 event with the wrong tag or sequence are counted in
  PROTOCOL. An event with the wrong tag is dropped.

Resources and timing
====================

The unit was synthesized alone (``make ooc UNIT=record_merger FREQ=120``,
Yosys ``synth_ecp5 -nowidelut``) and placed and routed out of context with
nextpnr-ecp5 0.11.1 and ``--placer static``, seeds 1 and 2, on the working
tree described in the run record "Area and timing cut of the record merger and
the window builder". clk_eng runs at 90 MHz, and the target of 120 MHz keeps a
third of margin.

==================  ==========  =====================================================
Resource            Used        Main users
==================  ==========  =====================================================
LUT positions       1,888       1,246 LUT4, 264 carry cells, 19 DPR16X4
Flip-flops          798         counters 128, emitter record and pipeline 150
DP16KD              3           tag table 1, record store 2
DPR16X4             19          tag state 8, output buffer 9, abort queue 2
MULT18X18D          1           decision product
==================  ==========  =====================================================

A LUT position is counted as LUT4 + 2 x CCU2C + 6 x DPR16X4. Synthesized with
the hierarchy kept, the counters and register read-back take about 330
positions, the emitter 250 and its CRC 96, the decision 125, and the queue,
intake and deadline logic the rest.

====  ==========  ==============================================================
Seed  Fmax, MHz   Worst path
====  ==========  ==============================================================
1     129.65      ``slack`` through the acceptance compare to ``slot_busy``
2     125.05      ``ret`` through the ring-position check and the tag-state write to ``st_r``
====  ==========  ==============================================================

The requirements' table allows 1,500 LUTs for the merger, the decision and
the output lanes together, so the unit is still over that figure. The run
record of the cut lists what was changed and what is left.
