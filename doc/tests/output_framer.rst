============================
Output framer unit testbench
============================

The testbench ``tb/unit/output_framer/tb_output_framer.sv`` runs one
``output_framer`` on sclk_out at 125 MHz. A model of X10's read side offers
record words with ``rec_first`` and ``rec_last`` and removes a word when
``rec_ready`` is high. A receiver model takes the four bits of each lane per
cycle, bit 0 first in time, and rebuilds the records.

The receiver has its own 8b/10b tables, typed from the standard's code
tables, so the RTL encoder is never checked against itself. It listens from
the first cycle of the power-up reset, searches every lane for K28.5 once and
takes ten bits per symbol from there. The symbol grid and every lane's
running disparity are then kept through every later ``rst_out``, as a
receiver on the board would keep them. Each code must be the code of its
byte for the lane's running disparity, which catches a wrong code and a
wrong disparity alike. Words are rebuilt with lane 0 as byte 3, and records
are framed between K27.7 and K29.7, with K28.5 inside a record counted as
filler.

A reset cuts the record on the lanes, but the symbols chosen before it still
go out. The bench therefore keeps, at the first cycle of each reset, every
record whose first word has been taken from X10. Such a record may end with
K29.7 only if its last word was taken too. The record whose first word was
offered but not taken may show up as a K27.7 with no words, or not at all.
Records after the reset are counted against RECORDS, CUT and FILL, and the
ones before it are not, because the reset clears the counters.

Checks
======

* Every record put into X10 arrives whole, in order and once, unless the
  case cuts it, in which case the words before the cut must match.
* In every symbol time the four lanes carry the same kind of symbol (K28.5,
  K27.7, data or K29.7), and they align at the same bit.
* The first symbol after power-up is K28.5 in its RD- form
  (``0011111010`` from bit a), and only zeros come before it.
* From the first one after power-up, no lane sends more than five equal bits
  in a row, so the lanes never fall silent in a reset.
* A comma (``0011111`` or ``1100000``) starts only on the symbol grid found
  at power-up. A reset must not move the grid.
* The symbol whose bits had started when a reset came is a valid code on
  every lane.
* A symbol that starts 12 cycles or more after a reset begins, and ends
  before the reset is released, is K28.5. The 12 cycles cover the symbols
  chosen before the reset.
* A record whose last word was still in X10 when the reset came has no
  K29.7. At least one K28.5 separates it from the next K27.7, and the first
  record offered after the reset has at least one K28.5 in front of its
  K27.7.
* A record of n words takes n + 2 symbol times plus its fillers. Where the
  next record waits in X10, its K27.7 follows the K29.7 with no K28.5
  between them.
* With the framer idle, a record's K27.7 starts on the lanes at most 12
  cycles after its first word is offered.
* ``clock_bits`` is ``4'b0101`` in every cycle, high in bit times 0 and 2.
* ``rec_ready`` is low in every cycle of reset, ``csr_ready`` from the
  second.
* RECORDS, CUT, FILL and DISCARDS equal the receiver's own counts.

Running
=======

``tb/unit/output_framer/run.sh`` builds and runs the cases like the other
unit benches (``RTL_DIR``, ``BUILD_DIR``, ``JOBS``, ``CASES``, ``SEED``) and
ends with ``N passed, N failed``. A full run on three cores took about 22 s,
most of it the build. Seeds 1 to 4 gave the same results.
``tb/unit/lane_rx/mutate.py tb/unit/output_framer`` runs the planted faults
of ``mutants.txt``.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 13 42 37 8

   * - Case
     - Stimulus
     - Checked
     - Result
   * - idle
     - power-up reset, register reads in the first cycle after it, unknown
       offsets read and written, 500 idle cycles
     - reset values 0, errors, first K28.5 and its bit order, K28.5 on every
       lane, disparity
     - pass
   * - records
     - 300 records of the merger's sizes (3 to 67 words) with X10 never
       empty
     - striping, back-to-back framing (no idle, n + 2 symbol times), RECORDS
     - pass
   * - gaps
     - 200 records with 0 to 40 idle cycles between them
     - K28.5 between records, start latency (at most 11 cycles seen)
     - pass
   * - filler
     - 100 records with X10 running empty for 0 to 30 cycles in the middle
     - K28.5 fillers on every lane, words intact, FILL
     - pass
   * - cut
     - 60 records whose words stop after 1 to 7 words, then a new record
     - the cut record has no K29.7, its words so far match, the next record
       is whole, CUT
     - pass
   * - discard
     - 1 to 12 words without a first word before each of 60 records
     - no symbol for them, DISCARDS, the record after them whole
     - pass
   * - reset
     - 40 resets while X10 still offers a word: 6 of one cycle, 24 of 1 to
       5 cycles and 10 of 16 to 40 cycles, then a record offered and a
       register read in the first cycle after the reset, a third of them
       behind leftover words
     - ``rec_ready`` low in reset, counters 0, valid codes and disparity
       through the reset, grid kept, symbol in flight finished, K28.5 for the
       rest of a long reset, cut record without K29.7, K28.5 before the next
       record even with it waiting, the record after the reset
     - pass
   * - reset_short
     - 40 resets, 30 of one cycle and 10 of 2 to 7 cycles, in mid-record
       with X10 empty around them, then leftover words and a record
     - valid codes and disparity, grid kept, symbol in flight finished, cut
       record without K29.7, K28.5 before the next record, DISCARDS
     - pass
   * - counters
     - clearing writes, 65,537 discarded words, 65,537 records of 3 words,
       65,537 fillers
     - counters cleared, DISCARDS and FILL wrap at 16 bits, RECORDS 65,537
     - pass

