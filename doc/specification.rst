======================================
ocote-trig trigger board specification
======================================

The board takes straw hits from sixteen front-end lanes and T0 marks from the
timing link. It cuts the hit stream into 200 ns windows, finds and fits the
tracks of each window in a set of identical engines, and sends one record per
window on four output lanes within 20 µs of the window's T0. Ethernet carries
the register bus and the readout of a spy buffer held in SDRAM.

Both variants are built from one SystemVerilog source for the LFE5U-85F-8BG554.
The design is split into a shell, which holds every pin, clock and interface and
is placed once, and a core, which holds the engines.

=======  =======  =============================  =======  ===========
Variant  Engines  Chain                          T0 rate  Track entry
=======  =======  =============================  =======  ===========
A helix  5        finder, circle fit, phi-z fit  1 MHz    16 bytes
B        7        finder, circle fit             2 MHz    12 bytes
=======  =======  =============================  =======  ===========

The variant is chosen by the top-level parameter ``VARIANT`` (``"A"`` or
``"B"``), which sets ``N_ENGINES`` and ``PHIZ_ENABLE`` in the core. Nothing in
the shell depends on it. The shell gets the track entry size from the core's
``track_words`` output, a constant tied in the core. The core gets ``VARIANT``
at synthesis, and the shell's instance of it passes no parameter, so the shell
netlist is the same for both variants.

The fixed-point arithmetic of both fitters is given in the arithmetic document
(doc/arithmetic.rst), the straw layout in doc/geometry.rst, the pins in
doc/pin_plan.rst and the registers in doc/interface.rst.

Clocks
======

==========  =======  ========================================  ==============================================
Clock       Freq.    Source                                    Logic
==========  =======  ========================================  ==============================================
clk_exp     125 MHz  PLL T from the timing-link clock pair     timing receiver, T0 scheduler, window builder,
                                                               engine hit-buffer write side
eclk_lanes  250 MHz  PLL T through ECLKBRIDGECS and ECLKSYNCB  IDDRX2F of the hit lanes only
sclk_l/r    125 MHz  one CLKDIVF /2 of eclk_lanes              lane gearbox, 8b/10b decode, lane FIFO write
eclk_out    250 MHz  PLL S through ECLKSYNCB, right side       ODDRX2F of the output lanes only
sclk_out    125 MHz  CLKDIVF /2 of eclk_out                    output framer
clk_eng     90 MHz   PLL E from the 25 MHz oscillator          engines, record merger, deadline timers
clk_eth     125 MHz  PLL S                                     RGMII transmit, MAC, register bus master
clk_eth_rx  125 MHz  PHY receive clock                         RGMII receive capture
clk_sdram   100 MHz  PLL S                                     SDRAM controller, spy buffer
==========  =======  ========================================  ==============================================

A port on a divided clock is clocked by that clock at the module boundary,
never by its edge clock with an enable.

The right side's edge clocks take only the right-corner PLLs and the fabric,
so PLL T reaches them through the edge clock bridge. The bridge drives ECLK1 of
banks 3 and 6, and PLL S's output clock takes ECLK0 of bank 2. Two dividers on
the bridged clock do not route, so sclk_l and sclk_r are one clock net. They
keep separate resets, and a reset of one side alone still retrains only that
side's lanes. The fourth PLL is free.

Clock crossings
---------------

Every crossing goes through one of three cells in ``rtl/common``: a dual-clock
FIFO with gray-coded pointers (``async_fifo``), a two-flop synchronizer for a
level, a gray-coded count or a word held steady from well before the level
that qualifies it (``sync_bits``), or a request and acknowledge handshake that
moves a word (``handshake_word``). The lane receiver keeps a
FIFO of its own that writes each decoded byte straight into its block RAM
word, with the same gray-coded pointers crossing through ``sync_bits``. A crossing path's routed
delay must stay below the faster of its two periods. That bound is read from
nextpnr's cross-domain report, because nextpnr ignores ``set_false_path``.

