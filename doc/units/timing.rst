================================
Timing receiver and T0 scheduler
================================

The timing receiver ``timing_rx`` decodes the timing link in clk_exp. It keeps
the experiment time counter, checks it against the link's time-sync messages,
and passes every T0 mark on to the T0 scheduler. The scheduler
``t0_scheduler`` gives each accepted T0 a sequence number and tag, opens a
window in the window builder when there is room, sends every accepted T0 to
the record merger over X3, takes the retired tags back over X4, and runs the
exp side of the flush handshake. Both units are single modules in
``rtl/shell``, and they share the register block at 0x010000.

Timing receiver
===============

Link input
----------

The link data passes a DELAYF before its IDDRX1F (``tlink_io``), and the
receiver sets the delay from ``LINK_DELAY``. Through reset it holds
``delay_loadn`` low, which keeps the DELAYF at 34 taps, the eye centre of a
centre-aligned link in the pin plan's budget. From then on the delay walks one
tap every 8 cycles towards the register's value, and ``delay_direction``
changes only four cycles away from a ``delay_move`` pulse. A walk from 34 to
114 taps, the setting for an edge-aligned link, takes 640 cycles (5.1 µs).
``LINK_DELAY`` shows the tap reached beside the value written. The reset value
is the parameter ``DELAY_RESET``, which the top passes to the receiver and to
``tlink_io`` alike, because the DELAYF's DEL_VALUE must match it.

A walk moves the sampling point under a running link. While it crosses a bit
edge, symbols are in error, and the receiver can lose lock and align again.
The delay moves the
capture of a bit by at most one clk_exp edge, which is the 4 ns of bit phase
that the experiment time already allows for. A clk_exp reset, a timing-clock
loss included, returns ``LINK_DELAY`` to 34 taps as it returns
``TSYNC_LATENCY`` to 48, so any other setting must be written again after it.

Symbols and lock
----------------

``tlink_bits[0]`` is the older of the two bits of a cycle. The receiver cuts a
10-bit symbol out of a 16-bit history every five cycles and searches two new
bit positions a cycle for a comma. Until it is locked, every comma that is off
the current alignment moves the symbol boundary onto itself, and every comma
character (K28.1 or K28.5) restarts the message count as symbol 0. After four
comma characters in a row at symbol 0 the receiver is locked. It loses lock,
counted in ``LOCK_LOSSES``, on a comma off the symbol alignment or on a control
character anywhere but symbol 0, and then aligns again.

Messages
--------

A message is acted on only while locked, and only if none of its four symbols
has a code or disparity error, its first symbol is a control character, the
other three are data, and the top six bits of byte 1 are zero.

===========  ===================================================================
Message      Action
===========  ===================================================================
K28.5        none
K28.1        ``t0_valid`` high for one cycle with ``t0_time`` = bits 17:0
K28.3        time-sync check, below
other        none
===========  ===================================================================

``t0_valid`` rises 25 cycles after the first bit of the K28.1 is on
``tlink_bits``, give or take a cycle for the bit phase.

Experiment time
---------------

``exp_time`` counts ns modulo 2^18 in steps of 8 per cycle. It is invalid after
reset, and the first good time-sync sets it and raises ``exp_time_valid``. A
time-sync carries the time at which its K character was sent. The receiver adds
``tsync_latency`` for the link outside the board and its own 192 ns from the
first bit on ``tlink_bits`` to the check (20 cycles of message and 4 of
pipeline). So when the counter has been set by a time-sync of value V whose
K character started on ``tlink_bits`` in cycle k, ``exp_time`` in cycle k + n
equals V + ``tsync_latency`` + 8n, within the 4 ns of bit phase. With
``tsync_latency`` equal to the real link delay, ``exp_time`` is the time at
which the bits now on ``tlink_bits`` were sent.

Every later time-sync is compared with the counter. Its offset is the time it
gives less the counter, as a signed 18-bit difference. "Within 8 ns" in the
table means an offset of -8 to +8 ns inclusive.

