==============================================
Ethernet unit and register bus testbench
==============================================

The testbench ``tb/unit/ethernet/tb_ethernet.sv`` runs ``eth_mac`` with the
whole register bus as the top level wires it: ``csr_master`` with six ports,
``csr_port`` for the system block (``csr_system`` with its ``csr_counters``)
and the MAC block, and three ``csr_bridge`` into domains of the bench's own.
The bench drives GMII receive bytes in clk_eth_rx, which runs 250 ppm fast
against clk_eth, and rebuilds every transmitted frame in clk_eth.

The register blocks behind the bus are ours, ``tb_register_block`` in
``tb/unit/ethernet/tb_ethernet_blocks.sv``:

========  ==============  =========  ==========================================
Domain    Clock           Blocks     Behind the bridge or port
========  ==============  =========  ==========================================
exp       125 MHz, other  0x01-0x05  ``csr_split`` to blocks 0x01 and 0x03
          phase
eng       90 MHz, can     0x08-0x10  ``csr_split`` to blocks 0x08 and 0x10
          stop
sdram     100 MHz         0x12       a model of the spy buffer's readout
                                     registers and readout FIFO
clk_eth   125 MHz         0x20       one block behind a third ``csr_port``
========  ==============  =========  ==========================================

Each block has SCRATCH (reset ``0x5C000000`` plus its block number), TOTAL
(a write adds its data, so a repeated write shows), DELAY and SLOW (SLOW
answers DELAY cycles late, for the time-outs), FAULT (always an error) and
SERVED (requests taken). It logs every request with its time and checks the
local port's protocol. The spy model takes READOUT_ADDRESS and
READOUT_LENGTH with the spy buffer's length checks and then queues the
range's words, each a hash of its byte address, at one word every ``pace``
clk_eth cycles. It chooses the tag as the spy buffer does. A write with bit
31 set takes the next of the tags 8 to 15, from a count of its own that no
reset clears and that moves only when a readout starts. The first such
readout takes tag 9, as in ``spy_control``. A write without bit 31 keeps its
bits 31:28. The answer to an accepted READOUT_LENGTH write carries the tag in
bits 31:28 and the length in bits 25:0. The model can put words of a stale
tag (never the new readout's) in front and stop after a given number of
words. The bench thus checks ``eth_protocol`` against the model's tag choice,
and ``spy_control`` itself is left to the spy buffer testbench.

The resets of the four domains and of clk_eth and clk_eth_rx each come from
a two-flop synchronizer fed by the bench or by the system block's soft reset
outputs, so SOFT_RESET acts as it does on the board. The bench's steps and
cases are methods of a class declared in the module, so that Verilator
keeps them out of line.

Checks
======

These checks run on every frame and every cycle:

* Every transmitted frame starts with seven 0x55 and 0xD5, is at least 64
  bytes with its FCS, has a correct FCS, and follows the one before after at
  least 13 cycles of ``gmii_tx_en`` low. ``gmii_tx_er`` is never high.
* Every answer goes to the requester's MAC address from the station's.
  Every IP answer has a 20-byte header with DF, TTL 64, a correct checksum,
  the station's and the requester's addresses, an identification one above
  the last (after the first since a clk_eth reset) and zero padding. UDP
  answers come from the station port to the request's port with checksum
  zero.
* On the bus, one operation at a time, at most one port claims an address,
  and every local port sees exactly one ``csr_valid`` per request with
  address and data held until its answer.
* At the end of a case no answer is left that the case did not expect.

Register replies are compared field by field with the operations sent:
status, address, and read or write data. Counters are read in one request
and compared with the bench's own count of the frames it sent. REQUESTS may
include the request that reads it or not, so n and n + 1 both pass there.

Running
=======

``tb/unit/ethernet/run.sh`` builds the bench in Verilator 5.046 with line
coverage, runs each case in its own process and ends with ``N passed, N
failed``. ``RTL_DIR``, ``BUILD_DIR``, ``JOBS`` and ``CASES`` work as in the
other unit benches. At commit 1531959 the build and a full run took 23 s
together on two cores. ``readout_timeout`` waits twice for 2^20 cycles, so
it starts first. ``tb/unit/lane_rx/mutate.py tb/unit/ethernet`` plants the faults of
``tb/unit/ethernet/mutants.txt``.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 14 40 38 8

   * - Case
     - Stimulus
     - Checked
     - Result
   * - arp
     - ARP requests broadcast, unicast and from a second host; for another
       address, an ARP reply, to another MAC, hardware type 6, protocol
       0x86DD, protocol size 16, operation 3
     - the three replies field by field and 60 bytes long, no answer to the
       other seven, counters
     - pass
   * - echo
     - echo requests with 0, 18, 100, 1,400, 1,472 and 2,002 data bytes and
       a short padded one; bad IP checksum, MF, fragment offset, IP options,
       type 0, code 1, another IP, broadcast MAC, IP length beyond the frame
     - type 0, identifier, number and data echoed, ICMP checksum, only the
       IP length's data, no answer to the nine bad ones, counters
     - pass
   * - registers
     - 24 operations across exp, eng, system, MAC and clk_eth blocks, with
       an unclaimed block, blocks 0x02 and 0x09 that no splitter knows, a
       FAULT register, an unknown offset and a write to ID; flag bits 7:1
       set; 183 operations; 184 operations, none, 4 + 8n + 3 bytes, command
       3, a 13-byte readout, another port and a 3-byte datagram
     - every reply field, operations on the bus in request order and on the
       blocks in request order across two domains, unclaimed address
       answered two cycles after ``bus_start``, splitter errors within 100
       cycles, malformed requests dropped and counted (6), nothing reaches
       a block
     - pass
   * - system
     - every system register, ``variant`` 0 and 1, each STATUS input and
       domain reset alone, six unlisted offsets, writes to the four
       read-only registers, address bits 1:0 set
     - reset values, SCRATCH, STATUS bit by bit, errors and no change
     - pass
   * - mac_block
     - MAC block reset values and unlisted offsets; new IP address, UDP port
       and both halves of the MAC address, each written by a request; a
       clk_eth reset
     - the reply to each write comes from the new address or port, old
       addresses and port get no answer, ARP replies carry the new MAC,
       defaults after the reset
     - pass
   * - repeat
     - a request adding 5 to TOTAL, its repeat, the same number with a write
       of 100, a readout with the stored number, the number again, a clk_eth
       reset and the last number once more
     - repeats get the stored reply byte for byte and reach no block, the
       readout leaves the stored reply alone, REPEATS 3, the number is
       executed after the reset
     - pass
   * - repeat_busy
     - a request with a slow write and a write to TOTAL, its repeat right
       behind it; a request with three slow writes followed by an ARP and an
       echo request, then the host's retry
     - the waiting repeat gets the stored reply after the first reply and
       TOTAL is added once, the ARP request waits and is answered, the echo
       request is dropped and counted, the retry gets the stored reply
     - pass
   * - fcs
     - bad FCS, ``gmii_rx_er``, a 63-byte frame, a runt with a bad FCS, a
       64-byte frame, preambles of 2 and 12 bytes, frames of 2,048 and 2,049
       bytes, 2,049 bytes to another address
     - FCS_ERRORS 2, FRAMES_DROPPED 3, FRAMES_IN counts the long frame to
       another address, answers only to the good ones
     - pass
   * - bridge_reset
     - eng domain held in reset; twelve requests of 40 writes with the reset
       released at a different point of each; a slow read whose domain
       enters reset after 100 cycles
     - errors within 2 cycles of ``bus_start`` and no request reaches a
       block in reset, each write refused or done once and in order with
       every refusal before the first success, the waiting read answered
       within 12 cycles of the reset
     - pass
   * - bridge_clock
     - clk_eng stopped; a slow read whose clock stops after 100 cycles; the
       clock restarted
     - errors within 2 cycles, the waiting read answered within 24 cycles
       of the stop, registers intact after the clock returns
     - pass
   * - timeout
     - a slow write of 1,500 clk_eng cycles followed by a write to the same
       bridge and a read in another domain; the same on the clk_eth port
     - error after 1,024 to 1,032 cycles, the write behind it refused at
       once and never done, the late answer dropped and the next read
       correct, the timed-out write done
     - pass
   * - soft_reset
     - SOFT_RESET bits 0 to 5 one at a time with operations into each
       domain; bit 6, with requests in the 131 µs before the reset and an
       ARP request spanning it
     - each bit drives its reset alone, STATUS, errors from the bridges into
       held domains, blocks back at reset values; bit 6 reads one until the
       reset, the reset starts 16,384 to 16,392 cycles after the write and
       lasts 16 to 20, the ARP request is lost, registers at reset values,
       the last number is executed again
     - pass
   * - rx_reset
     - a receive reset that cuts an echo request, an ARP request 4 cycles
       after it; seven more receive resets without traffic, each followed
       by an ARP request whose first preamble byte is 0, 1, 2, 3, 5, 8 or
       16 cycles after the reset (measured by the driver)
     - every ARP request answered, the cut frame counted in FRAMES_DROPPED
       and nothing in FCS_ERRORS
     - pass
   * - eth_reset
     - clk_eth reset for 6 cycles while a slow write waits on the eng
       bridge, then an ARP request and the same request number
     - no answer to the cut request, the eng block sees a clean handshake,
       the ARP request answered, the number executed, the slow write done
     - pass
   * - readout
     - readouts of 2,600, 4, 1,024 bytes, 512 bytes across the end of the
       buffer, 4,096 bytes behind 7 stale words; refused for an unaligned
       start, 0, 6 and 32 MiB + 4 bytes and with the spy domain in reset; a
       16 KB readout at 50 MB/s with an ARP and an echo request behind it
     - the spy registers written (READOUT_LENGTH with bit 31 set), frames
       of 1,024 bytes and the rest, offsets, data, refusals with status 1
       and no data, frames at 50 MB/s, both waiting requests answered after
       the readout, counters
     - pass
   * - readout_timeout
     - a readout whose data stops after 300 words, one with no data, then a
       normal one
     - a time-out frame with status 2 about 2^20 cycles after the last
       frame and offset 1,024, no frame after it, a time-out frame at offset
       0, the next readout correct
     - pass
   * - readout_tags
     - for each tag 0 to 15, a clk_eth reset, then a register request that
       writes READOUT_ADDRESS and READOUT_LENGTH of 80 bytes with that tag,
       then, with its 20 words waiting in the readout FIFO, a readout request
       of 908 bytes at another address; then the same 16 pairs without the
       resets
     - both writes answered ok, the spy side given the length and the tag's
       bits 2:0, the readout frame with status 0 and exactly its own range's
       words
     - pass
   * - readout_cut
     - ten rounds of a SOFT_RESET bit 6 write with a readout request of
       262,144 bytes behind it, whose range the spy side holds after eight
       frames so that no frame is on the wire at the reset, then, 30 µs
       after the reset and with 512 words of the cut range waiting in the
       readout FIFO, a readout of 4,096 bytes at another address. Rounds 2
       to 10 begin with a SOFT_RESET bit 6 write alone, so every cut readout
       is the first after a reset
     - the eight frames before the reset, the four frames of the second
       readout with status 0, offsets 0 to 3,072 and exactly their own
       range's words, tags 8 to 15 in turn across the 20 readouts
     - pass
   * - readout_refusals
     - four rounds of the cut readout of ``readout_cut``, each followed by
       6, 7, 8 or 15 readout requests at aligned addresses for 33,554,436
       to 67,108,860 bytes, which the Ethernet unit passes on and the spy
       side refuses, then a readout of 4,096 bytes at another address
     - one frame with status 1 and no data for each refused request and
       nothing after the last, the cut range still waiting in the readout
       FIFO, the four frames of the last readout with status 0 and exactly
       their own range's words
     - pass
   * - full_rate
     - 150 frames back to back at line rate (ARP, echo and register
       requests in turn) with 15 frames to another MAC among them
     - answers in request order, answered plus FRAMES_DROPPED equals the
       answerable frames sent (97 and 53 seen), no underrun
     - pass
   * - counters
     - two ARP and an echo request, a bad FCS, a runt, a bad command, a
       request and its repeat, a readout of two frames; then a clear and a
       read of every counter in one request; then sixteen requests that
       clear FRAMES_IN with an ARP request behind each at a later point
     - every counter and every event output, reads in the clear's time
       return zero, counts after the clear; an event before the clear's
       write is cleared and one more than 12 cycles after it counts
     - pass

Coverage
========

Line coverage of the unit from one run of every case, by Verilator's
``--coverage-line`` (``tb/unit/ethernet/run.sh`` on commit a753155):

=======================  ===========
File                     Lines hit
=======================  ===========
csr_bridge.sv            65 of 66
csr_counters.sv          29 of 29
csr_master.sv            36 of 36
csr_port.sv              31 of 31
csr_split.sv             28 of 28
csr_system.sv            46 of 47
eth_compose.sv           210 of 211
eth_crc32.sv             4 of 4
eth_mac.sv               1 of 1
eth_protocol.sv          252 of 253
eth_registers.sv         18 of 18
eth_rx.sv                173 of 179
eth_tx.sv                55 of 64
total                    948 of 967 (98.0%)
=======================  ===========

The lines not hit are the ``default`` arms of four state machines, the five lines of
``arp_expected`` in ``eth_rx.sv``, which Verilator counts as never hit
although every ARP check passes through them, the transmit underrun path (8
lines), which the unit document calls a design fault that should never be
seen, a receive byte refused by the X14 FIFO, and the zeroing of a counter
read in ``csr_system.sv``. No case reads a counter while its clear is still
pending, so that path is not covered.

Misses
======

None on the current RTL. These faults were fixed in the RTL, each shown by a
failing case:

1. An unclaimed address was answered one cycle after ``bus_start``.
   ``csr_master`` now waits a cycle in a state of its own and answers two
   cycles after the start, as the unit document gives.
2. A request behind a timed-out one was not refused and was carried out
   later. ``csr_bridge`` now keeps a word in flight until the answer with its
   tag has come back or the domain has entered reset, and refuses every
   request meanwhile.
3. The frame after one cut by a receive reset was lost. ``eth_rx`` now starts
   the byte position and the FCS over when the FIFO shows a start mark, not
   only after an end mark.
4. The first UDP readout after a clk_eth reset took tag 8 again, the tag of
   the readout that the reset cut, whose words the spy buffer went on
   delivering. ``readout_cut`` failed with the second readout's frames
   starting at offset 8,192 of the cut range. The readout count in
   ``eth_protocol`` was given no reset, and has since moved into the spy
   buffer (item 5).
5. ``eth_protocol`` still counted the tags itself and moved the count at
   every READOUT_LENGTH write it sent, including those the spy buffer
   refused. After a cut readout, seven refused requests brought the count
   back to the cut readout's tag. ``readout_refusals`` was written for this
   fault. Added alone to the bench of commit 3bbd886, it failed 12 of its
   3,044 checks there, all in the rounds with 7 and 15 refusals. The first
   was ``7 refusals, readout at 0x00041000, frame at 0: word at range offset
   0 is 0x088d88a2, expected 0xcfc51630``, a word at offset 8,192 of the cut
   range. The spy
   buffer now chooses the tag, and ``eth_protocol`` takes it from the answer
   to its READOUT_LENGTH write.

Documents
=========

These points were too vague to test as written:

* Whether REQUESTS counts the request that reads it. Both are accepted.
* The readout time-out runs 2^20 cycles "of the previous frame". The RTL
  counts from about the start of that frame (the time-out frame came
  1,047,565 cycles after the end of the one before), and the bench accepts
  any point from its start to its end.
* The offset of "the first missing byte" in a time-out frame could be the
  first byte not sent (1,024) or the first byte the spy buffer did not
  deliver (1,200). The RTL sends 1,024, and both are accepted.
* The first IP identification after a clk_eth reset is not given. Only the
  steps of one are checked.
* What MAC_HIGH and UDP_PORT read back in bits 31:16 is not given and is not
  checked.
* A counter clear and a count that meet inside the clear's 12 cycles may go
  either way, so only events outside that window are checked.
* Whether the reply to a host's write to READOUT_LENGTH carries the data as
  sent or with bit 31 cleared is not given. Both are accepted.

Not covered: the timing figures of the unit document's section What a
testbench sees (about 40 cycles per request and 10 per operation), a
register request of 183 operations that fails on every one, and the 32-bit
wrap of the counters. No case lets a READOUT_LENGTH write time out in the
bridge and start its readout later, which the spy buffer document (section
Readout) gives as the one way a UDP readout can still meet old words of its
own tag.

Planted faults
==============

``tb/unit/lane_rx/mutate.py tb/unit/ethernet`` plants the faults of
``tb/unit/ethernet/mutants.txt`` one at a time in a copy of ``rtl`` under
``build/`` and runs the case named for each.

The area rework of the MAC rewrote the lines of three faults, and each now
changes the line that took over the job of its old one:

* ``protocol_repeat_executed``. The repeat test moved from the ``if`` of the
  dispatch into the ``is_repeat`` register, which is set in the classify step.
  The fault sets ``is_repeat`` to zero, so a repeat is executed again as
  before.
* ``compose_arp_operation``. The header table holds bytes instead of 16-bit
  words, and ``header_entry`` is one if-else chain, so the ARP operation 2 is
  the constant of byte 21 there. The fault takes that branch away, so the
  byte is 0.
* ``registers_port_bit``. The UDP_PORT write in ``eth_registers`` is now
  selected by ``write[3]``, and the fault flips bit 0 of the written port as
  before.

The fault ``protocol_tag_fixed`` sets the readout's tag to 8 in place of
the tag in the answer to the READOUT_LENGTH write. The figures below are from
``python3 tb/unit/lane_rx/mutate.py tb/unit/ethernet --jobs 4`` at commit
a753155. All 38 faults were caught, each by its own case.

================================  ===============  ===============================================
Fault                             Case             First failing check
================================  ===============  ===============================================
unclaimed address never answered  registers        no reply to the request
bus errors reported as ok         registers        status of an operation on block 0x02
port time-out at 512              timeout          port time-out after 514 cycles
bridge time-out at 512            timeout          time-out after 514 cycles
bridge ignores domain reset       bridge_reset     waiting read answered after 1,026 cycles
bridge ignores stopped clock      bridge_clock     answered after 1,026 cycles
splitter silent on unknown block  registers        status of the operation after the unknown block
splitter compares 3 bits          registers        read of SCRATCH in block 0x10
SCRATCH bit 31 lost               system           SCRATCH read back
ID writable                       system           write to ID answers ok
variant bit lost from ID          system           ID with variant 1
timing clock present inverted     system           STATUS
clk_eth reset at half its delay   soft_reset       soft reset 16,344 cycles after the write
SOFT_RESET bits rotated           soft_reset       bit 0 drives the resets
counter clear ignored             counters         read after the clear
counter events kept one cycle     counters         FRAMES_IN after counted traffic
63-byte frame accepted            fcs              answer to the 63-byte frame
2,049-byte frame accepted         fcs              answer to the 2,049-byte frame
FCS not checked                   fcs              answer to the bad FCS
gmii_rx_er not checked            fcs              answer to the frame with gmii_rx_er
echo reply answered               echo             answer to type 0
IP length limit one high          echo             answer to the IP length beyond the frame
MF not checked                    echo             answer to MF set
ARP target not checked            arp              answer to the ARP for another address
cut frame not counted             rx_reset         FRAMES_DROPPED
repeats executed                  repeat           repeat's reply differs from the stored one
184 operations accepted           registers        answer to 184 operations
readout frames of 512 bytes       readout          data bytes of the first frame
refusal sent as ok                readout          status of the unaligned readout
time-out sent as refusal          readout_timeout  status of the time-out frame
interframe gap of 9               readout          gmii_tx_en low for 12 cycles
no padding                        arp              frame of 46 bytes sent
preamble of 6 bytes               arp              transmit preamble byte 6
identification steps by 2         echo             IP identification
IP header checksum bit flipped    echo             IP header checksum
ARP reply operation 1             arp              ARP fields (operation 1)
UDP_PORT bit 0 flipped            mac_block        UDP source port of the reply
readout tag fixed at 8            readout          no answer to the first readout
================================  ===============  ===============================================