===  ==================  ============  ===================================  =================
#    From                To            What                                 Cell
===  ==================  ============  ===================================  =================
X1   sclk_l, sclk_r      clk_exp       lane words (16 FIFOs, one EBR each)  sync_bits
X2   sclk_l, sclk_r      clk_exp       lane error and state counts          sync_bits (gray)
X3   clk_exp             clk_eng       T0 events                            async_fifo
X4   clk_eng             clk_exp       retired tags                         async_fifo
X5   clk_exp             clk_eng       engine hit buffer (write, read)      dual-clock EBR
X6   clk_exp             clk_eng       engine window-closed events          async_fifo
X7   clk_eng             clk_exp       engine page releases                 async_fifo
X8   clk_exp             clk_eng       exp alive toggle, PLL T lock         sync_bits
X9   clk_exp, clk_eng    each other    flush levels and resume_sequence     sync_bits (level, held word)
X10  clk_eng             sclk_out      record words                         async_fifo
X11  clk_eth             every domain  register bus bridges                 handshake_word
X12  clk_eng or clk_exp  clk_sdram     spy source words                     async_fifo
X13  clk_sdram           clk_eth       spy readout words                    async_fifo
X14  clk_eth_rx          clk_eth       received bytes                       async_fifo
X15  every domain        clk_eth       reset and clock-alive status         sync_bits
X16  clk_exp             sclk_l/r      lane enable, tracking, retrain       sync_bits
X17  clk_eng, clk_exp    each other    ``rst_eng`` and its return (D8)      sync_bits
X18  clk_sdram           clk_exp       spy lane enable and lane number      sync_bits (level, held word)
X19  clk_sdram           clk_eng       spy record enable                    sync_bits
X20  clk_eng, clk_exp    clk_sdram     spy drop and overrun counts          sync_bits (gray)
===  ==================  ============  ===================================  =================

Two other cells of ``rtl/common`` carry rules that their users rely on. In
``enc8b10b``, code[0] is bit a, sent first. In ``tdp_ram``, a port that
writes reads the old word. A read of an address that the other port writes in
the same cycle, and two writes to one address, are undefined.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously to its clock by ``reset_sync``. Its sources are the lock of the
domain's PLL, a soft reset bit in the system registers, and for clk_exp,
sclk_l and sclk_r the timing-clock-loss monitor. A dual-clock FIFO is flushed
on both sides when either side resets. No port accepts a transfer while the
logic behind it is in reset: every ready, credit or acknowledge output is low
during reset, and a register bridge answers an error at once.

=========  ==================================================================
Domain     A reset of this domain alone
=========  ==================================================================
sclk_l/r   The lanes of that side lose training and retrain. Their FIFOs are
           flushed. The window builder sees the lanes as untrained, so they
           do not hold back window close.
clk_exp    The experiment time becomes invalid, window slots and the tag ring
           are cleared, and every lane is flushed and held until the first
           time-sync. The flush handshake (below) then removes every window
           from the core and completes every live record with the RESYNC flag
           before a T0 is accepted again.
clk_eng    Engines and the merger forget every window. The flush handshake
           releases all hit pages on the exp side, and the T0 scheduler
           replays every outstanding tag to the merger as a complete record
           with the ENG_RESET flag. Records in the output FIFO are lost, and
           the output lanes send idle. The 20 µs deadline does not hold for
           the windows live at the reset: their replays leave after it ends,
           in T0 order.
sclk_out   The output framer restarts at idle. A record being sent is cut
           and the receiver sees no EOF. The lanes finish the symbols
           already chosen and send K28.5 for as long as the reset lasts,
           with their disparity and symbol grid kept. The merger holds
           records until the FIFO accepts again.
clk_eth    The MAC and register master restart. Bridges abandon no transfer
           in another domain, because each bridge finishes its handshake.
clk_sdram  The spy buffer restarts empty. Its input FIFO drops whole records
           or lane words while it is in reset.
=========  ==================================================================

Flush handshake
^^^^^^^^^^^^^^^

