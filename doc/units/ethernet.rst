=====================================
Ethernet MAC and register bus master
=====================================

The Ethernet unit answers ARP requests, echo requests (ping) and the UDP
register protocol of doc/interface.rst on a 1 Gb/s full-duplex link.
It receives in ``clk_eth_rx`` from the RGMII receive cells, does everything
else in ``clk_eth`` and transmits to the RGMII transmit cells. Register
operations go through the register bus master to the bridges of the other
clock domains, and spy readouts take their data from the spy buffer's readout
FIFO (doc/units/spy_buffer.rst).

The unit is ``rtl/shell/eth_mac.sv`` with these submodules:

===================  ==============================================================
Module               Contents
===================  ==============================================================
``eth_rx``           preamble strip, receive FIFO (X14), FCS check, header checks,
                     receive slots
``eth_crc32``        one byte of the Ethernet CRC-32
``eth_protocol``     answer engine: ARP, echo, register requests, spy readout
``eth_compose``      answer frames, IP header checksum, byte queue to the MAC
``eth_tx``           preamble, padding, FCS, interframe gap
``eth_registers``    MAC block: station MAC and IP address, UDP port
===================  ==============================================================

The register bus is made of these modules, placed next to ``eth_mac`` and in
the other domains by the top level:

===================  ==============================================================
Module               Contents
===================  ==============================================================
``csr_master``       one operation at a time onto the bus, error for an unclaimed
                     address
``csr_port``         bus port for a block in ``clk_eth``
``csr_bridge``       bus port for the blocks of another domain, crossing X11
``csr_split``        fans a bridge's local port out to the units of its domain
``csr_system``       system block at 0x000000
``csr_counters``     counter bank of the system block
===================  ==============================================================

Receive
=======

The GMII-like receive interface comes from the RGMII cells in ``clk_eth_rx``.
While ``gmii_rx_dv`` is high, bytes up to the first 0xD5 are taken as
preamble and SFD, and every byte after it belongs to the frame, FCS included.
Each byte crosses to ``clk_eth`` through a 16-entry ``async_fifo`` with a start
and an end mark. The end mark carries an error flag, set when ``gmii_rx_er``
was high during the frame. Both clocks run at 125 MHz, and the reader takes a
byte every cycle, so the FIFO never holds more than a few bytes.

In ``clk_eth`` each frame is written into one of two receive slots of 2,048
bytes (one receive buffer of two EBRs), and its headers are checked on the fly.
The end of a frame is decided three cycles after its last byte. A frame is
committed to its slot, and later answered, when all of these hold:

* it is 64 to 2,048 bytes long, FCS included, its FCS is good and it had no
  receive error,
* a slot was free when it started, and
* it is one of the three kinds below.

======  ========================================================================
Kind    Conditions
======  ========================================================================
ARP     EtherType 0x0806, hardware type 1, protocol 0x0800, sizes 6 and 4,
        operation 1 (request), target protocol address equal to the station IP
        address, destination MAC equal to the station MAC or broadcast
Echo    EtherType 0x0800, destination MAC equal to the station MAC, IPv4 with a
        20-byte header (first byte 0x45), header checksum good, MF clear and
        fragment offset zero, destination IP equal to the station IP, protocol
        1, ICMP type 8 and code 0, total length at least 28 and at most the
        frame length less 18
UDP     the same IPv4 conditions with protocol 17, destination port equal to the
        station port, UDP length at least 8 and at most the IP total length
        less 20
======  ========================================================================

The byte position and the FCS start over when the FIFO shows the start mark of
the next frame. A frame cut by a receive reset never gets its end mark, and
this way it does not spoil the frame after it. The cut frame is counted in
``FRAMES_DROPPED`` when that next frame starts.

IP options, fragments, multicast and every other protocol are not answered.
The UDP checksum is not checked, because the FCS already covers the frame. Of
the IP and UDP lengths only 12 bits and a flag for anything above 4,095 are
kept, because no longer length can fit a frame.

