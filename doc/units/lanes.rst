==================
Hit lane receivers
==================

Each of the sixteen hit lanes has its own receiver, ``lane_rx``. Its lane side
runs on the sclk of its board side (sclk_l for lanes 0 to 7, sclk_r for lanes
8 to 15). It turns the 4-bit samples from the lane's I/O cell into 10-bit
symbols, finds the eye of the input delay, aligns on commas, decodes 8b/10b,
and writes every hit word and time mark into an elastic FIFO of 512 entries of
34 bits, one EBR. The FIFO's read side, the lane's registers and its trained
flag are in clk_exp.

==================  ===============================================================
Module              Contents
==================  ===============================================================
``lane_rx``         top of one lane, elastic FIFO with the one-slot hold, crossings
                    into clk_exp
``lane_gearbox``    4-to-10 gearbox, comma search, symbol alignment
``lane_symbols``    slot position, character classes, byte writes into the FIFO word
``lane_decoder``    8b/10b decode, in ``lane_symbols.sv``
``lane_control``    eye sweep, training, error limit, drift tracking, delay steps
``lane_counter``    1- to 3-bit gray event count in sclk
``lane_registers``  control and status registers, counter totals in distributed RAM
==================  ===============================================================

The shared cell ``sync_bits`` and the code tables of ``code8b10b_pkg`` come
from ``rtl/common``.

Operation
=========

Samples and symbols
-------------------

``sample[0]`` is the first bit in time of the four, ``sample[3]`` the last.
The gearbox shifts the samples into a 13-bit history and cuts a symbol out of
it whenever ten bits of the next symbol are there, which is twice every five
cycles. A symbol therefore lasts 2.5 cycles on average, and the delay control
counts its time in symbols. Symbol bit 0 is bit a of the code group, the first
on the line.

Every bit position of the history passes a comma window once. The windows are
evaluated a cycle ahead, on the bits that the history will hold next. While
alignment is enabled, a comma (``0011111`` or ``1100000``, a first) that does
not start where the current alignment expects a symbol is cut out as a symbol
at once, and the alignment follows it. While the lane is trained alignment is
frozen, and such a comma is reported as misaligned instead.

The decoder keeps the running disparity across symbols. A symbol that is a
valid code group only for the other running disparity counts as a disparity
error, anything else invalid as a code error, and the running disparity
follows the sub-block rule of the standard in both cases.

``lane_decoder`` gives exactly the outputs of the common ``dec8b10b`` (a
Yosys miter and SAT proof over all 2,048 inputs shows it), but it looks the 6b
sub-block up in one table of 64 entries. An entry holds the validity, x, K28,
the disparity the block demands and leaves, and what the 4b sub-block asks of
x: whether it makes a Kx.7 and whether it needs A7 after RD- or RD+. This
maps into fewer LUTs and levels (111 LUTs in 5 levels against 132 in 6, each
synthesized alone). The table is written as a tree of multiplexers, because
Yosys turns an indexed constant into a ROM and moves the symbol register
behind it, which costs 10 flip-flops. The comparison of a forced sub-block
with the running disparity is made after the decoder's output register, from
the forced flag, the demanded disparity and the running disparity that the
symbol met. A control character is held as its class (comma, idle, time mark)
with a zero byte.

Slots and entries
-----------------

Slots are four symbols. Before training, every comma character (K28.1, K28.5
or K28.7) restarts the slot count, so the comma is symbol 0. Once trained the
count runs on freely. A slot is written into the FIFO when it is complete and
clean, as ``{kind[1:0], data[31:0]}``:

