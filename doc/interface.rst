=========================
Ports and registers
=========================

This document says what is seen at the board's ports and registers, enough to
verify the design from. The pins, their banks and I/O standards are in the
pin plan (doc/pin_plan.rst). The hit lanes, the timing link and the output
lanes carry the formats of the specification (doc/specification.rst, sections
Hit lanes, Timing link, Records and deadline, Output lanes). Ethernet carries
the register bus and the spy readout, as below.

Register map
============

Every register is 32 bits wide at a byte address. Bits 23:16 of the address
select a block, and each block lives in one clock domain. A block's registers,
their fields, access and reset values are listed in the Registers section of
the unit document named here, and nowhere else.

==========  ==========  ===========================  ===========================================
Base        Domain      Block                        Registers
==========  ==========  ===========================  ===========================================
0x000000    clk_eth     system                       this document, System block
0x010000    clk_exp     timing receiver (0x000),     doc/units/timing.rst
                        T0 scheduler (0x100)
0x020000    clk_exp     lanes, 0x100 each            doc/units/lanes.rst
0x030000    clk_exp     window builder               doc/units/window_builder.rst
0x040000    clk_exp     geometry table, 8 bytes an   doc/units/window_builder.rst
                        entry
0x050000    clk_exp     geometry base table          doc/units/window_builder.rst
0x080000    clk_eng     engines, 0x1000 each         doc/units/core.rst
0x0F0000    clk_eng     drift table, 256 words       doc/arithmetic.rst, Drift table
0x100000    clk_eng     merger and decision          doc/units/merger.rst
0x110000    sclk_out    output framer                doc/units/output_framer.rst
0x120000    clk_sdram   spy buffer                   doc/units/spy_buffer.rst
0x130000    clk_eth     Ethernet MAC                 this document, MAC block
==========  ==========  ===========================  ===========================================

Where requests meet
===================

Where two requests can meet on one register, table entry or memory word, the
outcome is fixed as follows, or the order is stated to be free.

===================================================  ===================================================
Requests                                             Outcome
===================================================  ===================================================
A register write to a counter and a hardware event   The write wins and the event of that cycle is lost
in the same cycle (system and MAC blocks)            (other blocks say it in their documents).
A geometry-table write and a lookup                  Cannot meet: a table write while ingest runs is
                                                     refused with an error.
A drift-table write and a fit reading the same       The fit reads an undefined value. Write the table
entry                                                only while no window is in the engines.
Two results for one window                           Cannot happen: the core answers every opened window
                                                     exactly once (specification, window life cycle).
                                                     A result after the window's timeout record is
                                                     dropped and counted as late.
An abort and a result for the same tag in one        The result wins if the core sent it first; the
cycle                                                abort is then ignored (rule D3).
An SDRAM read and write at the same address          The order is free. The readout returns either the
                                                     old or the new word.
A repeated sequence number while the first request   It waits and is answered with the stored reply; it
is still executing                                   is not executed again.
A register operation and hardware events in another  No order is defined within the few cycles of the
domain during its crossing                           crossing.
===================================================  ===================================================

UDP register protocol
=====================

The board answers register requests and spy readout requests on one UDP port,
0x4F43 (20291) after reset, at the station IP address 192.168.10.20 and the
station MAC address 02:00:4F:43:00:01. All three can be changed in the MAC
block. The board also answers ARP requests for its IP address and echo
requests (ping). Multi-byte fields are big-endian. Every answer goes to the
Ethernet source address, IP source address and UDP source port of its request.

A request is one UDP datagram. Its first four bytes are the same for both
commands:

======  =====  ================================================================
Offset  Bytes  Field
======  =====  ================================================================
0       2      sequence number
2       1      command: 0x01 register operations, 0x02 spy readout
3       1      reserved, send zero
======  =====  ================================================================

A datagram whose length does not fit its command, or with another command, is
dropped without an answer and counted in ``BAD_REQUESTS``.

Register operations
-------------------

A register request carries 1 to 183 operations after the first four bytes, so
its UDP payload is ``4 + 8n`` bytes and the reply fits a 1,500-byte IP packet.

===========  =====  ===========================================================
Offset       Bytes  Field
===========  =====  ===========================================================
4 + 8k       1      operation: bit 0 set for a write, clear for a read; the
                    other bits are ignored