Slots are taken and released in order, so frames are answered in the order
they arrived. A frame that finds both slots taken is dropped and counted. The
frame being answered keeps its slot: an ARP or register request until its
reply has been handed to the composer, an echo request until its reply has
been sent (the reply data is read from the slot), and a readout request only
until its range has been read.

Answers
=======

The answer engine takes one committed frame at a time. It first reads the
fields it needs (bytes 6 to 44) from the slot, then acts on the kind:

* ARP: an ARP reply goes to the requester's Ethernet source address, with the
  station MAC and IP as sender and the requester's MAC and IP as target. The
  frame is padded to 60 bytes.
* Echo: an echo reply with type 0 and the request's code, identifier, sequence
  number and data. Its ICMP checksum is the request's, updated for the type
  change. The IP header is new (below).
* UDP: a register request or a spy readout, as in doc/interface.rst. A
  malformed request is dropped and counted in ``BAD_REQUESTS``.

Every answer goes to the Ethernet source address of its request. The unit
keeps no ARP cache. IP headers are sent with a 20-byte header, DF set, TTL 64
and an identification that counts up by one per IP frame sent since the last
``clk_eth`` reset. The first IP frame after a ``clk_eth`` reset has
identification 0. A UDP answer is sent from the station port to the request's
source port, with the UDP checksum zero. The source addresses and port are the
register values at the time the answer is composed, so a write that changes
them also changes the source of its own reply.

The answer engine keeps every field of a job in its own registers until the
composer is idle again, and the composer reads them from there. It builds a
frame in three pipeline stages and writes it into a 16-byte queue. The header
bytes come from a table in a block RAM, one 32-bit entry for each kind of
answer and byte position: a constant byte and one select bit for each field
byte (station MAC byte 0 to 5, IP length, identification and so on). The byte
sent is the OR of the constant and the selected field bytes. The peer MAC
address, IP address and port are sent from their top byte and rotated by a
byte each time, so they are back in place after every use (an ARP reply uses
the peer MAC address twice). Before an IP answer is sent, its IP header bytes
16 to 19 and 26 to 33 run once through the same pipeline, and their one's
complement sum, started with the constant words of the header, gives the header
checksum. That pass takes 12 cycles, and the frame follows right behind it, so
answers can still leave at the minimum interframe gap. The MAC starts a frame
when the queue holds its first byte, and
the preamble gives the queue time to fill, so the MAC takes a byte every cycle
to the end of the frame. Should a byte be missing (underrun), the MAC ends the
frame with ``gmii_tx_er``, drops the rest of it and counts it in
``TX_UNDERRUNS``. This is a design fault and should never be seen.

Transmit
========

The MAC sends seven 0x55 bytes and 0xD5, the frame, zero padding up to 60
bytes, the FCS (least significant byte first) and then keeps
``gmii_tx_en`` low for at least 13 cycles, which covers the 12-byte interframe
gap. Every output is registered.

Register bus
============

The master takes an operation (write flag, 24-bit address, data) from the
answer engine and puts it on the bus for one cycle (``bus_start``). Every port
compares address bits 23:16 with its block numbers at once (``bus_claim``). If
no port claims the address, the master answers an error two cycles after the
start. Otherwise it waits for the claiming port's ``bus_done``. Operations
never overlap.

A ``csr_port`` serves a block in ``clk_eth`` directly. A ``csr_bridge`` serves
the blocks ``BLOCK_FIRST`` to ``BLOCK_LAST`` of another domain. A claimed
request is answered with an error in the next cycle when:

* the domain is in reset (its reset, synchronized into ``clk_eth``),
* its clock has stopped (a toggle from a free-running counter in the domain has
  not changed for 16 ``clk_eth`` cycles, 128 ns), or
* the bridge still has a word in flight, because an earlier request timed out
  and the block has not answered it yet.

