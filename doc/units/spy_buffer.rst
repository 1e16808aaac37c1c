==========
Spy buffer
==========

The spy buffer keeps a copy of one data stream in the 32 MiB SDR SDRAM, used
as a circular buffer, and reads any part of it back for the UDP readout. The
stream is either the record stream of the merger (``clk_eng``) or the words of
one selected hit lane (``clk_exp``). Each source has its own input FIFO into
``clk_sdram`` (crossing X12). The buffer is written and read at the same time,
in bursts of up to 256 bytes, and the read data goes to ``clk_eth`` through
the readout FIFO (crossing X13).

The unit is ``rtl/shell/spy_buffer.sv`` with these submodules:

=====================  ==========================================================
Module                 Contents
=====================  ==========================================================
``spy_record_input``   record source in ``clk_eng``: keeps or drops whole records
``spy_lane_input``     lane source in ``clk_exp``: lane select and overruns
``spy_control``        registers, write pointer, readout, burst choice
``sdram_controller``   initialization, refresh, bursts of 32-bit words
=====================  ==========================================================

Sizing
======

A lane delivers at most 12.5 M words/s, exactly 50 MB/s. The record stream
reaches 92 MB/s in variant A at rated load, and the readout is planned at
50 MB/s, so the SDRAM must carry 142 MB/s. It moves 200 MB/s at its peak (16
bits at 100 MHz). A burst of 256 bytes takes about 140 cycles with its ACTIVE,
tRCD, PRECHARGE and tRP, and the choice of the next burst, and refresh takes
about 1% more, which leaves about 180 MB/s. The quick-check run below moved
92 MB/s of records and 94 MB/s of readout at the same time with no record
dropped.

The record FIFO holds 1,024 words (4 KB, two EBRs). Records can arrive at one
word per ``clk_eng`` cycle (360 MB/s) for a while, for example when the
records queued behind a timeout leave together, and the FIFO covers about
5 µs of that above the SDRAM's write rate. The lane FIFO holds 512 words, or
about 40 µs of a lane at line rate. The readout FIFO holds 512 words of 36
bits (one EBR), two readout frames.

Write side
==========

Records
-------

The merger's copy port (``record_valid``, ``record_data``, ``record_last``)
has no ready, and the spy buffer never stalls it. At the first word of each
record the input decides whether the whole record goes into the FIFO: it does
when the source is enabled and the FIFO has room for 69 words, which is the
largest record (67 words, variant A with 16 tracks) plus two for the lag of the
FIFO level. Otherwise the record is dropped and counted in
``DROPPED_RECORDS``. A record is also dropped and counted when a word of it
finds the FIFO not ready, which only happens while the FIFO is flushed by a
reset. The flush then removes the part still in the FIFO. Records are never
cut by a full FIFO. A reset of ``clk_eng`` or ``clk_sdram`` in the middle of a
record can still leave its first part in the SDRAM, because a write burst does
not wait for the end of a record, so the host should restart the buffer
(CONTROL bit 8) after such a reset.

Lanes
-----

``lane_valid[i]`` and ``lane_data[i]`` (``{kind[1:0], data[31:0]}``) carry
every word that lane ``i``'s FIFO gives to the window builder. The input takes
the selected lane's words. It takes the lane number, as a one-hot select of 16
bits, only while its copy of the enable is clear, so the lane never changes
while words are written. A hit word (kind 0) is written as it is. Any other
kind is written as ``{3'b111, 9'b0, kind[1:0], data[17:0]}``, so a time mark
reads as sector 7, which no hit uses. A word that finds the FIFO full is lost
and counted in ``OVERRUNS``.

Bursts
------

The SDRAM holds the buffer as 8 M words of 32 bits. Word ``w`` is at byte
address ``4w``, and a 256-byte block is 64 words. The write pointer is the
word address of the next write. A write burst always ends at or before the end
of the current block, and it is started when:

* the selected FIFO holds enough words to fill the rest of the block,
* it has held a partial block for ``FLUSH_CYCLES`` (1,024 cycles, 10.24 µs),
  or
* the source is disabled and the FIFO is not empty.

After a burst the pointer moves on by its length, and when it passes the end
of the SDRAM it wraps to zero and ``WRAP_COUNT`` counts up. While the pointer
has not wrapped, bytes 0 to ``WRITE_POINTER - 1`` hold the stream in order.
After a wrap the buffer holds the last 32 MiB, oldest at the write pointer.

The FIFO of the source that is not selected is emptied continuously and its
words are thrown away. A change of the source register reaches the bursts only
between two bursts.

A write burst whose data stops coming for 32 cycles, because a reset flushed
its FIFO, is ended early by the controller, and the pointer moves on by the
words actually written. That keeps refresh and the readout going.

