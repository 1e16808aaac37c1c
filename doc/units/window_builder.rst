==============
Window builder
==============

The window builder sits in clk_exp between the sixteen lane FIFOs and the
window bus. It holds every lane word until experiment time has passed its
stamp plus the T0 hold, looks up the wire position of up to two hits a cycle in
the geometry table, and compares each hit with the T0 of every collecting
window. A hit leaves on the window bus with the mask of the windows it falls
in. Windows are opened by the T0 scheduler and closed here, in band once every
trained lane has moved past the window, or at the collect limit.

The unit is ``rtl/shell/window_builder.sv`` with these submodules:

=====================  ==========================================================
Module                 Contents
=====================  ==========================================================
``window_lane``        one lane head, its release and future checks, its bound
``window_select``      round-robin grant over eight lanes
``geometry_lookup``    base and geometry tables, the lookup stages, table ports
``geometry_ram``       inferred RAM with one read-write and one read port
``window_match``       slot table, range compare, window bus registers
``window_close``       open-order queue, close decision, event queue
``window_queue``       small first-word-fall-through queue in distributed RAM
``window_registers``   control registers, status, counters in distributed RAM
=====================  ==========================================================

Operation
=========

Lane heads
----------

Each lane has a head register that is loaded from its FIFO whenever it is
empty. A loaded word is checked in the next cycle and acted on from the cycle
after. All time comparisons use the sign of the 18-bit difference, so a word is
releasable once ``exp_time - stamp >= t0_hold`` and is future once
``stamp - exp_time > future_limit``. The action taken depends on the word.

=========================================  =====================================================
Head word                                  Action
=========================================  =====================================================
any word while not running                 dropped, counted in ``idle_dropped``
future stamp, or kind 2 or 3               dropped, counted in ``future_dropped`` and ``future_lanes``
time mark                                  consumed at once, only its stamp is kept
hit, not yet releasable                    waits in the head
hit, releasable                            requests a lookup pipe
=========================================  =====================================================

The builder is running when ``exp_time_valid`` is high, ``flush_active`` is low
and ``ingest_enable`` is set. A time mark does not wait for the hold, because it
carries no data and every later word on the lane is at least as late.

Each lane also keeps a bound, the stamp of its most recent trusted word (a time
mark or hit that was not future). Because a lane delivers its words in time
order, it will send nothing older than its bound. The bound is taken from the
head as soon as the head is checked, so a held hit already counts. A lane has no
bound after reset and after it loses training, and until it gets one it holds
every window open.

A lane head moves at most one word every four cycles (31 M words/s), 2.5 times
the 12.5 M words/s that a lane can carry.

Lane selection
--------------

Lanes 0 to 7 feed pipe 0 and lanes 8 to 15 feed pipe 1. Each pipe grants one
requesting lane per cycle in round-robin order, starting from the lane after the
last grant. A requesting lane is therefore served within eight cycles, and no
lane can starve. One side of the board carries at most 8 x 12.5 = 100 M hits/s,
which is 80% of a pipe, and the split never holds a lane below its line rate.

The selection order does not matter to the close. A hit that waits in its head
keeps its lane's bound at its own stamp, and its windows cannot close before it
is sent.

The mask of the lanes after the last grant is kept in flops, and the select
enables come from flops of their own, one a copy of the hold and one that also
holds the low pipe for a table access. The request-to-grant-to-lane loop is
one of the longest paths in the unit, and none of these is then on it.

Geometry lookup
---------------

The hit word's bits 31 to 24 (sector and layer) address the base table. Its
18-bit entry is ``{row length mod 64, base[11:0]}``, so a row of 64 tubes is
stored with length 0, and a base of 0xFFF marks an absent row. The dense straw
number is base plus tube, and it addresses the geometry table, whose entry is
``{valid, stereo[1:0], y[23:0], x[23:0]}``. Pipe 0 uses port A and pipe 1 port B
of both tables, which gives two lookups every cycle.

A hit is a table miss, dropped and counted in ``table_misses``, when:

* its row base is 0xFFF (absent row),
* its tube is not below the row length (a length of 0 stands for 64, so no
  tube is refused),
* base plus tube passes 4,095, or
* the geometry entry has its valid bit clear.