Otherwise the request crosses in a ``handshake_word``, the bridge drives the
block's local port, and the answer crosses back in a second one. The request
stays in the crossing's destination register until its answer has left, and
the block reads it from there. The bridge answers an error when no answer has
come after 1,024 ``clk_eth`` cycles (8.2 µs), or at once when the domain enters
reset or its clock stops while it waits. Each request carries a tag bit, so an
answer that arrives after its time-out is recognized and dropped. A word stays
in flight from its request until the answer with its tag has come back or the
domain has entered reset, also past a time-out, and no request is sent while
one is in flight. A ``clk_eth`` reset clears this record, so a request right
after such a reset can still wait behind a slow one that the reset cut. A
``csr_port`` has the same time-out.

Local register port
-------------------

Every unit's local port is in the unit's own clock.

=============  ====  =====================================================
Signal         Bits  Meaning
=============  ====  =====================================================
csr_valid      1     request, high for exactly one cycle
csr_write      1     write when set, read when clear
csr_addr       16    byte offset in the block, held until csr_ready
csr_wdata      32    write data, held until csr_ready
csr_ready      1     unit's answer, exactly one cycle, in the cycle of
                     csr_valid or any later one
csr_rdata      32    read data, valid with csr_ready
csr_error      1     error, valid with csr_ready
=============  ====  =====================================================

A bridge also gives ``csr_block`` (address bits 23:16), and ``csr_split``
uses it to route the request to the unit whose block number matches. An
unknown block is answered with an error by the split.

The MAC block (``eth_registers``) answers in the cycle of ``csr_valid``, from
the held address, and its read data is defined only for a read that is not
refused.

Hookup
------

The specification's block table gives one bridge per domain:

==========  =========  ===========  ================================================
Domain      Blocks     Module       Units behind it
==========  =========  ===========  ================================================
clk_eth     0x00       csr_port     ``csr_system``
clk_eth     0x13       csr_port     ``eth_mac`` (``eth_registers``)
clk_exp     0x01-0x05  csr_bridge   ``csr_split`` to the timing receiver and T0
                                    scheduler, lanes, window builder and both
                                    geometry tables
clk_eng     0x08-0x10  csr_bridge   ``csr_split`` to the engines, drift table and
                                    merger (0x09 to 0x0E answer errors)
sclk_out    0x11       csr_bridge   output framer
clk_sdram   0x12       csr_bridge   ``spy_buffer``
==========  =========  ===========  ================================================

``csr_master`` then has six ports. The answer engine writes the spy buffer's
``READOUT_ADDRESS`` and ``READOUT_LENGTH`` through the master, at the
addresses given by the ``eth_mac`` parameters ``SPY_READOUT_ADDRESS`` and
``SPY_READOUT_LENGTH``. Its ``READOUT_LENGTH`` write has bit 31 set, so the
spy buffer chooses the tag, and the engine takes the tag from the answer to
that write. It clears bit 31 of a host's write to ``READOUT_LENGTH``, so that
a readout a host starts with register writes never shares a tag with one of
its own (the spy buffer document, section Readout).

Ports
=====

``eth_mac``:

====================  =====  ===========  =============================================
Port                  Bits   Clock        Meaning
====================  =====  ===========  =============================================
gmii_rx_data          8      clk_eth_rx   receive byte
gmii_rx_dv            1      clk_eth_rx   receive data valid
gmii_rx_er            1      clk_eth_rx   receive error
gmii_tx_data          8      clk_eth      transmit byte
gmii_tx_en            1      clk_eth      transmit enable
gmii_tx_er            1      clk_eth      transmit error (underrun only)
csr_*                        clk_eth      local port of the MAC block
request_*, answer_*          clk_eth      operations to and from ``csr_master``
readout_valid         1      clk_eth      readout FIFO word available
readout_data          36     clk_eth      ``{tag[3:0], word[31:0]}``
readout_ready         1      clk_eth      readout FIFO pop
readout_count         10     clk_eth      readout FIFO level
event_*               1      clk_eth      one-cycle pulses for the counters of
                                          ``csr_system``
====================  =====  ===========  =============================================

The resets are ``rst_eth_rx`` and ``rst_eth``. A ``clk_eth`` reset drops the
frames in the slots and the stored reply, and the sequence number of the next
register request is always executed.