Readout
=======

The UDP engine writes ``READOUT_ADDRESS`` and then ``READOUT_LENGTH``, which
gives the readout a 4-bit tag. The readout then reads the range in read bursts, each ending at or
before the end of its block, while the readout FIFO has room for a whole block
(64 words plus 4). The range wraps at the end of the SDRAM. Every word goes
into the readout FIFO as ``{tag, word}``, and the UDP engine drops words whose
tag is not that of its current readout. A new ``READOUT_LENGTH`` replaces a
readout in progress once the read burst in flight has delivered its data. The
write that starts a readout is answered only then, when the burst choice takes
it (after at most one burst and its data, well within the bridge time-out), so
no copy of the length, tag and address is kept.

The UDP engine's own readouts take the tags 8 to 15, and the spy buffer
chooses them. A ``READOUT_LENGTH`` write with bit 31 set starts its readout
with the tag after the one that the last such readout took (15 is followed by
8, and the first after configuration takes 9), whatever bits 30:28 hold. The answer to the write carries that tag in bits
31:28 and the length in bits 25:0, and the UDP engine takes its tag from there.
The count is kept in ``clk_sdram``, has no reset and moves only when a readout
starts, so a refused write, or one that a ``clk_eth`` reset cuts on its way,
leaves it as it is.

A UDP readout therefore never meets old words of its own tag. When a readout
starts, no read burst is in flight, so every word in the readout FIFO belongs
to a readout that started earlier. The UDP engine discards such words while it
waits for its own, and a ``clk_eth`` reset flushes the FIFO. Requests cross
into ``clk_sdram`` one at a time and in order, so the writes of a UDP readout
land only after the ``READOUT_LENGTH`` write of the UDP readout before it has
started that readout or been refused. The words left in
the FIFO when a UDP readout starts thus belong to host readouts (tags 0 to 7)
and to at most the two UDP readouts before it, whose tags are the two before
its own. For example, a readout with tag 9 that a ``clk_eth`` reset cuts goes
on filling the FIFO, seven requests for 40 MiB are then refused, and the next
UDP readout takes tag 10 and discards the words of tag 9.

This holds while every ``READOUT_LENGTH`` write is answered within the bridge
time-out of 1,024 ``clk_eth`` cycles (8.2 µs), as it is at the rated clocks.
A ``clk_sdram`` far below its rated 100 MHz, or one that stops while a write
waits in its crossing, can start a readout after the UDP engine has answered
the request as refused, and the words of that readout can then reach a later
UDP readout with the same tag.

A host can also start a readout by writing the two
registers in a register request. The Ethernet unit clears bit 31 of every
such write to ``READOUT_LENGTH`` (at any of its four byte addresses, because
the block ignores address bits 1:0), so that readout takes a tag of 0 to 7
whatever the host wrote, and a UDP readout discards every word it did not
start.

Who goes first
--------------

One burst runs at a time. When the controller is free, a due write burst goes
before a due read burst, because the write side can lose data and the read
side can wait. A read burst and a write burst never overlap, so a read of a
block returns it either entirely before or entirely after a given write burst
into it. A readout of a range that includes the write pointer therefore
returns old data (from before the last wrap, or never written) for the blocks
that the write side has not reached yet and new data for the others. Which of
two bursts due at the same time goes first is fixed (write first), but the
host cannot see when a burst becomes due, so it must treat the order of a read
and a write of the same block as free.

SDRAM controller
================

The controller assumes a 256 Mbit x16 SDR SDRAM with 4 banks, 8,192 rows and
512 columns, at 100 MHz with CAS latency 2. The mode register sets a burst
length of one and sequential bursts. A burst of ``n`` words is an ACTIVE, then
``2n`` READ or WRITE commands in consecutive cycles, the high half of each
word first, and a PRECHARGE of the bank once tRAS and tWR allow it. A write
burst takes a word from its FIFO with the WRITE of the high half and keeps the
low half in a register for the next cycle, so the two WRITEs of a word are
never split, even when a reset flushes the FIFO between them. It waits in NOP
cycles if the next word is late, and ends after ``STALL_LIMIT`` (32) cycles
without one. Auto precharge is not used.

Address bits of a word address ``w[22:0]``: row ``w[22:10]``, bank ``w[9:8]``,
column ``{w[7:0], half}``. A 256-byte block is within one row.

The timing figures below are assumed from the data sheets of common -7 speed
grade parts. They are parameters of ``sdram_controller`` in cycles.