Both tables are loaded at configuration from the ``$readmemh`` files named by
the parameters ``GEOMETRY_TABLE_FILE`` and ``GEOMETRY_BASE_FILE``, which the
geometry generator writes (``model/tools/gen_geometry.py OUTDIR``). An empty
name leaves a table at zero, which makes every geometry entry invalid. The
generator writes the real row lengths, so a tube past the end of its row is a
miss. Tube 20 of layer 0, which has 15 straws, is an example.

Matching
--------

The slot table holds, for each of the 32 slots, its T0 and one of three states:
empty, open or closed. A hit with time ``t`` is in range of slot ``s`` when
``(t - T0[s]) mod 2^18 < 200``. Its mask is the set of open slots it is in range
of. Every hit that passes the tables ends in exactly one counter:

============================================================  ====================
Hit                                                           Counter
============================================================  ====================
mask not zero, sent on the window bus                         ``hits_matched``
mask zero, in range of a closed slot                          ``hits_late``
mask zero, in range of no closed slot                         ``hits_unmatched``
============================================================  ====================

A closed slot keeps the T0 of its last window until it is opened again, and that
is the whole memory for late hits. Because the scheduler takes the lowest free
slot, a low slot is reused quickly and a hit that is late for its window may then
count as unmatched. A hit that is sent to one window but is also in range of a
closed one counts only as matched.

Window close
------------

Windows are opened in T0 order and become closable in the same order, which
means only the oldest collecting window has to be checked. Every open is pushed
into a 32-entry open-order queue, and its head is the oldest collecting window.

Each lane votes in every cycle whether its bound has passed the head window,
``bound - (T0 + 200) >= 0``. An untrained lane always votes yes and a trained lane
without a bound votes no. The head window closes in band when every lane votes
yes, and it closes with the COLLECT_LIMIT flag when ``exp_time - T0 >= collect_limit``
first, because some lane has fallen silent. A close is reported to the scheduler
on ``close_valid`` and queued as a close event for the window bus. The next
window in the queue is checked from the fourth cycle after a close, so closes
come at most one every four cycles. When two windows are ready together,
their ``close_valid`` pulses are exactly four cycles apart on a moving
pipeline. Opens take precedence, so ``close_valid`` is never high two cycles
after ``open_valid``, and a close that falls due then waits one cycle for each
such open. A close also waits while the event queue lacks room (below).

The close must not overtake a hit of the same window that is still in the lookup
pipeline. Say the last lane to pass the window has its bound updated in cycle
``c``. Every hit of that lane older than the bound left its head in cycle
``c - 1`` or before, and a hit takes four cycles from leaving its head to the
range compare, so the last of them is compared in cycle ``c + 3`` at the latest.
The vote is registered in ``c + 1``, the AND of all votes in ``c + 2``, the close
fires in ``c + 3``, and the close event is taken at the compare stage in
``c + 5`` at the earliest. The close path is therefore one cycle longer than it
needs to be, and a stage added to the lookup must be added to the close path
too. In practice the next word of a lane is checked two cycles after the last
hit leaves, which adds to that margin. Every register on both paths holds while
the bus is held (below), and the argument counts only cycles in which the
pipeline moves.

Events and ordering
-------------------

Opens and closes share a 16-entry event queue with an output register, and the
compare stage takes one event per cycle from it. The time of a hit is compared
with the slot T0s in the cycle its geometry is read, and its range bits meet
the slot states one cycle later. An event writes its T0 as it is taken and the
slot state one cycle later, so it applies after the hits of its cycle in both
places, and it goes out on the window bus in the same cycle as those hits. This
gives the ordering that the core needs:

* an open for a slot is on the bus before any hit whose mask has that slot's bit,
* a close is on the bus in the cycle of the window's last hit or later,
* a slot can be opened again in the cycle after ``close_valid``, and its new
  open follows its close on the bus.

Opens cannot wait. A close is only fired while two event entries are free,
which leaves one for an open arriving in the next cycle. If the queue is full
anyway (only under a ``wb_hold`` lasting hundreds of cycles), the open is
counted in ``events_lost`` and the window becomes silent. It still closes and is
returned to the scheduler, but neither its open nor its close goes on the bus,
and its hits find no slot. An open that finds 32 windows already collecting is
dropped and counted in ``events_lost`` as well, which only a scheduler fault
can cause. The collecting windows are those in the open-order queue plus the
one under the close check, which is the count that status reports.

