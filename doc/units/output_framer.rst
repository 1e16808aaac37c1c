=============
Output framer
=============

The output framer (``output_framer``, sclk_out) sends the records from X10 on
the four data lanes of the output link. Each record word is striped over the
lanes, byte 3 on lane 0 through byte 0 on lane 3, so one symbol time carries
one word. Every lane sends K27.7 before a record and K29.7 after it in the
same symbol time, and K28.5 between records. A record of n words takes n + 2
symbol times of 20 ns. When the next record's first word is ready, its K27.7
follows the K29.7 directly.

Operation
=========

A symbol per lane takes 2.5 sclk_out cycles (4 bits per cycle at 125 MHz for
500 Mb/s). The symbols go through three registered steps before the gearboxes:

1. choice: K28.5, K27.7, the four bytes of the word at the head of X10, or
   K29.7, from a small state machine (idle, data, end);
2. lookup: every lane's byte and the K flag index a code table, which gives
   the code for each running disparity and whether the code flips the
   disparity;
3. selection: the code that matches the lane's running disparity is kept and
   the disparity is inverted if the code flips it.

The code table has 512 entries of 21 bits, ``{code for RD-, code for RD+,
flip}``, indexed by ``{k, byte}``. It is computed at elaboration by the same
steps as ``enc8b10b``, from the sub-block tables of ``code8b10b_pkg``, and is
kept in LUTs. One flip bit is enough because every code group either is
balanced or flips the disparity from both sides. For example K28.5 gives
``0011111010`` from RD- and ``1100000101`` from RD+ (bit a first), and flips,
while D21.5 gives ``1010101010`` from both and does not. Only the two-way
select and the flip of the disparity remain in the loop from one symbol to the
next, so the encoding depth no longer limits sclk_out.

Each step moves on when the next one is empty or empties in the same cycle,
so the choice for symbol k+2 can be made while symbol k is still going out. A
word is taken from X10 (``rec_ready``) in the cycle its bytes are chosen.

One bit count, shared by the lanes, decides when a symbol enters the
gearboxes: whenever fewer than four bits are left. The count runs 0, 6, 2, 8,
4 and repeats, so a symbol always lands on 0 or 2 held bits, and every lane
loads its symbol in the same cycle. Each gearbox hands 4 bits per cycle to the
ODDRX2F cell of its lane (``out_io``), bit 0 first in time.

``rst_out`` holds K28.5 in the choice step and resets the frame state. The
lookup, the selection and the gearboxes keep running through it, so the
symbols already chosen go out whole, and then every lane sends K28.5 for as
long as the reset lasts, with its running disparity and symbol grid kept. The
first symbol after the reset is K28.5 too, even when a record is already
waiting in X10, and the receiver needs no realignment. No word is taken from
X10 while ``rst_out`` is asserted. The datapath has a reset of its own,
``rst_out_start``, which the clock block holds only until the output clock
first runs. After it the lanes send zeros for the few cycles before the first
K28.5, in its RD- form.

The forwarded clock output is the constant ``4'b0101``: high in bit times 0 and
2 of every cycle, so it has the data's bit rate pattern and its edges line up
with the data transitions. The receiver's own delay then centres them on the
data eyes. The clock goes through the same kind of cell as the data.

Special cases
-------------

* A word that is missing inside a record (X10 empty) is replaced by K28.5 on
  every lane and counted as filler. The receiver must skip K28.5 inside a
  record. The merger writes a record at up to 90 M words/s and the lanes take
  50 M words/s, so filler appears only when the merger stalls in mid-record.
* A first word that arrives while a record is open cuts that record: the
  framer goes back to idle without K29.7 and counts a cut record. This happens
  when clk_eng resets and X10 is flushed in mid-record.
* A word without its first word at the start of a record is dropped and
  counted. This happens after X10 has been flushed.
* The framer runs from PLL S and is reset only by ``rst_out`` and
  ``rst_out_start``, never by the timing-clock-loss reset. ``rst_out`` cuts
  the record being sent: it ends without K29.7, after at most the two
  symbols already chosen.

Ports
=====

=================  =======  ===  ==============================================
Port               Bits     Dir  Meaning
=================  =======  ===  ==============================================
sclk_out, rst_out  1        in   clock and synchronous reset
rst_out_start      1        in   synchronous reset of the lane datapath, held
                                 from power-up until the output clock runs,
                                 not by ``SOFT_RESET``
rec_valid          1        in   X10 read side, word present
rec_data           32       in   record word
rec_first          1        in   first word of a record
rec_last           1        in   last word of a record
rec_ready          1        out  word taken
lane_bits          4 x 4    out  lane i in ``lane_bits[i]``, bit 0 first in time
clock_bits         4        out  forwarded clock, ``4'b0101``
csr_*              -        -    local register port
=================  =======  ===  ==============================================

Registers
=========

Offsets are inside the framer block (0x110000), in sclk_out. A write to a
counter clears it, and an unknown offset answers ``csr_error``.

======  ========  ============================================  ======  =====
Offset  Name      Fields                                        Access  Reset
======  ========  ============================================  ======  =====
0x00    RECORDS   records completed with K29.7 (32 bits)        RO/C    0
0x04    CUT       records cut by a new first word (16 bits)     RO/C    0
0x08    FILL      K28.5 fillers inside records (16 bits)        RO/C    0
0x0C    DISCARDS  words dropped while idle (16 bits)            RO/C    0
======  ========  ============================================  ======  =====

Observables
===========

* Every lane carries K28.5 while X10 is empty and no record is open.
* The four lanes always carry the same kind of symbol (K28.5, K27.7, data or
  K29.7) in the same symbol time, and every lane's code stream has correct
  running disparity.
* A record's words appear in order, one per 20 ns symbol time, byte 3 of each
  word on lane 0.
* The first symbol of a record leaves some cycles after its first word is
  offered: three registered steps, then up to 2.5 cycles in the gearbox.

Resources and timing
====================

Out of context (``make ooc UNIT=output_framer FREQ=166``, nextpnr-ecp5 0.11.1,
with the datapath's own reset) the unit uses 727 LUT4 and 40 CCU2C (807 LUT
positions) and 316 flip-flops, no RAM and no multiplier. It reaches 206.4 MHz
with seed 1 and 210.2 MHz with seed 2 against the 166 MHz target (sclk_out
runs at 125 MHz). The worst path runs from the chosen byte through the code
table into the code registers (4.8 ns).
With two ``enc8b10b`` cells per lane in place of the table, the unit reached
only 126 and 112 MHz on the same seeds, and that path was about ten logic
levels deep.

Without the ``rom_style`` attribute Yosys maps the table into one block RAM
per lane. Its clock-to-output time (4.3 ns) then lies in front of the
disparity select, so the table is kept in LUTs.