=========================================  ================================================
Time-sync                                  Result
=========================================  ================================================
first after reset                          counter set, ``exp_time_valid`` rises
offset within 8 ns                         ``SYNC_IN`` counted, a held one is dropped
                                           and counted in ``SYNC_REJECTED``
offset beyond 8 ns, one held, offsets      counter moved by the offset, ``SYNC_MOVED``
within 8 ns of each other
offset beyond 8 ns otherwise               held, and a held one before it is dropped and
                                           counted in ``SYNC_REJECTED``
=========================================  ================================================

The first setting takes effect in the cycle after the message is decoded, so
``exp_time_valid`` rises in cycle k + 24, give or take a cycle for the bit
phase. A later time-sync is compared with the counter and the held offset over
three more cycles, so a move takes effect three cycles later (k + 27). The counter never
stops in between. ``STATUS`` shows whether a time-sync is held.

Ports
-----

===================  =======  ===========================================================
Port                 Bits     Meaning
===================  =======  ===========================================================
``clk_exp``          1        experiment clock
``rst_exp``          1        reset, synchronous
``tlink_bits``       2        bits from the IDDRX1F, bit 0 first in time
``delay_loadn``      1        DELAYF LOADN, low through reset
``delay_move``       1        DELAYF MOVE, one-cycle pulse per tap
``delay_direction``  1        DELAYF DIRECTION, 0 adds delay
``exp_time``         18       experiment time, ns
``exp_time_valid``   1        the counter has been set since reset
``t0_valid``         1        one-cycle pulse per T0 mark
``t0_time``          18       T0 time, valid with ``t0_valid``
``csr_*``            various  register port
===================  =======  ===========================================================

Registers
---------

Offsets are in the block at 0x010000. Counters are 16 bits except
``T0_MARKS``, wrap around and clear only on reset. A write to a read-only
register or an unused address in 0x000 to 0x0FF answers with ``csr_error``.

======  ==================  ======  ==========  ==============================================
Offset  Name                Access  Reset       Fields
======  ==================  ======  ==========  ==============================================
0x00    STATUS              RO      0           0 LOCKED, 1 TIME_VALID, 2 SYNC_HELD
0x04    TSYNC_LATENCY       RW      48          17:0 link delay in ns
0x08    EXP_TIME            RO      0           17:0 counter in the cycle of the read
0x0C    LINK_DELAY          RW      0x2222      6:0 link input delay in taps, 14:8 tap reached
                                                (read only)
0x10    T0_MARKS            RO      0           31:0 T0 marks passed on
0x14    SYNC_IN             RO      0           time-syncs within 8 ns
0x18    SYNC_MOVED          RO      0           confirmed moves
0x1C    SYNC_REJECTED       RO      0           held time-syncs dropped
0x20    CODE_ERRORS         RO      0           symbols with a code or disparity error while locked
0x24    LOCK_LOSSES         RO      0           losses of lock
======  ==================  ======  ==========  ==============================================

T0 scheduler
============

Accepting a T0
--------------

A T0 mark in cycle a is accepted when the scheduler is running (no flush), no
clk_eng reset is seen, ``T0_ENABLE`` is set, ``exp_time_valid`` is high, fewer
than 128 tags are outstanding (a tag that leaves X4 in cycle a counts as free),
and the X3 FIFO has room. Otherwise it is lost: it is counted in ``T0_LOST``
and the next T0 event carries T0_LOST.

An accepted T0 takes the next sequence number, whose low seven bits are its
tag, and its T0 time, RESYNC and T0_LOST are stored by tag for a later replay. It opens a window
when a collecting slot below ``SLOT_LIMIT`` is free and the live windows are
fewer than both ``window_capacity`` and ``LIVE_LIMIT``. The lowest free slot is
taken, ``open_valid`` is high for one cycle in cycle a + 2 with the slot, tag
and T0 time, and the live count goes up. Otherwise the T0 overflows. Either way
a T0 event ``{flags, tag, sequence, t0}`` is written into X3 at the end of
cycle a + 2.