``flush_req`` is a level in clk_exp and ``flush_ack`` a level in clk_eng,
each synchronized into the other domain. clk_exp raises ``flush_req`` as it
leaves reset, and also when it sees clk_eng enter reset. While it is high the
T0 scheduler accepts no T0, the window builder sends nothing on the window
bus, and every engine's exp side clears its page allocator and slot map. The
eng side, once out of reset and seeing ``flush_req``, aborts every window in
the core, completes every merger entry that has not yet left (flag RESYNC after
an exp reset, ENG_RESET after an eng reset), sends those records, sets
``resume_sequence`` to its next sequence number, and raises ``flush_ack`` four
clk_eng cycles later. The exp side then restarts its tag ring at
``resume_sequence`` and drops ``flush_req``. The eng side drops ``flush_ack``
when ``flush_req`` falls. A T0 that arrives during the flush is counted as
lost, and the first T0 accepted after the flush carries T0_LOST.

Only a clk_exp reset restarts the tag ring from ``resume_sequence``. After a
clk_eng reset alone the exp side keeps its ring and its next sequence number,
replays every outstanding tag as an ENG_RESET entry, and those tags retire in
the normal way. A replay keeps the RESYNC and T0_LOST of the tag's own T0
event, because that tag's record may be the only one that marks an earlier
flush or earlier lost T0s. Entries that the merger completes in a flush after a
clk_exp reset send no retire, and the exp side drops any retire whose tag is
not its oldest outstanding tag and counts it.

``resume_sequence`` crosses X9 through ``sync_bits`` beside ``flush_ack``, so
it must never be taken while one of its bits may still be changing. The merger
holds it for four clk_eng cycles (44 ns) before ``flush_ack`` rises, longer
than the synchronizer's two clk_exp cycles (16 ns), and for as long as
``flush_ack`` is high. The word has no reset, so a clk_eng reset that drops
``flush_ack`` leaves it unchanged. The T0 scheduler drops ``flush_req``, and after a
clk_exp reset takes ``resume_sequence``, in the third consecutive clk_exp cycle
in which its synchronized ``flush_ack`` is high. A bit that lands a clk_exp
cycle after ``flush_ack`` (routing skew and a metastable first stage) is then
still taken right.

The release of ``rst_eng`` waits until clk_exp has seen it asserted: a copy of
the reset goes through a synchronizer into clk_exp and back, and the reset is
released only when that copy has returned, or at once while the timing clock
is lost. That gives rule D8 without counting cycles.

Timing-clock loss
-----------------

A monitor in clk_eng watches a toggle from clk_exp and the lock of PLL T. The
toggle's counter has no reset, because the monitor holds clk_exp in reset and
a toggle under that reset would never restart. The clock counts as lost when the toggle has not changed for 16 clk_eng cycles
(178 ns) or PLL T is unlocked. On loss:

1. clk_exp, sclk_l and sclk_r are held in reset, so ingest stops.
2. Every live merger entry is completed with the CLOCK_LOSS flag, in T0 order,
   and the records leave on the output lanes, which run from the oscillator.
3. The core aborts every window.
4. The register bus stays up, and bridges into the held domains answer errors.

When the toggle runs again and PLL T has been locked for 1 ms, the held
domains leave reset, the lanes retrain, the flush handshake runs, the timing
receiver waits for a time-sync, and T0s are accepted again. The first record
after that carries RESYNC. No reconfiguration is needed.

Hit lanes
=========

A lane carries 8b/10b symbols at 500 Mb/s. Symbols are grouped in slots of
four. A slot is either a hit word (four data characters) or a control slot (a
K character followed by three data characters). A K character only ever stands
first in a slot, so the comma sets both the symbol and the slot boundary.

