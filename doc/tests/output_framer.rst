============================
Output framer unit testbench
============================

The testbench ``tb/unit/output_framer/tb_output_framer.sv`` runs one
``output_framer`` on sclk_out at 125 MHz. A model of X10's read side offers
record words with ``rec_first`` and ``rec_last`` and removes a word when
``rec_ready`` is high. A receiver model takes the four bits of each lane per
cycle, bit 0 first in time, and rebuilds the records.

The receiver has its own 8b/10b tables, typed from the standard's code
tables, so the RTL encoder is never checked against itself. After each reset
it searches every lane for K28.5 and takes ten bits per symbol from there.
Each code must be the code of its byte for the lane's running disparity,
which catches a wrong code and a wrong disparity alike. Words are rebuilt
with lane 0 as byte 3, and records are framed between K27.7 and K29.7, with
K28.5 inside a record counted as filler.

Checks
======

* Every record put into X10 arrives whole, in order and once, unless the
  case cuts it, in which case the words before the cut must match.
* In every symbol time the four lanes carry the same kind of symbol (K28.5,
  K27.7, data or K29.7), and they align at the same bit.
* The first symbol after a reset is K28.5 in its RD- form
  (``0011111010`` from bit a), and only zeros come before it.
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
ends with ``N passed, N failed``. A full run took about 45 s, 37 s of it the
build. Seeds 1 to 4 gave the same results.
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
     - reset, register reads in the first cycle after it, unknown offsets
       read and written, 500 idle cycles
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
     - 30 resets of 1 to 5 cycles in mid-record while X10 still offers a
       word, then a record offered and a register read in the first cycle
       after the reset, a third of them behind leftover words
     - ``rec_ready`` low in reset, counters 0, zeros then K28.5 even with a
       record waiting, the record after the reset
     - pass
   * - reset_short
     - 40 resets, most of one cycle, in mid-record with X10 empty around
       them, then leftover words and a record
     - zeros then K28.5 in RD- form, the record, DISCARDS
     - pass
   * - counters
     - clearing writes, 65,537 discarded words, 65,537 records of 3 words,
       65,537 fillers
     - counters cleared, DISCARDS and FILL wrap at 16 bits, RECORDS 65,537
     - pass

Coverage
========

The cases together cover 150 of 152 lines (98.7%) of the unit:
``output_framer.sv`` 109 of 111, ``framer_regs.sv`` 33 of 33 and
``framer_gearbox.sv`` 8 of 8. The two lines left empty a pipeline step while
the step behind it is empty, which the full pipeline never does.

Misses
======

None on the current RTL. The earlier version of ``output_framer.sv`` failed
``reset`` in two ways, both since fixed and both now stated in the unit
document:

1. ``rec_ready`` was high in the reset cycles whenever X10 offered a word,
   because it was decoded from the state without the reset.
2. A record offered in the first cycle after a reset started with K27.7, not
   K28.5, so a receiver aligning on K28.5 lost it and then aligned at
   whatever disparity the record had left.

Planted faults
==============

``python3 tb/unit/lane_rx/mutate.py tb/unit/output_framer --jobs 3`` planted
each fault below in a copy of the RTL of commit 7f90e22 and caught all 15, in
2 min. Every one failed its case with a message that the unchanged RTL
does not print.

============================================  ===========  =================================================
Fault                                         Case         First failing check
============================================  ===========  =================================================
bytes of a word in reverse lane order         records      record word against the word sent
K28.5 in place of K29.7                       records      record cut although it was sent whole
idle state kept after a K27.7                 records      record cut with no words
RD+ and RD- codes swapped                     idle         first symbol in its RD- form
running disparity reset to RD+                idle         first symbol in its RD- form
gearbox bits in reverse time order            idle         zeros before the first K28.5
forwarded clock ``1010``                      idle         ``clock_bits``
no error for an unknown offset                idle         unknown offset read
fillers not counted                           filler       FILL
cuts not counted                              cut          CUT
discards not counted                          discard      DISCARDS
RECORDS 16 bits wide                          counters     RECORDS after 65,537 records
gearbox not cleared by the reset              reset_short  zeros before the first K28.5
``rec_ready`` not held low in reset           reset        ``rec_ready`` in reset
choice step empty after a reset               reset        zeros before the first K28.5
============================================  ===========  =================================================

The check that records follow each other without an idle symbol (C11) needs
a fault in two lines, which ``mutants.txt`` cannot hold. It was run by hand:
a copy of the RTL whose idle state starts a record only when the last symbol
was not K29.7 fails ``records`` with "30 idle symbols between two records
with the next one waiting".

Not checked
===========

* The document gives the start latency only as "some cycles". The bench
  allows 12.
* After a cut, the bench takes exactly one K28.5 as the framer's return to
  idle and counts the K28.5 before it as fillers, which matches FILL.
* A counter write in the same cycle as an increment: the document gives no
  outcome.