=======================  ===============  ======  ===============================
Figure                   Assumed value    Cycles  Parameter
=======================  ===============  ======  ===============================
CAS latency at 100 MHz   2 (A)            2       ``CAS_LATENCY``
tRCD                     15 ns (A)        2       ``T_RCD``
tRP                      15 ns (A)        2       ``T_RP``
tRAS, minimum            42 ns (A)        5       ``T_RAS``
tRC                      60 ns (A)        6       met by tRAS plus tRP (7)
tWR                      15 ns (A)        2       ``T_WR``
tRFC                     66 ns (A)        7       ``T_RFC``
tMRD                     2 clocks (A)     2       ``T_MRD``
Refresh                  8,192 in 64 ms   750     ``REFRESH_INTERVAL`` (7.5 µs)
                         (A)
Power-up wait            200 µs (A)       20,000  ``INIT_CYCLES``
Refreshes at power-up    8 (A)            8       ``INIT_REFRESHES``
=======================  ===============  ======  ===============================

(A) marks an assumed figure. The power-up sequence is 200 µs of COMMAND
INHIBIT with CKE high and DQM high, a PRECHARGE of all banks, eight AUTO
REFRESH commands and the LOAD MODE REGISTER. A refresh is requested every
7.5 µs and issued when the burst in progress has ended, so the mean interval is
7.5 µs and no interval is longer than about 9 µs (the refresh interval plus
one burst), which the parts allow because refreshes may be postponed.

Read data
---------

The controller drives its command outputs from registers, and the SDRAM I/O
module registers them once more in the I/O cells and captures the read data on
the falling edge (doc/pin_plan.rst). A READ on the command outputs in cycle
``c`` has its data on ``sd_dq_in`` in cycle ``c + READ_LATENCY``. The default
of 4 is the CAS latency plus one cycle for each I/O register. Write data and
``sd_dq_oe`` leave in the same cycle as their WRITE.

Registers
=========

Block 0x120000, in ``clk_sdram``. Offsets not listed answer an error, and so
do writes to read-only registers.

======  =================  ======  =========  ============================================
Offset  Name               Access  Reset      Fields
======  =================  ======  =========  ============================================
0x00    CONTROL            RW      0          bit 0 enable, bit 1 source (0 records,
                                              1 lane), bits 7:4 lane, bit 8 restart
0x04    STATUS             R                  bit 0 SDRAM initialized, bit 8 readout busy
0x08    WRITE_POINTER      R       0          bits 24:0 byte address of the next write,
                                              bits 31:25 ``WRAP_COUNT`` bits 6:0
0x0C    WRAP_COUNT         R       0          wraps of the write pointer
0x10    DROPPED_RECORDS    R, W0   0          records dropped by the record input
0x14    OVERRUNS           R, W0   0          lane words lost for a full FIFO
0x18    READOUT_ADDRESS    RW      0          byte address where the next readout starts
                                              (bits 1:0 ignored)