An open event carries flags 0. A close event carries the slot and tag of its
window, the COLLECT_LIMIT flag in bit 0 of its flags, and a T0 field of 0,
because the window bus defines T0 for opens only.

Window bus and hold
-------------------

Every window bus output is a register. Beats 0 and 1 carry pipe 0 and pipe 1.
Either beat can be valid alone, and beat 1 does not move into an empty beat 0.
``wb_hit_mask`` is never zero on a valid beat.

``wb_hold`` is registered on entry, and the whole pipeline stops one cycle later.
The bus therefore follows ``wb_hold`` three cycles late. A beat or event can be
valid in cycle n only when ``wb_hold`` was low in cycle n - 3. When ``wb_hold``
is high in cycle n, the last traffic can appear in cycle n + 2, and when it is
low again from cycle m, traffic can resume in cycle m + 3. ``close_valid``
follows the same rule. While stopped, lane heads still load, drop and check
words, but no hit is granted, no time mark is consumed and no lane bound or
close vote moves. A table access (below) also
waits for a moving pipeline.

Flush, reset and ingest stop
----------------------------

While ``flush_active`` is high, every lane word is dropped as idle, the pipeline,
the open-order queue, the event queue and the slot table are cleared, and opens
are ignored. The window bus and ``close_valid`` are low in every cycle that
follows a cycle with ``flush_active`` high. An open in the first cycle in which
``flush_active`` is low again is taken and reaches the bus with the usual
latency. The builder is running again from the cycle after that, so lane words
in that first cycle are still dropped as idle. Lane bounds are kept, because
they remain true bounds.

``rst_exp`` is synchronous in every submodule. During reset ``fifo_rd_ready``,
``close_valid``, every window bus valid and every ``csr_ready`` are low, and no
register request is taken.

With ``ingest_enable`` clear, lane words are dropped as idle, hits already in the
pipeline finish, and windows keep closing in band because dropped words still
move the bounds. The geometry tables can only be written in this state.

Ports
=====

All ports are in clk_exp. The parameters ``GEOMETRY_TABLE_FILE`` and
``GEOMETRY_BASE_FILE`` name the table files (see Geometry lookup).

==========================  =========  ====  ====================================================
Port                        Width      Dir   Meaning
==========================  =========  ====  ====================================================
``clk_exp``                 1          in    experiment clock, 125 MHz
``rst_exp``                 1          in    synchronous reset, active high
``fifo_rd_valid``           16         in    lane FIFO word present
``fifo_rd_data``            16 x 34    in    ``{kind[1:0], data[31:0]}``, kind 0 hit, 1 time mark
``fifo_rd_ready``           16         out   word taken when valid and ready
``lane_trained``            16         in    lane trained, already in clk_exp
``exp_time``                18         in    experiment time, ns
``exp_time_valid``          1          in    experiment time is valid
``flush_active``            1          in    flush from the T0 scheduler
``open_valid``              1          in    open a window
``open_slot``               5          in    its collecting slot
``open_tag``                7          in    its tag
``open_t0``                 18         in    its T0, ns
``close_valid``             1          out   a window closed, one cycle pulse
``close_slot``              5          out   its slot
``close_flags``             4          out   bit 0 COLLECT_LIMIT
``wb_*``                               out   window bus, as the specification's table
``wb_hold``                 1          in    core asks the shell to stop sending
``csr_*``                              both  registers, block 0x030000
``geometry_csr_*``                     both  geometry table, block 0x040000
``base_csr_*``                         both  geometry base table, block 0x050000
==========================  =========  ====  ====================================================

The three register ports follow the local register port convention
(``valid, write, addr[15:0], wdata[31:0]`` in and ``ready, rdata[31:0], error``
out). A request is taken when ``valid`` is high and the port is not busy, so
``valid`` can be a pulse or be held until ``ready``. ``ready`` is a one-cycle
pulse. The low two address bits are ignored. Bits that no table below lists
read as 0 and are ignored on writes, and write and error answers carry
``rdata`` 0.

Registers
=========

Block 0x030000, answered two cycles after the request is taken.

======  ========================  ======  =========  ===============================================
Offset  Name                      Access  Reset      Fields
======  ========================  ======  =========  ===============================================
0x00    control                   RW      0x1        bit 0 ``ingest_enable``, bit 1 clear counters
                                                     (write 1, reads 0)