5 + 8k       3      byte address of the register, bits 23:0
8 + 8k       4      write data, ignored by a read
===========  =====  ===========================================================

The operations are executed one at a time, in order, each to completion, and
the reply is sent when the last one has finished. It has the same length as
the request:

===========  =====  ===========================================================
Offset       Bytes  Field
===========  =====  ===========================================================
0            2      sequence number of the request
2            1      0x01
3            1      0x00
4 + 8k       1      status: 0x00 ok, 0x01 error
5 + 8k       3      address of operation k, as requested
8 + 8k       4      read data, or the write data for a write, or zero for a
                    read with an error
===========  =====  ===========================================================

An operation fails with an error when no block has its address, when the
block refuses it (an unknown offset, a write to a read-only register, a
geometry write while ingest runs), when the block's clock domain is in reset
or its clock is stopped, or when the block has not answered within 1,024
``clk_eth`` cycles (8.2 µs). The operations after a failed one are still
executed. Because the board does not know what a write did when its block
timed out, the host should read the register back after such an error.

The board keeps the last register reply. A register request whose sequence
number equals that of the last executed register request is not executed
again: the stored reply is sent again, whatever the new request contains. The
first register request after a ``clk_eth`` reset is always executed. A host
that retries a request after a lost reply therefore sends the same sequence
number, and a host that sends new operations must change it.

Frames are served one at a time in the order they arrive. The board has two
receive slots, and a register request holds its own slot until its reply has
been composed, so one more frame can wait while it executes. A repeated
request that arrives while the first one is still executing waits there, and
gets the stored reply after the first reply has left. A frame that finds both
slots taken is dropped and counted in ``FRAMES_DROPPED``, and the host's retry
is then answered from the stored reply as well.

Spy readout
-----------

A readout request reads a range of the spy buffer (doc/units/spy_buffer.rst).
Its UDP payload is exactly 12 bytes:

======  =====  ================================================================
Offset  Bytes  Field
======  =====  ================================================================
4       4      start byte address in the spy buffer, a multiple of 4
8       4      length in bytes, a multiple of 4, 4 to 33,554,432
======  =====  ================================================================

The range wraps at the end of the 32 MiB buffer. The board answers with one
frame for every 1,024 bytes of the range, the last one with the rest:

======  ======  ===============================================================
Offset  Bytes   Field
======  ======  ===============================================================
0       2       sequence number of the request
2       1       0x02
3       1       status: 0x00 ok, 0x01 refused, 0x02 time-out
4       4       offset of this frame's first byte from the start of the range
8       n       data, 0 to 1,024 bytes
======  ======  ===============================================================

The data are the buffer's 32-bit words in address order, each most
significant byte first, as records are sent on the output lanes. For example,
a request for 2,600 bytes at 0x1000 is answered by three frames with offsets
0, 1,024 and 2,048 and 1,024, 1,024 and 552 bytes of data, the first one
starting with the word at byte address 0x1000.

A range that is not word-aligned, empty or too long, or that the spy buffer
refuses (its domain in reset), is answered by one frame with status 0x01 and
no data. When the data of the next frame has not arrived within 2^20
``clk_eth`` cycles (8.4 ms) of the request or of the previous frame, the board
sends a frame with status 0x02, no data and the offset of the first missing
byte, and the readout ends. Readout requests are not subject to the repeat
rule: they are always executed, and they leave the stored register reply and
its sequence number alone. A readout frees its slot once it has read the
range, so two frames can wait while it runs.

Register bus
============

Addresses are byte addresses of 32-bit registers, and bits 23:16 select the
block as in the specification (section Register bus). The blocks of this
document ignore bits 1:0. An address whose block does not exist answers an
error. Each block is served
in its own clock domain through a bridge, and the answer is as described
above. Within one block, operations take effect in the order of the request.
No order is defined between an operation and the hardware events of another
domain that happen during the few cycles of its crossing.

Counters
--------

Counters are 32 bits wide and wrap. A write of any value to a counter clears
it. In the system block a clear is carried out within 12 ``clk_eth`` cycles of
the write, and events in those cycles are lost. A read in that time returns
zero. In the spy block the clear takes effect in the cycle of the write, and
an event in that cycle is lost.