0x1C    READOUT_LENGTH     RW      0          write: bits 25:0 length in bytes, bits
                                              31:28 tag, or the next of the tags 8 to
                                              15 when bit 31 is set (bit 31 cleared in
                                              a host's write), starts a readout and
                                              answers its tag and length in the same
                                              fields; read: bits 25:0 bytes not yet
                                              read, bits 31:28 tag in use
0x20    WORDS_WRITTEN      R, W0   0          words written into the SDRAM
======  =================  ======  =========  ============================================

W0: a write of any value clears the counter. A count step in the same cycle is
lost.

The register port answers in the cycle of ``csr_valid``, except for reads of
the four counters and of WRITE_POINTER, which take up to three cycles more,
and a READOUT_LENGTH write that starts a readout (section Readout).
The counters DROPPED_RECORDS, OVERRUNS, WORDS_WRITTEN and WRAP_COUNT are kept
in a small distributed RAM with one adder, and each is visited once every four
cycles. A visit adds the steps that came in since the one before, and a read
is answered at the visit of its counter with the sum written there (the
WRAP_COUNT visit for WRITE_POINTER). A clear takes effect at once: the steps
seen so far are dropped and the next visit writes zero plus the steps after
the clear. The answer data is defined only for a read that is not refused and
for a READOUT_LENGTH write that starts a readout.

CONTROL: source and lane are taken only by a write that finds enable clear or
clears it. A write that keeps enable set leaves them as they are. The restart
bit sets the write pointer and the wrap count to zero once the burst in
progress has ended, and reads as one until then. Enable takes effect at the
next record boundary in ``clk_eng``, or at the next lane word, about three
cycles of that clock later.

READOUT_LENGTH: a write with a length of zero, a length that is not a multiple
of 4, a length above 32 MiB or bits 27:26 set answers an error and starts
nothing. The UDP engine uses these two registers, and a host should use the
readout request of doc/interface.rst rather than write them, because the
words would wait in the readout FIFO until the next UDP readout discards them.

Ports
=====

=====================  ======  ==========  =========================================
Port                   Bits    Clock       Meaning
=====================  ======  ==========  =========================================
record_valid           1       clk_eng     record word from the merger
record_data            32      clk_eng     record word
record_last            1       clk_eng     last word of a record
lane_valid             16      clk_exp     word taken from lane i's FIFO
lane_data              16x34   clk_exp     ``{kind, data}`` of that word
csr_*                          clk_sdram   local register port
sd_cke .. sd_dq_oe             clk_sdram   registered SDRAM command and data outputs
sd_dq_in               16      clk_sdram   read data from the I/O cells
readout_valid          1       clk_eth     readout FIFO word available
readout_data           36      clk_eth     ``{tag[3:0], word[31:0]}``
readout_ready          1       clk_eth     pop
readout_count          10      clk_eth     FIFO level, two cycles late
=====================  ======  ==========  =========================================

Resets: ``rst_eng``, ``rst_exp``, ``rst_sdram`` and ``rst_eth``. A reset of
``clk_sdram`` restarts the buffer empty (write pointer zero) and repeats the
SDRAM power-up sequence. A reset on either side of a FIFO flushes it, and the
source inputs then drop whole records or lane words.

Crossings
=========

=============================  =================  ===============================
What                           Cell               Crossing
=============================  =================  ===============================
record words                   ``async_fifo``     X12, clk_eng to clk_sdram
lane words                     ``async_fifo``     X12, clk_exp to clk_sdram
readout words                  ``async_fifo``     X13, clk_sdram to clk_eth
record enable                  ``sync_bits``      level, clk_sdram to clk_eng
lane enable and lane number    ``sync_bits``      levels, clk_sdram to clk_exp
dropped records, overruns      ``sync_bits``      8-bit gray counts into clk_sdram
=============================  =================  ===============================

The lane number is held whenever the lane enable is set, and the enable
follows it by eight cycles, so the lane input never sees a changing number
with its enable set. The gray counts run free and have no reset, so a reset of
the source domain never looks like a jump. ``spy_control`` adds their steps to
its counter bank (section Registers).

Resources and timing
====================

The unit was synthesized and placed and routed out of context at 133 MHz, the
third of margin over 100 MHz, with ``make ooc UNIT=spy_buffer FREQ=133
OOC_SOURCES="<the unit's files and the common cells it uses>"`` (nextpnr
``--placer static``, seed 1) on the working tree of 2026-12-21, and once more
at 166 MHz for its ``clk_exp`` and ``clk_eth`` parts, which gave the same
placement and figures. ``sdram_controller`` was run alone in the same way. A
LUT position is a LUT4, half a CCU2C or a sixth of a TRELLIS_DPR16X4, as the
fit check counts them.

====================  =====  =====  ===  =========  =====  ===  =========================================
Unit                  LUT4   CCU2C  DPR  LUT pos.   FF     EBR  fmax
====================  =====  =====  ===  =========  =====  ===  =========================================
spy_buffer            1,383  203    8    1,837      1,081  4    clk_sdram 151.2 MHz, clk_exp 219.8 MHz,
                                                                clk_eng 213.0 MHz, clk_eth 216.8 MHz
sdram_controller      172    31     0    234        181    0    199.1 MHz
====================  =====  =====  ===  =========  =====  ===  =========================================

Against the first version the unit went from 1,978 to 1,837 LUT positions and
from 1,266 to 1,081 flip-flops. The counter bank replaced four 32-bit counters
and their adders, the lane select became an AND-OR of a one-hot select, the
register answers and the burst address are no longer registered, and the
pending readout start is no longer copied. The worst ``clk_sdram`` path
(6.61 ns) runs from a counter's zero flag through the counter adder to the
write data of the counter RAM. The three FIFOs (``async_fifo``) take about
440 LUT positions and the 16-to-1 lane select of 34 bits about 410. The
estimate for the spy buffer is 1,800 LUTs and 6 RAMs. Every crossing path is
between 1.02 ns and 1.24 ns, well below the faster period of each pair.

The same run on later RTL (``make ooc UNIT=spy_buffer FREQ=133 SEED=<n>``,
seeds 1 and 2) gave these figures:

=======  ==========  ==========  =========  =====
Commit   clk_sdram   clk_sdram   LUT pos.   FF
         seed 1      seed 2
=======  ==========  ==========  =========  =====
3bbd886  155.7 MHz   155.7 MHz   1,981      1,151
a753155  145.4 MHz   164.3 MHz   1,993      1,154
=======  ==========  ==========  =========  =====

At a753155 the worst ``clk_sdram`` path on both seeds is still the counter
bank's adder into the counter RAM (6.88 ns on seed 1), and the tag count
adds 12 LUT positions.