0x04    ``t0_hold``               RW      1,500      bits 16:0, ns
0x08    ``future_limit``          RW      32         bits 16:0, ns
0x0C    ``collect_limit``         RW      10,000     bits 16:0, ns
0x10    status                    RO                 bit 0 ``exp_time_valid``, bit 1 ``flush_active``,
                                                     bit 2 running, bits 13:8 collecting windows,
                                                     bits 31:16 ``lane_trained``
0x14    ``future_lanes``          RO      0          bit n set once lane n dropped a future word
0x18    ``peak_collecting``       RO      0          bits 5:0, most windows collecting at once
0x20    ``hits_in``               RO      0          hits granted into the lookup
0x24    ``hits_matched``          RO      0          hits sent on the window bus
0x28    ``hits_unmatched``        RO      0          hits in no window
0x2C    ``hits_late``             RO      0          hits only in a closed window
0x30    ``table_misses``          RO      0          hits dropped by the table checks
0x34    ``future_dropped``        RO      0          words dropped as future or of kind 2 or 3
0x38    ``idle_dropped``          RO      0          words dropped while not running
0x3C    ``collect_limit_closes``  RO      0          windows closed by the collect limit
0x40    ``events_lost``           RO      0          opens that could not be queued
======  ========================  ======  =========  ===============================================

Counters are 32 bits wide and wrap. The clear bit zeroes every counter,
``future_lanes`` and ``peak_collecting`` at the end of the cycle in which the
write is answered. The clear wins over a count in that cycle, and the events
that reach the counters in it are lost. A beat on the window bus is counted in
``hits_matched`` in the cycle it is on the bus, so a beat in the answer cycle is
lost and a beat in the next cycle is counted. A read that follows the answer
counts from the clear. A write to a read-only offset or any access to an offset
not listed answers an error. Limits of 2^17 ns or more break
the modular compares and must not be used. Without a flush,
``hits_in = hits_matched + hits_unmatched + hits_late + table_misses`` once the
pipeline is empty. A flush discards the hits in flight, which are counted in
``hits_in`` only.

Block 0x040000 holds the geometry table. Entry n (0 to 4,095) is at offset 8n.

======  ======  ======================================================================
Word    Offset  Fields
======  ======  ======================================================================
0       8n      bits 23:0 x. A write only stages x and is answered at once.
1       8n + 4  bit 31 valid, bits 25:24 stereo, bits 23:0 y. A write stores the whole
                entry with the x staged last.
======  ======  ======================================================================

A read of word 0 returns the x stored in the table, never the staged x. The
staged x belongs to the port, not to an entry. It is zero after reset, is kept
after a word 1 write, and goes into every word 1 write until the next word 0
write, whichever entry that names. A host that writes word 0 and then reads it
back therefore sees the old x until it writes word 1.

Block 0x050000 holds the base table. Row r = sector * 32 + layer (0 to 255) is
at offset 4r, with the base in bits 11:0 (0xFFF for an absent row) and the row
length mod 64 in bits 17:12 (0 for a row of 64 tubes).

Writes to either table answer an error while ``ingest_enable`` is set, and so
does any offset past the table (0x8000 and up, or 0x400 and up). Reads are
always allowed. A table access uses port A in a cycle where pipe 0 has no hit
at that table, and while an access waits, lanes 0 to 7 are not granted. Errors
and word 0 writes are answered in the cycle after the request. Other accesses
are answered four cycles after the request on an idle pipeline and at most
seven cycles after it while hits flow, as long as the bus is not held. Hits
still in the pipeline when ingest stops can read an entry in the cycle it is
written, so the host should allow a microsecond between clearing
``ingest_enable`` and the first table write.

Latencies
=========

These were measured in simulation with a moving pipeline and an empty event
queue. Cycle 0 is the cycle named in the first column.

==================================================  =================================
From                                                To
==================================================  =================================
word taken from its FIFO, already releasable        granted in cycle 3
``exp_time`` reaches stamp + ``t0_hold``            granted in cycle 3 at the earliest
hit granted                                         on the window bus in cycle 6
``open_valid``                                      open event on the bus in cycle 5
first word past the window taken on the last lane   ``close_valid`` in cycle 6, close
                                                    event on the bus in cycle 9