==========  ==========================================================
Flag        Set on a T0 event when
==========  ==========================================================
OVERFLOW    no window was opened
RESYNC      its T0 is the first accepted after a flush (a clk_exp or clk_eng reset)
T0_LOST     a T0 was lost between the previous accepted T0 and this one
ENG_RESET   it is a replay after a clk_eng reset (below)
==========  ==========================================================

A close with ``close_valid`` in cycle c frees its slot for T0 marks from cycle c
on. A retired tag that leaves the X4 FIFO in cycle r frees its tag for T0 marks
from cycle r on and, if it had a window, lowers the live count for T0 marks
from cycle r + 3 on. These delays are safe because T0 marks are at least 20
cycles apart. A close for a slot that is not open is ignored.

Retires are expected in tag order. One that is not the oldest outstanding tag
is counted in ``RETIRE_ERRORS`` and handled as if it were the oldest, so the
live count drops by the oldest tag's window. After a clk_exp reset the old
ring's entries send no retire, but a stray one could still free the tag of a
new window. So from a clk_exp reset until the first retire in tag order, a
retire of any other tag is dropped and counted instead. A retire with no tag
outstanding is also dropped and counted.

Flush
-----

``flush_req`` is low during a clk_exp reset and rises in the first cycle after
it, so the merger sees it fall and rise again (rule D8 of the specification).
It also rises whenever the synchronized ``rst_eng`` is high. ``flush_active`` is
high during the reset and from the rise of ``flush_req`` until the scheduler
runs again. While it is high no T0 is accepted and every slot is free.

After a clk_exp reset:

1. ``flush_req`` is high.
2. When ``flush_ack`` has been seen high for three cycles, the scheduler takes
   ``resume_sequence`` as its next sequence number, empties its tag ring to
   start there, and drops ``flush_req``.
3. When ``flush_ack`` is seen low, it runs again. Its first T0 event carries
   RESYNC.

After a clk_eng reset:

1. ``flush_req`` is high, the live count is cleared, and the tag ring is kept.
2. When ``flush_ack`` has been seen high for three cycles, it drops
   ``flush_req`` and ignores ``resume_sequence``, because the merger has just
   forgotten its state.
3. When ``flush_ack`` is seen low, it replays every outstanding tag, oldest
   first, as a T0 event with ENG_RESET, its own sequence number and its stored
   T0 time. OVERFLOW is set on a replay when the tag had no window, and RESYNC
   and T0_LOST are set as they were on the tag's own event. A replay takes
   three cycles.
4. It then runs again. The first T0 it accepts carries RESYNC, and T0_LOST
   when a mark came during the flush.

A replay keeps RESYNC and T0_LOST because the tag's own record may never have
left. For example, in the top-level case ``reset_eng`` the second clk_eng
reset finds tag 11 still outstanding, the first T0 taken after the first
reset:

=================================  =============================================
T0 event                           Flags
=================================  =============================================
tags 4 to 10, replays of reset 1   ENG_RESET
tag 11, first after the flush      RESYNC, T0_LOST (four marks lost in the flush)
tag 11, replay of reset 2          ENG_RESET, RESYNC, T0_LOST
=================================  =============================================

Without the two flags the record of tag 11 would hide both the flush and the
four lost T0s, because a lost T0 takes no sequence number.

Retired tags are discarded while ``flush_req`` or ``flush_ack`` is seen high.
A T0 event that the X3 FIFO refuses because clk_eng went into reset is not
lost, because its tag is outstanding and is replayed.

Ports
-----