=========================  =====================================================
Parameter                  Default
=========================  =====================================================
``DEFAULT_MAC``            02:00:4F:43:00:01 (locally administered, unicast)
``DEFAULT_IP``             192.168.10.20
``DEFAULT_PORT``           0x4F43 (20291)
``SLOTS_LOG2``             1 (two receive slots)
``READOUT_WORDS_LOG2``     9 (depth of the spy readout FIFO)
=========================  =====================================================

Resources and timing
====================

Each unit was synthesized and placed and routed out of context at 166 MHz, the
third of margin over 125 MHz, with ``make ooc UNIT=<unit> FREQ=166
OOC_SOURCES="<the unit's files and the common cells it uses>"`` (nextpnr
``--placer static``, seed 1) on the working tree of 2026-12-21. The fit check
counts a LUT4 as one LUT position, a CCU2C as two and a TRELLIS_DPR16X4 as
six. ``csr_split`` is combinational apart from one flop and has no
figure of its own.

===========  =====  =====  ===  =========  =====  ===  ==========================  ======================
Unit         LUT4   CCU2C  DPR  LUT pos.   FF     EBR  fmax                        Worst path
===========  =====  =====  ===  =========  =====  ===  ==========================  ======================
eth_mac      1,521  216    6    1,989      1,210  4    clk_eth 175.2 MHz,          slot byte position to
                                                       clk_eth_rx 238.9 MHz        state, 5.71 ns
csr_system   200    24     8    296        174    0    209.3 MHz                   counter read, 4.78 ns
csr_bridge   45     5      0    55         297    0    clk_eth 291.0 MHz,          request pop, 2.69 ns
                                                       block clock 371.9 MHz
csr_port     16     5      0    26         95     0    362.7 MHz                   time-out counter
csr_master   11     0      0    11         96     0    359.3 MHz                   answer data
===========  =====  =====  ===  =========  =====  ===  ==========================  ======================

The ``eth_mac`` row is from the RTL of commit a753155 (``make ooc
UNIT=eth_mac FREQ=166 SEED=1``). Seeds 2 and 3 gave 185.9 and 175.9 MHz for
clk_eth and 211.1 and 218.3 MHz for clk_eth_rx. The answer engine sets the
readout job fields only in states of their own and never in ``Idle``, because
the composer reads them only for a readout. When they were also set in
``Idle``, the worst clk_eth path ran from the state to the synchronous reset
of ``job_status`` through the frame and composer handshakes, and one seed
reached 164.6 MHz.

Against the first version, ``eth_mac`` and ``csr_system`` together went from
2,826 to 2,278 LUT positions and from 2,050 to 1,383 flip-flops, for one more
EBR (the header table). The savings came from the composer (job fields no
longer copied, the header built from a table instead of a 57-word multiplexer,
the checksum taken by the header pipeline), from the answer engine (register
bus and reply RAM outputs driven from the operation register), from narrower
receive lengths and checks, from the answers of the MAC block and the counter
bank, and from the bridge reading its request from the crossing.

With the hookup above (two ports, four bridges, two splits) the Ethernet unit
and the register bus come to about 2,560 LUT positions, 2,860 flip-flops and 4
EBRs, against an estimate of 3,000 LUTs and 8 RAMs for the Ethernet MAC,
register bus and readout. The readout FIFO is counted with the spy buffer. The
X14 crossing paths are 0.91 ns (clk_eth to clk_eth_rx) and 0.93 ns (clk_eth_rx
to clk_eth).

What a testbench sees
=====================

* Answers leave in the order of their requests. No answer is sent for a frame
  that is not committed.
* A request frame is answered after the frames before it. A register request
  takes about 40 cycles to read its fields, about 10 cycles to read each
  operation, the bus time of each operation (two cycles for an unclaimed
  address, a few cycles of each clock for a bridge, up to 1,024 cycles for a
  time-out) and then the reply frame. The first byte of an IP answer reaches
  the transmit queue about 16 cycles after its job reaches the composer, 12
  of them for the checksum pass.
* Counters are in the system block (doc/interface.rst).
* ``gmii_tx_er`` is never high in normal operation.