Coverage
========

The cases together cover 153 of 155 lines (98.7%) of the unit on the RTL of
commit 93a65f1: ``output_framer.sv`` 112 of 114, ``framer_regs.sv`` 33 of 33
and ``framer_gearbox.sv`` 8 of 8. The two lines left empty a pipeline step while
the step behind it is empty, which the full pipeline never does.

Misses
======

None on the RTL of commit 93a65f1, on seeds 1 to 4. Before that commit a
reset cleared the gearboxes, so the lanes sent zeros for the whole reset, cut
the symbol in flight and then restarted with K28.5 in its RD- form on a new
grid. On that framer (commit 4325ed9) ``reset`` and ``reset_short`` fail and
the other seven cases pass. With the limit of 60 printed failures lifted, the
checks failed as below (seed 1).

==============================================================  =======  ===========
Check                                                           reset    reset_short
==============================================================  =======  ===========
more than five equal bits in a row                              80       88
comma off the symbol grid                                       499,016  499,085
symbol in flight at the reset cut                               55       56
symbol other than K28.5 late in a reset                         17       0
record cut by the reset ends with K29.7                         2        5
no K28.5 between the cut record and the next K27.7              0        1
no K28.5 before the first record after the reset                0        1
==============================================================  =======  ===========

The first three show the old behaviour directly. ``reset_short`` has no reset
long enough for the fourth. The last three failed only because the receiver,
which keeps its grid, decoded the realigned stream as other symbols. On the
changed RTL the faults ``reset_starts_with_record`` and ``end_held_in_reset``
below make them fail for their own reasons: the first fails both K28.5
checks, and the second fails the K29.7 check and the K28.5 before the first
record.

An earlier version of ``output_framer.sv`` failed ``reset`` in two ways, both
since fixed and both stated in the unit document:

1. ``rec_ready`` was high in the reset cycles whenever X10 offered a word,
   because it was decoded from the state without the reset.
2. A record offered in the first cycle after a reset started with K27.7, not
   K28.5, so a receiver aligning on K28.5 lost it.

Planted faults
==============

``python3 tb/unit/lane_rx/mutate.py tb/unit/output_framer --jobs 4`` planted
each fault below in a copy of the RTL of commit 93a65f1 and caught all 19, in
157 s. Every one failed its case with a message that the unchanged RTL does
not print. The fault on the gearbox clear now makes the soft reset clear the
gearboxes again, one more makes it reset the whole datapath, and the fault
on the running disparity is on the datapath's own reset. Faults on the K28.5
held in the choice step and on the lanes in reset were added. The line of
``reset_starts_with_record`` now reads the same as the one in the choice
branch, so its entry names the following line as well (``\n`` in
``mutants.txt``).

============================================  ===========  ===================================================
Fault                                         Case         First failing check
============================================  ===========  ===================================================
bytes of a word in reverse lane order         records      record word against the word sent
K28.5 in place of K29.7                       records      record cut although it was sent whole
idle state kept after a K27.7                 records      record cut with no words
RD+ and RD- codes swapped                     idle         first symbol in its RD- form
running disparity starts at RD+               idle         first symbol in its RD- form
gearbox bits in reverse time order            idle         zeros before the first K28.5
forwarded clock ``1010``                      idle         ``clock_bits``
no error for an unknown offset                idle         unknown offset read
fillers not counted                           filler       FILL
cuts not counted                              cut          CUT
discards not counted                          discard      DISCARDS
RECORDS 16 bits wide                          counters     RECORDS after 65,537 records
D28.5 held in the choice step in reset        reset_short  zeros before the first K28.5 after power-up
``rec_ready`` not held low in reset           reset        ``rec_ready`` in reset
choice step empty after a reset               reset        no K28.5 between the cut record and the next K27.7
gearboxes take no symbol in reset             reset_short  comma off the symbol grid
K29.7 held in the choice step in reset        reset        zeros before the first K28.5 after power-up
gearboxes cleared by ``rst_out``              reset        comma off the symbol grid
datapath reset by ``rst_out``                 reset        run of more than five zeros
============================================  ===========  ===================================================

The check that records follow each other without an idle symbol (C11) needs
a fault in two places, which ``mutants.txt`` cannot hold. It was run by hand
on the RTL before the reset change: a copy whose idle state starts a record
only when the last symbol was not K29.7 fails ``records`` with "30 idle
symbols between two records with the next one waiting".

Not checked
===========

* The document gives the start latency only as "some cycles". The bench
  allows 12.
* After a cut, the bench takes exactly one K28.5 as the framer's return to
  idle and counts the K28.5 before it as fillers, which matches FILL.
* The documents give no bound on how long the symbols chosen before a reset
  keep going out. The bench allows 12 cycles and checks for K28.5 only after
  that, so only the 10 long resets of ``reset`` reach this check.
* A word taken from X10 just before a reset may never reach the lanes. The
  bench accepts any cut record whose words match the start of the record
  sent.
* A counter write in the same cycle as an increment: the document gives no
  outcome.