=====================  =======  =======  ===================================================
Port                   Bits     Clock    Meaning
=====================  =======  =======  ===================================================
``clk_exp``            1                 experiment clock
``rst_exp``            1        clk_exp  reset of the exp side
``clk_eng``            1                 engine clock
``rst_eng``            1        clk_eng  reset of the eng side, also seen by the exp side
``exp_time_valid``     1        clk_exp  from the timing receiver
``t0_valid``           1        clk_exp  T0 mark
``t0_time``            18       clk_exp  T0 time
``open_valid``         1        clk_exp  open a window
``open_slot``          5        clk_exp  collecting slot
``open_tag``           7        clk_exp  window tag
``open_t0``            18       clk_exp  T0 time
``close_valid``        1        clk_exp  a window closed
``close_slot``         5        clk_exp  its slot
``flush_active``       1        clk_exp  flush in progress
``window_capacity``    7        clk_exp  windows the core can hold, a constant (40 in A, 56 in B)
``t0evt_valid``        1        clk_eng  X3 read side
``t0evt_data``         45       clk_eng  ``{flags[3:0], tag[6:0], sequence[15:0], t0[17:0]}``
``t0evt_ready``        1        clk_eng  event taken
``retire_valid``       1        clk_eng  X4 write side
``retire_tag``         7        clk_eng  retired tag
``retire_ready``       1        clk_eng  low while X4 is full or flushing
``flush_req``          1        clk_exp  flush request level
``flush_ack``          1        clk_eng  flush acknowledge level
``resume_sequence``    16       clk_eng  next sequence number, set 4 cycles before ``flush_ack`` rises and held while it is high
``csr_*``              various  clk_exp  register port
=====================  =======  =======  ===================================================

X3 and X4 are ``async_fifo`` cells of 16 entries in distributed RAM. The
``rst_eng`` pulse must last at least three clk_exp cycles to be seen.
``flush_ack`` and ``rst_eng`` come in through one ``sync_bits`` and
``resume_sequence`` through another, so the word is safe to take only because
the merger sets it four clk_eng cycles before it raises ``flush_ack`` and holds
it while ``flush_ack`` is high. The two cycles that the scheduler waits after
it first sees ``flush_ack`` cover a bit that lands a cycle late through routing
skew and a metastable first stage.

Registers
---------

Offsets are in the block at 0x010000. Counters are 16 bits, wrap around,
clear only on reset, and show an event two cycles after it. A write to a
read-only register or an unused address in 0x100 to 0x1FF answers with
``csr_error``. Limits above the design's sizes are stored as the sizes.

======  ==================  ======  ==========  ==============================================
Offset  Name                Access  Reset       Fields
======  ==================  ======  ==========  ==============================================
0x100   CONTROL             RW      1           0 T0_ENABLE
0x104   STATUS              RO      0x00000003  0 FLUSH_ACTIVE, 1 FLUSH_REQ, 2 FLUSH_ACK seen,
                                                23:16 outstanding tags, 30:24 live windows
0x108   SEQUENCE            RO      0           15:0 next sequence, 22:16 oldest outstanding tag
0x10C   LIVE_LIMIT          RW      64          6:0, 0 to 64
0x110   SLOT_LIMIT          RW      32          5:0, 0 to 32
0x114   SLOTS               RO      0           collecting slots in use, one bit each
0x120   T0_ACCEPTED         RO      0           accepted T0 marks
0x124   WINDOWS_OPENED      RO      0           opens sent to the window builder
0x128   OVERFLOWS           RO      0           accepted T0 marks without a window
0x12C   T0_LOST             RO      0           lost T0 marks
0x130   REPLAYED            RO      0           replayed tags
0x134   ENG_FLUSHES         RO      0           clk_eng resets seen
0x138   RETIRE_ERRORS       RO      0           retires out of tag order
======  ==================  ======  ==========  ==============================================

Both units answer the register port with ``csr_ready`` high for one cycle, the
cycle after a cycle in which ``csr_valid`` is high and ``csr_ready`` is low. The
block is routed to the two modules by address bit 8.

Out of context
==============

nextpnr-ecp5 ``--85k --package CABGA554 --speed 8``, 166 MHz on every clock,
seed 1:

==============  =====  =====  ======  =====  ======  =================================
Unit            LUT4   CCU2C  DPR16   FF     DP16KD  Fmax
==============  =====  =====  ======  =====  ======  =================================
timing_rx       489    131    0       377    0       clk_exp 191.3 MHz
t0_scheduler    792    134    30      769    1       clk_exp 175.1, clk_eng 228.7 MHz
==============  =====  =====  ======  =====  ======  =================================