System block
============

Block 0x000000, in ``clk_eth``. Offsets not listed answer an error, and so do
writes to read-only registers.

======  ===================  ======  ============  ================================================
Offset  Name                 Access  Reset         Fields
======  ===================  ======  ============  ================================================
0x00    ID                   R       0x0C07E00v    ``0x0C07E000 | variant``, variant 0 for A, 1 for B
0x04    VERSION              R       0x00010000    bits 31:16 major, 15:0 minor
0x08    VARIANT              R       v             bit 0 variant
0x0C    SCRATCH              RW      0             any value
0x10    SOFT_RESET           RW      0             bits 0 to 5: reset of clk_exp, sclk_l, sclk_r,
                                                   clk_eng, sclk_out, clk_sdram, held while set;
                                                   bit 6: reset of clk_eth and clk_eth_rx, self-clearing
0x14    STATUS               R                     bit 0 PLL T locked, bit 1 PLL S locked, bit 2 PLL E
                                                   locked, bit 3 timing clock present; bits 8 to 13 in
                                                   reset: clk_exp, sclk_l, sclk_r, clk_eng, sclk_out,
                                                   clk_sdram
0x40    FRAMES_IN            R, W0   0             frames of 64 bytes or more with a good FCS, to any
                                                   address
0x44    FRAMES_OUT           R, W0   0             frames sent
0x48    FCS_ERRORS           R, W0   0             frames of 64 bytes or more with a bad FCS or a
                                                   receive error
0x4C    FRAMES_DROPPED       R, W0   0             frames shorter than 64 bytes, answerable frames
                                                   that found both slots full or were longer than
                                                   2,048 bytes, and frames cut by a receive reset
0x50    ARP_REPLIES          R, W0   0             ARP replies sent
0x54    ECHO_REPLIES         R, W0   0             echo replies sent
0x58    REQUESTS             R, W0   0             register requests executed, each counted as its
                                                   execution starts, so a read includes its own
                                                   request
0x5C    REPEATS              R, W0   0             register requests answered from the stored reply
0x60    BAD_REQUESTS         R, W0   0             committed UDP datagrams to the port that were
                                                   dropped. A frame that fails the UDP conditions
                                                   of the Ethernet unit is not counted
0x64    READOUT_FRAMES       R, W0   0             readout frames sent with status 0x00
0x68    TX_UNDERRUNS         R, W0   0             frames cut on transmit, zero in normal operation
======  ===================  ======  ============  ================================================

W0: a write of any value clears the counter.

A soft reset bit of bits 0 to 5 holds its domain in reset from the write that
sets it to the write that clears it. Bridges into that domain answer errors
meanwhile. Bit 6 resets the Ethernet unit and the register bus master, but
only 16,384 ``clk_eth`` cycles (131 µs) after the write, so that the reply to
the request that set it leaves first. The reset lasts 16 cycles. The bit reads
as one from the write until the reset has ended, and the register block is
then back at its reset values. A request that arrives during those 131 µs is
served normally, and one that arrives during the reset is lost. A frame cut by
the bit 6 reset is not counted in ``FRAMES_DROPPED``, because the counters
restart with it.

The STATUS bits are synchronized into ``clk_eth`` and are two or three cycles
late.

Ethernet MAC block
==================

Block 0x130000, in ``clk_eth``. Offsets not listed answer an error.

======  ===========  ======  ==========  =============================================
Offset  Name         Access  Reset       Fields
======  ===========  ======  ==========  =============================================
0x00    MAC_HIGH     RW      0x0200      bits 15:0 station MAC address bits 47:32
0x04    MAC_LOW      RW      0x4F430001  station MAC address bits 31:0
0x08    IP_ADDRESS   RW      0xC0A80A14  station IP address (192.168.10.20)
0x0C    UDP_PORT     RW      0x4F43      bits 15:0 UDP port of the register protocol
======  ===========  ======  ==========  =============================================

A new address or port applies to frames whose reception starts after the
write, and to every answer composed after it, including the reply to the
request that wrote it. That reply comes from the new address or port, so a
host must be ready to receive it there. A request arriving for the old
address while the write executes may be dropped.