=====================  ========  ==================================================
Slot                   kind      data
=====================  ========  ==================================================
four data characters   0         the four bytes, first received most significant
K28.1 and three bytes  1         ``{8'h00, byte1, byte2, byte3}``
K28.5 (idle)           none      not written
=====================  ========  ==================================================

A slot is not clean when any of its symbols has a code or disparity error,
when a control character other than K28.1 or K28.5 stands first, or when any
control character stands in symbols 1 to 3. A bit error can turn one valid code
group into another and show as a disparity error only at a later character, so
each entry is held for one slot and dropped if the following slot is not
clean. The entry is held in the FIFO's own RAM: every byte is written into its
lane of the next free FIFO word as it is decoded, and the write pointer passes
the word to the read side only when the following slot ends clean. Entries
are committed only while the lane is trained.

A slot reaches ``fifo_rd_valid`` about 17 sclk cycles after the last bit of the
slot entered ``sample``, with the FIFO empty and ``fifo_rd_ready`` high. Ten of
these cycles are the one-slot hold.

Eye search and training
-----------------------

After reset, when ``ENABLE`` is set, and after ``RETRAIN``, the lane sweeps the
input delay. It pulses ``delay_loadn`` low for one cycle, which returns DELAYF
to tap 0, and then steps one tap at a time up to tap 127, or until
``delay_cflag`` is high. At each tap it waits 8 symbols (20 cycles), aligns on
the first comma (it gives up after 2^11 symbols, 5,120 cycles), and then
watches for 2^11 symbols. A tap is clean when no code error, disparity error,
misaligned comma or comma out of slot position is seen. The longest run of
clean taps is the eye. If it is shorter than 4 taps the sweep starts again.
Otherwise the delay walks back to the last tap of the run and then back by half
the run's length, which puts it in the middle of the run.

A tap with errors is left as soon as the first error shows, and a clean tap
takes about 5,160 cycles plus the wait for a comma. A sweep therefore takes at
most 128 x 10,300 cycles (10.5 ms), and about 4 ms when commas are frequent.

At the eye centre the lane counts commas. Each comma in slot position 0 adds
one, a comma in another position restarts the count at 1, and an error or a
misaligned comma sets it to 0. At 64 the lane is trained. If it does not train
within 2^17 symbols (327,680 cycles, 2.6 ms) the sweep runs again. With only
the concentrator's idle every 256 slots, 64 commas take at most 163,840 cycles
(1.3 ms).

Training drops
--------------

A trained lane drops training on any of these:

* a comma character outside slot position 0,
* a comma found off the symbol alignment,
* eight code or disparity errors counted in one error block.

Errors are counted in two sets of blocks of 256 slots, the second set offset by
128 slots from the first, and a block that reaches eight errors drops training.
So eight errors within any 128 slots always drop the lane, and no drop happens
unless eight errors fell within 256 slots. The blocks are counted in symbols
(1,024 a block), which is exact while the lane is trained. After a drop the
lane goes back to counting commas at the same delay, and sweeps again if that
fails.

Drift tracking
--------------

A lane is mesochronous with clk_exp, so only its phase wanders, slowly, with
temperature. With one sample per bit there is no edge sampler to show which way
the eye moves, so we look at the eye edges with the one sampler we have. Every
2^16 symbols (163,840 cycles, 1.3 ms) the delay moves out by a quarter of the
eye width found at training (at least one tap, as the eye has at least four),
alternately later and earlier, stays there for 2^11 symbols, and moves back. A
probe that sees an error or a comma off place ends at once. It means that the
edge on that side has moved to within a quarter eye of the centre, so after
moving back the delay takes one more step away from that edge, and
``DRIFT_STEPS`` counts it. A probe or a step that would leave the tap range is
skipped.

A probe inside a healthy eye costs nothing. A probe that fails loses the few
slots in which errors were seen, and the one-slot hold catches most words that
an error turned into another valid word. Probes fail only while the eye is
moving, at most once per probe period. Errors during a probe, and while the
delay steps, do not count towards the error limit, but they are counted in the
error counters. The tracking follows up to one tap per two probe periods, about
9 ps/ms for 25 ps taps, which is far faster than thermal drift. ``TRACK`` turns
it off.

Delay control
-------------

``delay_move`` is a one-cycle pulse, at most one every 8 cycles, and
``delay_direction`` is set at least one cycle before it and held. Direction 0
adds one tap of delay, 1 removes one, as DELAYF counts them. ``delay_loadn`` is
a one-cycle low pulse at the start of each sweep. ``delay_cflag`` is only used
to end a sweep early.

The delay walks towards a target tap, one step every 8 symbols, or every 4
symbols while the lane is trained, when the symbols come in a fixed pattern and
4 of them take at least 9 cycles. A new target is set only while the delay
stands still.

Elastic FIFO
------------

The FIFO is written from sclk and read in clk_exp, first word fall through,
in one DP16KD of 512 words of 36 bits. A word holds the four bytes of a slot,
each in its own 9-bit lane with its own write enable, and the kind bit beside
the first byte. Bit 33 of ``fifo_rd_data`` is always 0.

Both pointers count to 1,024 and are kept only in gray code. The RAM address
of pointer value p is the 9-bit gray code of p modulo 512, which is the
pointer's lower nine bits with bit 8 replaced by bit 8 xor bit 9, so the same
word is reused every 512 entries. Each pointer crosses to the other side
through two flip-flops.

On the write side the word being filled lies at the write pointer, or one
place further while an entry is held there. At the start of each slot the
write side checks that this place is not 512 ahead of the read pointer seen in
sclk, and bytes are written only while there is room. An entry whose slot
started without room is dropped and counted in ``FIFO_DROPS`` when the
following slot ends clean, that is, when it would have been committed. The
room is checked when the slot starts, so an entry is lost even if the reader
frees a place before its commit.

On the read side the RAM reads the word at the next read pointer in every
cycle, so ``fifo_rd_data`` always shows the head. The window builder can
empty the FIFO at any rate. An entry arrives at most once every 10 sclk
cycles.

Neither pointer is ever reset, so the other side never sees one jump. A reset
flushes the FIFO from the read side instead: while ``rst_exp`` is high, or
the synchronized ``rst_sclk`` is, the read pointer steps to the write pointer
one entry a cycle, and it goes on until the FIFO is empty. ``fifo_rd_valid``
stays low until then. Entries flushed this way are not counted in
``FIFO_DROPS``. The level of ``rst_sclk`` crosses without a handshake, so it
must last at least two clk_exp cycles. The reset synchronizer of the top
holds it for at least three sclk cycles.

Resets
------

``rst_sclk`` returns the lane side to its reset state: untrained, delay
control idle, no entry held and the FIFO flushed. It leaves the counter totals
alone, because the gray event counts in sclk carry no reset, and a count that
jumped back to zero would be added to the totals as a burst of events.
``rst_exp`` resets the registers and the counter totals and flushes the FIFO.
It does not stop training, and it leaves the ``RETRAIN`` toggle as it is,
because a change of that toggle starts a sweep. After ``rst_sclk`` the sweep starts within a few
cycles, once the synchronized ``ENABLE`` is seen. ``lane_trained_exp`` and the
status bits are the sclk values two clk_exp cycles late.

Ports
=====

====================  =======  =======  =============================================
Port                  Bits     Clock    Meaning
====================  =======  =======  =============================================
``sclk``              1                 lane side clock, sclk_l or sclk_r
``rst_sclk``          1        sclk     reset of the lane side
``sample``            4        sclk     bits from the IDDRX2F, bit 0 first in time
``delay_loadn``       1        sclk     DELAYF LOADN, low for one cycle at each sweep
``delay_move``        1        sclk     DELAYF MOVE, one-cycle pulse per tap
``delay_direction``   1        sclk     DELAYF DIRECTION, 0 adds delay
``delay_cflag``       1        sclk     DELAYF CFLAG
``clk_exp``           1                 experiment clock
``rst_exp``           1        clk_exp  reset of the read side and the registers
``fifo_rd_valid``     1        clk_exp  FIFO head valid
``fifo_rd_data``      34       clk_exp  ``{kind[1:0], data[31:0]}``
``fifo_rd_ready``     1        clk_exp  head taken when valid and ready
``lane_trained_exp``  1        clk_exp  lane trained
``csr_*``             various  clk_exp  register port
====================  =======  =======  =============================================

Parameters ``TAPS`` (128), ``ACQUIRE_LOG2`` (18) and ``TRACK_LOG2`` (17) set
the tap range, the training time-out and the probe period. The time-out is
2^(``ACQUIRE_LOG2`` - 1) symbols and the period 2^(``TRACK_LOG2`` - 1) symbols,
which is 1.25 x 2^N cycles in both cases. A testbench can shorten the last two,
but ``TRACK_LOG2`` must be at least 11, because a probe period must be longer
than an error block.

Registers
=========

Each lane has a block of 0x100 bytes at 0x020000 + 0x100 x lane. The register
port answers with ``csr_ready`` high for one cycle, the cycle after a cycle in
which ``csr_valid`` is high and ``csr_ready`` is low. ``csr_rdata`` is valid
only in that cycle. A write to a read-only register or an unused address
answers with ``csr_error``. Counters are 16 bits, wrap around, and are cleared
only by ``rst_exp``.

======  ==================  ======  ==========  ==================================================
Offset  Name                Access  Reset       Fields
======  ==================  ======  ==========  ==================================================
0x00    CONTROL             RW      0x00000003  0 ENABLE, 1 TRACK, 8 RETRAIN (write 1 to start a
                                                sweep, reads 0)
0x04    STATUS              RO      0           0 TRAINED, 1 SWEEPING, 14:8 current tap
0x20    CODE_ERRORS         RO      0           code errors and misplaced control characters
                                                while trained
0x24    DISPARITY_ERRORS    RO      0           disparity errors while trained
0x28    COMMA_ERRORS        RO      0           commas off the alignment or out of slot
                                                position while trained
0x2C    TRAINING_DROPS      RO      0           drops from trained
0x30    FIFO_DROPS          RO      0           entries lost to a full FIFO
0x34    DRIFT_STEPS         RO      0           failed probes that moved the delay
======  ==================  ======  ==========  ==================================================

STATUS shows the tap of the moment, which during a probe is the probe's tap.

The events are counted in sclk as small gray codes, each as wide as the events
that can fall between two reads of it need: 3 bits for code and disparity
errors (one a symbol), 2 bits for FIFO drops (one a slot), and 1 bit for comma
errors, training drops and drift steps, of which at most one comes between two
trainings or two probes. In clk_exp the 16-bit totals and the last count seen
of each counter are kept in one word of a 16-word distributed RAM. One counter
is visited each cycle in turn: its word is read, and the total plus what the
count gained is written back at the end of the same cycle. The count and the
width of the next counter are taken a cycle ahead. The answer cycle of a
register read takes the RAM's read port, so the request points the visit at
the register's word and saves the next visit, which follows the answer. A
counter is therefore visited at least once every 16 cycles even under
back-to-back requests. A counter register trails its events by up to 13
clk_exp cycles without requests. This works while sclk and clk_exp run at the
same frequency, as they do from PLL T.

Only the lower eight words of the RAM are written. The upper eight keep their
zeros from configuration, and after ``rst_exp`` every total is read from there
until each counter has been visited once.

Observable behaviour
====================

* The FIFO receives hit words and time marks in lane order with nothing
  reordered. Idle slots never appear.
* While untrained, nothing is written and ``lane_trained_exp`` is low.
* Every event counter in the table above can be checked against injected
  errors, counting only while trained.
* ``STATUS`` shows the tap, so a testbench with a delay model can check that
  the tap lies in the middle of its eye after training. A check of the tap
  while ``TRACK`` is set must allow for a probe under way.

Out of context
==============

nextpnr-ecp5 ``--85k --package CABGA554 --speed 8 --placer static``, 166 MHz
on both clocks. Cell counts are Yosys ``synth_ecp5 -nowidelut`` of
``lane_rx`` alone, and the LUT positions count a CCU2C as two and a
TRELLIS_DPR16X4 (DPR16) as six. Fmax is in MHz. The figures come from
``make ooc UNIT=lane_rx FREQ=166 SEED=1`` and ``SEED=2`` on the working tree
of 21 December 2026, with ``OOC_SOURCES`` set to the lane's own files and
the packages it imports.

=========  =====  =====  ======  =====  ======  =========  =============================================
Unit       LUT4   CCU2C  DPR16   FF     DP16KD  Positions  Fmax, seed 1 and seed 2
=========  =====  =====  ======  =====  ======  =========  =============================================
lane_rx    523    28     5       288    1       609        sclk 189.7 and 179.9, clk_exp 177.9 and 184.2
=========  =====  =====  ======  =====  ======  =========  =============================================

Of the flip-flops, the elastic FIFO with its crossings takes 68, the delay
control 77, the gray event counts with their synchronizers 33, and the tap and
status crossing 25. The sclk limit is the range check of the delay control
with seed 1, and the decoder's control flag into the reset of the held byte
with seed 2. The clk_exp limit is the counter visit, from the RAM's upper
address bit through the add into its write data.