=========  =====  ===================================================
Slot       First  Bytes 1 to 3
=========  =====  ===================================================
Hit word   data   the word's bytes, most significant first
Idle       K28.5  0x00 0x00 0x00
Time mark  K28.1  ``{6'b0, time[17:0]}``, most significant byte first
=========  =====  ===================================================

A hit word is 32 bits:

=====  ======  ===========================
Bits   Field   Meaning
=====  ======  ===========================
31:29  sector  0 to 5
28:24  layer   0 to 26
23:18  tube    0 to 63
17:0   time    hit time in ns, modulo 2^18
=====  ======  ===========================

Bits 31 to 18 form the 14-bit tube ID. A lane delivers its hits in time order,
and a time mark says that no later word on the lane is older than its time. A
concentrator sends a time mark at least every microsecond when it has no hits,
and an idle slot at least once every 256 slots so that the receiver can keep
its alignment. Times compare modulo 2^18 by the sign of their 18-bit
difference.

The receiver trains on idle commas. It sweeps DELAYF to find the eye, aligns
symbols and slots on K28.5, and declares the lane trained after 64 commas in
the same slot position. Eight code or disparity errors within 256 slots, or a
comma out of slot position, drop training. A trained lane writes every hit
word and time mark into its elastic FIFO as a 34-bit entry
``{kind[1:0], data[31:0]}`` (kind 0 hit, 1 time mark). Idle slots are not
written.

The window builder drops a hit or a time mark stamped more than
``future_limit`` ns (a register, default 32) ahead of experiment time and
counts it, so a corrupted stamp never blocks a lane.

Timing link
===========

The timing link sends 8b/10b at 250 Mb/s on the data pair, sampled by IDDRX1F
on clk_exp. Messages are four symbols long and start with a K character.

=========  =====  ======================
Message    First  Bytes 1 to 3
=========  =====  ======================
Idle       K28.5  0x00 0x00 0x00
T0 mark    K28.1  ``{6'b0, t0[17:0]}``
Time-sync  K28.3  ``{6'b0, time[17:0]}``
=========  =====  ======================

The experiment time counter counts ns in steps of 8 per clk_exp cycle. A
time-sync gives the experiment time at which its K character was sent. The
receiver adds the register ``tsync_latency`` (ns, default 48) and compares
with its counter when the message is decoded. After reset it adopts the first
time-sync. A later one that agrees within 8 ns is counted as in sync. One that
disagrees would move a running counter, so it is held, and adopted only when the
next time-sync agrees with it (both moved by the same amount). A disagreeing
time-sync that the next does not confirm is dropped and counted. The receiver
adds its own decode latency (192 ns) to ``tsync_latency``, which covers only
the link outside the board. A T0 mark that arrives before the first time-sync
is counted as lost and sets T0_LOST. T0 marks
arrive in T0 order, at most one every 160 ns. The timing system delivers each
mark within 1 µs of its T0, queueing on the link included (assumed). The T0
hold (1.5 µs) and the deadline both rest on that figure.

Window life cycle
=================

Every T0 mark that the scheduler accepts gets a 16-bit sequence number, and its
low seven bits are the window's tag. Tags are given out in order around a ring
of 128, so tag order is T0 order. A tag is reused only after its record has
left the merger and the core has returned the window's result or acknowledged
its abort. If the next tag is still in use, the T0 is counted as lost and the
next record carries T0_LOST.

An accepted T0 either opens a window or overflows:

* It opens a window when one of the 32 collecting slots is free and fewer
  windows are in the core than it can hold: 8 windows an engine, 40 in A and
  56 in B. The top level derives that ``window_capacity`` from the core's
  ``track_words``, so the core's port list stays the same, and the
  scheduler's ``live_limit`` register (default 64) can only lower it. The lowest free slot is taken. The slot only
  selects the window's bit in the hit mask. The tag names the window
  everywhere else.
* Otherwise it overflows. No window is opened, and the T0 goes to the merger as
  a complete entry with the OVERFLOW flag. It keeps its place in T0 order.

Either way the scheduler sends a T0 event (tag, sequence number, T0 time,
overflow flag) to the merger over X3. The merger's queue is the tag ring
itself, so it holds up to 128 entries and needs no other ordering.

A window collects hits with ``0 <= t - T0 < 200`` ns. It closes in band once
the release point of every trained lane has passed T0 + 200 ns and the lookup
pipeline holds no older hit. The release point of a lane is the stamp of its
head word when its FIFO holds one, and otherwise the stamp of the last word
taken from it, hit or time mark. A lane is in time order, so no later word is
older. A busy lane sends no time marks, and counting only marks would stall its
release point until the collect limit. The collect limit (a register, default 10 µs after T0) closes it anyway, with the
COLLECT_LIMIT flag. Closing frees the slot at once.

The merger starts a window's deadline when its T0 event arrives in clk_eng.
When the deadline rule below expires the window, the merger sends a timeout
record and an abort for the tag to the core. The core answers every opened
window with exactly one result message: its result, or an abort
acknowledgment if the abort came first. An abort for a tag whose result has
already been sent is ignored by the core. A result that arrives after its
record left is dropped and counted, and only marks the core's part done.

Shell-internal messages
-----------------------

========  ========  ==============================================================
Message   Crossing  Contents
========  ========  ==============================================================
T0 event  X3        ``{flags[3:0], tag[6:0], sequence[15:0], t0[17:0]}``, 45 bits.
                    Flags: bit 0 OVERFLOW, bit 1 RESYNC, bit 2 T0_LOST, bit 3
                    ENG_RESET. An entry with any of bits 0 or 3 set is complete
                    on arrival and has no window in the core.
Retire    X4        ``tag[6:0]``, in tag order, once the record has left and the
                    core's part is done
Flush     X9        ``flush_req`` (exp), ``flush_ack`` (eng), and
                    ``resume_sequence[15:0]`` (eng, stable while ``flush_ack``)
========  ========  ==============================================================

Inside clk_exp the T0 scheduler and the window builder exchange an open
(``slot[4:0], tag[6:0], t0[17:0]``) and a close (``slot[4:0]``, flags), one
each per cycle at most, and the scheduler counts live windows from its opens
and the retires.

Rules settled by the protocol models
------------------------------------

The two protocol models (doc/protocol.rst) needed these rules. Each has a
counterexample without it, and each counterexample is a directed testbench
case.

===  =========================================================================
#    Rule
===  =========================================================================
D1   The core answers the abort of a window that is still collecting only at
     its close.
D2   The merger retires a tag only after the core has taken its abort.
D3   The core ignores an abort for a tag it holds no window for. That window
     answers later with its result, which the merger drops as late.
D4   ``core_flush`` ends when ``flush_ack`` rises.
D5   After every flush the merger takes its ring position from the first T0
     event.
D6   The core's exp side drops window-bus traffic for as long as
     ``flush_active`` is high.
D7   A result header waits (``rb_ready`` low) until its tag's T0 event has
     arrived.
D8   clk_exp sees a clk_eng reset, and restarts its side of the handshake,
     before clk_eng leaves reset. A clk_exp reset lasts until clk_eng has seen
     ``flush_req`` low. ``rst_eng`` is held for at least 3 clk_exp cycles.
D9   An engine's page release names pages, never a tag.
D10  The first T0 accepted after any flush carries RESYNC. Replays sent
     before it carry ENG_RESET, and a replay keeps the RESYNC of its tag.
D11  ``resume_sequence`` follows only T0 events without ENG_RESET.
D12  A result is accepted only if the slack left after counting its full size
     is at least the 8-cycle expiry margin. A rejected result gets no abort,
     because the core has already answered.
===  =========================================================================

T0 events that arrive while the oldest entry is near its limit can take the
slack below zero. That expires the oldest entry at most 9 cycles early per
event and never makes a record late, because each new entry's deadline is
later by at least its own gap. Records in X10 whose tags have already retired
are lost at a clk_eng reset, and the next record carries RESYNC, or ENG_RESET
when it is a replay. A record may then repeat with ENG_RESET. A sclk_out reset
loses the records in X10 in the same way.

Window bus
==========

The window bus runs from the shell to the core in clk_exp. Each cycle carries
up to two hit beats and one event. Every signal is registered on both sides of
the boundary.

==================  ====  ==================================================
Signal              Bits  Meaning
==================  ====  ==================================================
wb_hit_valid        2     beat 0 and beat 1 valid
wb_hit_id           2x14  tube ID
wb_hit_time         2x18  hit time, ns
wb_hit_x, wb_hit_y  2x24  wire position at z = 0, arithmetic document format
wb_hit_stereo       2x2   stereo code: 0 axial, 1 stereo+, 2 stereo-
wb_hit_mask         2x32  collecting slots that the hit belongs to
wb_evt_valid        1     an event is present
wb_evt_kind         1     0 open, 1 close
wb_evt_slot         5     collecting slot
wb_evt_tag          7     window tag
wb_evt_t0           18    T0 time, ns (open only)
wb_evt_flags        4     close flags: bit 0 COLLECT_LIMIT
wb_hold             1     core to shell: stop sending
==================  ====  ==================================================

An open for a slot comes before any hit whose mask has that slot's bit. The
events of a cycle apply after its hits, so a close in cycle n follows the last
hit in cycle n or earlier. A slot can open again in the cycle after its close.
The core raises ``wb_hold`` when a beat needs more writes than an engine can
take in one cycle. The shell sends nothing from the second cycle after it sees
``wb_hold`` high, so the core must absorb four more cycles of traffic after it
raises it.

Engines
=======

The core gives each opened window to one engine. It takes the engine with the
fewest unfinished windows (ties to the most free pages, then the lowest index)
among those that hold no collecting window whose T0 is within 200 ns of the new
one. Free pages alone would stack windows on one engine, because a window takes
its pages only when its hits arrive, a hold after its T0. If no engine
qualifies, the window shares the engine with the fewest unfinished windows, its
record carries SHARED, and the core stalls the
window bus (``wb_hold``) for the extra writes. Each engine holds a paged hit
buffer of 2,048 hits in 32 pages of 64, written in clk_exp and read in clk_eng,
and up to 8 windows. A window that finds no free page keeps its hits so far,
and its record carries PAGE_FULL.

An engine stores, per hit, the tube ID, the drift time ``t - T0`` (8 bits,
0 to 199), x, y and the stereo code. It marks each hit in one of its two
occupancy maps (256 rows of 64 tube bits, row = sector*32 + layer), keeps a
straw-to-hit index, and runs the finder and the fitters as given in the
arithmetic document. A second hit on a straw already marked in the window is
kept in the buffer but not in the map. Results leave in seed order, at most 16
tracks. More candidates set TRACK_LIMIT.

Record bus
==========

The record bus runs from the core to the shell in clk_eng, as a word stream
with valid and ready. A result message is a header word followed by the
window's track entries in record format (``TRACK_WORDS`` words per track).

========  ====  =============================
Signal    Bits  Meaning
========  ====  =============================
rb_valid  1     word valid
rb_ready  1     shell to core: word accepted
rb_data   32    header or track word
rb_last   1     last word of the message
ab_valid  1     shell to core: abort request
ab_tag    7     tag to abort
ab_ready  1     core to shell: abort accepted
========  ====  =============================

The header word is ``{tag[6:0], status[7:0], track_count[4:0], 12'b0}``.
The status bits are the core's record flags: bit 0 ABORTED (abort
acknowledgment, no tracks), bit 1 PAGE_FULL, bit 2 TRACK_LIMIT, bit 3 SHARED,
bit 4 COLLECT_LIMIT (copied from the close), bits 7:5 zero.

Records and deadline
====================

A record is a sequence of 32-bit words, sent most significant byte first.

====  ==========================================================================
Word  Contents
====  ==========================================================================
0     ``{sequence[15:0], flags[15:0]}``
1     ``{t0[17:0], track_count[4:0], pass_count[4:0], decision, variant, 2'b0}``
2..   track entries, ``TRACK_WORDS`` words each
last  ``{crc16[15:0], 16'b0}``
====  ==========================================================================

``variant`` is 0 for A and 1 for B. The CRC is CRC-16/CCITT-FALSE (polynomial
0x1021, initial value 0xFFFF, no reflection, no final XOR) over every byte of
the words before it. A record without tracks is 12 bytes. A variant A record
with 16 tracks is 268 bytes.

=====  =============================================================================
Flag   Meaning
=====  =============================================================================
0      TIMEOUT: the deadline expired before the result, no tracks
1      OVERFLOW: no window was opened (collecting or live limit)
2      COLLECT_LIMIT: closed by the collect limit
3      PAGE_FULL: hits lost for lack of pages
4      CLOCK_LOSS: the timing clock was lost while the window was live
5      RESYNC: first T0 accepted after any flush (clock return, clk_exp or clk_eng reset),
       or still live at a clk_exp reset
6      TRACK_LIMIT: more than 16 candidates, the rest dropped
7      ENG_RESET: the window was lost to a clk_eng reset
8      T0_LOST: at least one T0 before this one got no record. Marks that arrive
       while clk_exp is in reset are not seen, and RESYNC marks that gap.
9      SHARED: the window shared an engine with an overlapping window
10     STORE_FULL: the merger's record store was full, tracks dropped
15:11  zero
=====  =============================================================================

Track entries are four words in variant A and three in B.

====  =====================================================  ==============================
Word  Variant A                                              Variant B
====  =====================================================  ==============================
0     ``{a[23:0], track_flags[7:0]}``                        same
1     ``{b[23:0], axial_hits[3:0], stereo_hits[3:0]}`` same
2     ``{pt[15:0], k[15:0]}``                                ``{pt[15:0], residual[15:0]}``
3     ``{phi0[15:0], residual[15:0]}``                       (none)
====  =====================================================  ==============================

The formats are those of the arithmetic document: a and b in 2^-8 cm, pt in
MeV/c, k in 2^-16 rad/cm and phi0 in 2^-12 rad, all two's complement except pt.
``axial_hits`` and ``stereo_hits`` saturate at 15. The residual field is zero in this release and is kept for the per-track residual
sum. Track flag bit 0 is FIT_FAIL (determinant too small), bit 1 PHIZ_FAIL
(the phi-z fit failed on a circle that did not, clear when FIT_FAIL is set),
bit 2 PASS (the track counts toward the decision). A FIT_FAIL track carries no
valid field. The phase phi is measured
around the circle centre from the origin, so ``phi0 = -k * z0`` for a track
from the vertex at z0.

The decision counts tracks with ``pt >= pt_threshold`` (MeV/c) and, in variant
A, ``16 * |phi0| <= z_window * |k|`` with ``z_window`` in cm (that is
``|z0| <= z_window``). Tracks with FIT_FAIL never count, and in A neither do
tracks with PHIZ_FAIL. All three thresholds are registers, with reset values
``pt_threshold`` 400 MeV/c, ``z_window`` 20 cm and ``pass_threshold`` 1.
The record's decision bit is set when that count reaches ``pass_threshold``.

Deadline rule
-------------

The output lanes move one record word every 20 ns. A record of ``n`` words
takes ``n + 2`` word times, counting its start and end symbols. The merger
keeps ``queued``, the word times of every entry not yet sent, counting each
unfinished entry as a 3-word timeout record. Records leave back to back, with
no idle symbol required between them. X10 is 16 words deep, so the words
already in it, which ``queued`` no longer counts, never hold more than 16 word
times (29 cycles), and the allowance below covers them. Each entry's deadline is its
arrival in clk_eng plus ``deadline_cycles`` (a register, default 1,638 clk_eng
cycles). That is 20 µs less the assumed 1 µs T0-mark latency, less 0.4 µs for
the X3 crossing and the scheduler, and less 0.4 µs for the X10 crossing, the
16 words it can hold and the framer. The merger keeps the invariant

    now + queued * 20 ns <= deadline of the oldest entry

and, because deadlines rise in T0 order, every queued record then leaves in
time. It expires the oldest entry when the invariant would otherwise break
within the next 8 cycles. A result is accepted only if, with its full size
counted, the slack left is at least that 8-cycle margin (rule D12). The check
is made when the result's last word has been taken, and until then the entry
counts as unfinished, so the time spent receiving a result never delays a
record that was already counted. A rejected result becomes a timeout record and
gets no abort, because the core has already answered. The check is conservative when many complete
records wait behind an unfinished one, and simple: one sum, one comparison.
Time is counted in clk_eng cycles, and one word time is 9/5 of a cycle, rounded
up per record.

Output lanes
============

The framer stripes each record word over the four data lanes, byte 3 on lane 0
through byte 0 on lane 3. Every lane sends K27.7 (start) in the same symbol
time, then the record bytes, then K29.7 (end). Between records every lane sends
K28.5. The forwarded clock is a 1010 pattern at 500 Mb/s, so its edges are
centred on the data eyes of the receiver after its own delay. The framer runs
from PLL S, outside the timing-clock-loss reset.

Rated load and budgets
======================

Rated load is 150 M hits/s with every hit inside a window, at the variant's T0
rate, with Poisson T0s. That is about 150 hits (5 tracks) per A event and 75
per B event. A window also holds the hits of neighbours within 200 ns, a
factor of 1 + rate x 200 ns, so an A window holds about 180 hits and a B window
about 105. The model's rated-load runs (runs/, 2,000 windows each) give the
figures marked "model" below.

========================  ===========================  =====================================  ========
Quantity                  Capacity                     Load                                   Margin
========================  ===========================  =====================================  ========
Lane payload              199.2 M hits/s (16 lanes,    150 M hits/s                           25%
                          idle slot every 256)
Window-bus beats          250 M hits/s (2 a cycle)     150 M hits/s; overlap copies ride      40%
                                                       in the masks
Stamp-to-board delay      (closed in band)             model: median 1.35 µs (A), 1.0 µs
                                                       (B); 99.9th percentile 8.0 and 7.5 µs
Close time after T0       collect limit 10 µs          model: median 2.8 µs (A), 2.3 µs (B);
                                                       99th percentile 8.5 and 7.8 µs
Collecting windows        32 slots                     model peak 11 (A), 21 (B)              34%
Windows in the core       40 (A), 56 (B)               model peak 24 (A), 41 (B)              27%
Tags awaiting records     128                          at most 125 marks in 20 µs             2%
Hit pages                 32 pages of 64 an engine     3 (A) or 2 (B) pages a window,
                                                       up to 8 windows
Engine cycles per window  450 (A), 315 (B)             model estimate: mean 333 (A), 179      26%, 43%
                                                       (B)
Deadline                  1,638 clk_eng cycles         see the deadline rule
Output lanes              200 MB/s (word every 20 ns)  A 100, B 100 MB/s with start and       2x
                                                       end symbols
SDRAM                     about 185 MB/s with          100 MB/s, 142 MB/s with records as     1.3x
                          256-byte bursts              the spy source in A
Ethernet readout          about 118 MB/s UDP payload   50 MB/s                                2.4x
========================  ===========================  =====================================  ========

The output figures count a record's bytes plus two word times for its start
and end symbols: an A record with 5 tracks is 23 words (92 bytes) plus 2, at
1 M records/s, and a B record with 2.5 tracks is 10.5 words plus 2, at
2 M records/s. The engine figures come from the model's estimate of the
engine's cycles, not from the RTL. The logic budget is not met: the first full
synthesis of variant A needs 213% of the device's LUT positions
(runs/2026-12-21-full-A-area.md).

Register bus
============

The register master runs in clk_eth and serves UDP requests. Every other domain
has a bridge. A transfer is ``{write, address[23:0], data[31:0]}``, and the
answer is ``{error, data[31:0]}``. Addresses are byte addresses of 32-bit
registers.

========  =========  =================================
Base      Domain     Block
========  =========  =================================
0x000000  clk_eth    system, soft resets, status
0x010000  clk_exp    timing receiver, T0 scheduler
0x020000  clk_exp    lanes (0x100 each)
0x030000  clk_exp    window builder
0x040000  clk_exp    geometry table (8 bytes an entry)
0x050000  clk_exp    geometry base table
0x080000  clk_eng    engines (0x1000 each)
0x0F0000  clk_eng    drift table
0x100000  clk_eng    merger and decision
0x110000  sclk_out   output framer
0x120000  clk_sdram  spy buffer
0x130000  clk_eth    Ethernet MAC
========  =========  =================================

The geometry tables are written only while ingest is stopped (the window
builder's ``ingest_enable`` is clear). A write while ingest runs is refused with
an error.