``exp_time - T0 >= collect_limit`` first true       ``close_valid`` in cycle 2, close
                                                    event on the bus in cycle 5
==================================================  =================================


Implementation
==============

The counters of ``window_registers`` live in a 16 x 32 distributed RAM. Each
counter gathers its events in a small accumulator (5 to 9 bits), and one adder
moves one accumulator into its RAM word per cycle, the counters in turn. A
move takes the RAM word and the accumulator in one cycle and writes their sum
back in the next, when the accumulator restarts. A register read takes its
counter as the request arrives, so the sum is ready as the answer two cycles
after the request, which is the value the counter would hold in that cycle.
If the counter just taken is taken again in the next cycle, the second take
supersedes the first and nothing is counted twice. Requests come at most one
in three cycles, so every counter is taken at least once in 15 cycles, and an
accumulator never holds more than 17 steps, half of what its width allows. A
flag per counter marks a RAM word
cleared since its last move, which is how the clear bit takes effect in one
cycle.

The unit was synthesized alone with ``synth_ecp5 -nowidelut``, as in the
project's out-of-context flow, without table contents, and placed and routed
out of context with nextpnr-ecp5 0.11.1 for the LFE5U-85F-8BG554 at a 166 MHz
target, which is the 125 MHz of clk_exp with a third of margin. The commands
and the working tree are given in the run record "Area and timing cut of the
record merger and the window builder". Hold timing is not reported by this
nextpnr and was not checked.

====================  ==========  =====================================================
Resource              Used        Main users
====================  ==========  =====================================================
LUT positions         4,499       1,993 LUT4, 1,154 carry cells, 33 DPR16X4
Flip-flops            3,085       matcher 1,012, lane heads 960, lookup 553
EBR (DP16KD)          13          geometry table 12, base table 1
Distributed RAM       33          open-order queue 16, event queue 9, counters 8
====================  ==========  =====================================================

A LUT position is LUT4 + 2 x CCU2C + 6 x DPR16X4. Synthesized one by one, the
submodules take these LUT positions: matcher 1,703, the sixteen lane heads
1,184, registers and counters about 600, lookup and tables 262, window close and its
queues 393 and the two lane selects 90, and the word select and time lines of
the top level take the rest.

The requirements estimate 3,000 for the unit, and most of what is left follows
from the behaviour described above. The matcher needs 64 range compares (two
hits against 32 slots), each an 18-bit carry chain of nine cells and about six
LUTs for the range test, about 1,530 positions between them. Every lane head needs
its release, future and bound compares, another 864. The two 32-bit word
selects from eight lanes take about 320 LUTs. These three alone come to about
2,700, and their timing is fixed by the latencies above. Reaching 3,000 would
need a change of behaviour, such as fewer slots compared per hit or a
release check shared between lanes, which changes the latencies.

The geometry table is inferred as 4,096 x 51 and Yosys builds it from 2,048 x 9
blocks, with a LUT mux after the two block rows. The EBR clock-to-output of
4.1 ns plus that mux and the route to the next flop was the worst path on most
runs before this cut, and it is why no logic follows the table in the same
cycle.

The static placer of the ``make ooc`` target does not always finish on this
unit. When it stalls, the EBRs stay 46.2% overlapped, which is 6 of the 13
blocks. The two blocks that hold the same columns of the two table rows have
the same address, data and control nets and feed the same row mux, so most
likely the placer has no force that separates them once they sit on each other. Whether
it happens depends on small changes of the netlist: of the runs of this cut,
four finished and six stalled. On the final netlist seed 1 stalled and was
stopped after ten minutes, and seed 2 finished at 158.76 MHz, with the
geometry table through the row mux to ``out_y`` as the worst path (6.30 ns).
The figures below come from nextpnr's default placer.

====  ==========  ================================================================
Seed  Fmax, MHz   Worst path
====  ==========  ================================================================
1     160.49      a lane request through the round-robin grant to the lane's
                  ``head_valid``
2     162.34      the register address decode through the read multiplexer to
                  ``csr_rdata``
====  ==========  ================================================================

Both miss the 166 MHz target by 2 to 4%. The paths that were removed on the
way, and how, are listed in the run record of the cut. What is left is logic
of four to five LUT levels whose routes take two thirds of the time, so the
result moves by several percent with the placement.
