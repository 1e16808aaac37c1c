==============
Phi-z fitter
==============

The phi-z fitter of variant A takes the stereo hits of a candidate and the
circle of the second pass, and fits ``phi = K z + phi0`` in two passes. Its
arithmetic is the phi-z part of the arithmetic document, bit for bit. The unit
is ``rtl/core/phiz_fit.sv`` with these submodules:

=================  ==============================================================
Module             Contents
=================  ==============================================================
``phiz_intake``    two banks of 16 stereo hits, counts, hit store read port
``phiz_setup``     per-track values from the circle: sh, rw, aw, bw, the CORDIC
                   scale and the multiplier constants for sh
``phiz_front``     crossing, phase, ellipse shift and first-pass sums, 4
                   multipliers
``phiz_sqrt``      isqrt, one root bit a cycle (three in the front)
``phiz_cordic``    vectoring CORDIC, eight steps on one step unit
``phiz_divider``   restoring divider, one quotient bit a cycle (two ratio
                   dividers in the front, one in setup and one in quotient)
``phiz_first``     first line, reduction of Szz1 and Szf1 to A and B
``phiz_back``      side, moved point and second-pass sums, 2 multipliers
``phiz_solve``     reduction of the five sums, D, Nk and N0
``phiz_quotient``  reciprocal of D, K, phic and phi0
``phiz_queue``     small register queue
``phiz_ram``       the block RAM, without read-during-write logic
``phiz_mult18``    the multiplier block with its own registers
=================  ==============================================================

Operation
=========

A candidate's stereo hits (codes 1 and 2) are stored in an intake bank as the
candidate stream passes. Axial hits, and hits with ``x[23] != x[22]`` or
``y[23] != y[22]``, are not stored, and only the first 16 stereo hits are, but
every stereo hit is counted. The circle result of the same candidate goes to
the setup stage, which needs about 31 cycles (one for a failed circle).

The front runs on a period of 8 cycles. In every period it takes one token,
either the head of a track or one stored hit, and every token moves through
eight phases of one period each. The head comes first. It enters as a hit at
x = y = 0 in sector 0, so its q and p are the scaled centre (aw, bw), and on
its way it squares rw and runs the CORDIC for the origin angle. It also leaves
the per-track values in the track registers of each phase, so the hits of the
next track follow without a gap. A candidate with N stored hits occupies the
front for N + 1 periods. A candidate that fails before the crossing (circle
failed or root below 2^19, more than 16 stereo hits, fewer than 2 stored) is
sent as a head alone, which carries its flags through every later stage.

The front writes each kept point (z, ellipse shift, phi, drift time) into one
of four point banks in the block RAM, keeps the first hit of the largest
weight as the centre of the second line, and hands the two first-pass sums to
the first stage. The back then takes the kept points again, on the same
period, with a head token carrying A, B and the centre. Its five sums go to
the solve stage (reduction to 18 bits, then D, Nk and N0 on the back's
multipliers) and on to the quotient stage (reciprocal, K, phic, phi0). Results
leave in candidate order.

Front phases
------------

=====  ====================================================================
Phase  Work for a hit (for the head)
=====  ====================================================================
0      the sector, ex and ey, their products with ``sqrt(3)/2``, q and p
1      ``rw^2 - q^2`` (the head squares rw), root start
2, 3   square root
4      L and ``L - p``, CORDIC start, ratio division start (the head starts
       the CORDIC on aw and bw)
5      zeta, z, drift table read, ``w * z``, the CORDIC's last product
6      phi (the head keeps its angle as the origin), products of the sums,
       ``d * ratio``; the sums and the centre take the hit at the end
7      ellipse shift, point store write
=====  ====================================================================

Three square root units take the hits in turn (period number modulo 3), so
each has 24 cycles for its 24 bits. Two ratio dividers take them in even and
odd periods. The CORDIC does one step a cycle and is free again after 8.

Multiplier schedule
-------------------

Every multiplier has a fixed task in each slot of the period. The result of a
product issued in slot s is used in slot s + 2. The phase is the phase of the
token that issues the product, and -1 is the period in which the token is
presented.

====  ======================  ======================  ======================  ======================
Slot  M0                      M1                      M2                      M3
====  ======================  ======================  ======================  ======================
0     qh * qh (1)             qh * ql (1)             ql * ql (1)
1     wzh * z (6)             wzl * z (6)             m1 * INV_TAN (7)        zeta * slope (5)
2     exh * H_HIGH (0)        exl * H_HIGH (0)        exh * H_LOW (0)         eyh * H_HIGH (0)
3     eyl * H_HIGH (0)        eyh * H_LOW (0)
4                             wzh * phs (6)           wzl * phs (6)           d * ratio (6)
5                                                     residual * scale (5)    w * z (5)
6                                                     dh * 2^(sh+4) (4)       dl * 2^(sh+4) (4)
7     X * X (-1)              Y * Y (-1)              X * xscale (-1)         Y * xscale (-1)
====  ======================  ======================  ======================  ======================

That is 24 products per hit on 32 slots. The back uses its two multipliers in
slots 0 to 3, and lends them to the solve stage in slots 4 and 5 and to the
quotient stage in slots 6 and 7:

====  ======================  ======================
Slot  M4                      M5
====  ======================  ======================
0     w * zc (1)              w * phc (1)
1     phs * A (0)             z * B (0)
2     wzh * zc (1)            wzl * zc (1)
3     wzh * phc (1)           wzl * phc (1)
====  ======================  ======================

The back's phases are 0 (side and moved point, with both ``z + shift - zm``
and ``z - shift - zm`` formed before the side is known) and 1 (products and
the five sums). Its point is fetched from the block RAM in the period before
phase 0.

Block RAM
---------

The unit's one block RAM (512 words of 36 bits) holds the drift table in
words 0 to 255 (``{w[16:0], d[14:0]}``, loaded from ``DRIFT_TABLE_FILE``) and
the point store in words 256 to 383: four banks of 16 points of two words,
``{z[17:0], shift[15:0], 2'b00}`` and ``{phi[24:0], drift[7:0], 3'b000}``.
Its ports follow the period:

=====  ===================================  ==============================
Slot   Read                                 Write
=====  ===================================  ==============================
0      drift table, front (phase 5)         held drift table write
1      point word 0, back                   held drift table write
2      point word 1, back                   held drift table write
3      drift table, back                    held drift table write
4                                           point word 0, front (phase 7)
5                                           point word 1, front (phase 7)
6, 7                                        held drift table write
=====  ===================================  ==============================

A write on ``drift_*`` is held in one register and written in the next slot
that allows it, within 3 cycles. A second write before then replaces the
first, so writes must be at least 4 cycles apart. A table write in the same
cycle as a read of the same entry leaves that read undefined, so the table is
meant to be written while the engine holds no candidate. Point store reads and
writes never meet, because a bank is reused only after the back has read it.

Per-track stages
----------------

All of them are sequential and hold one track at a time. The first stage
shifts Szz1 and Szf1 one bit a cycle, at most 39 shifts. The solve stage
shifts the five sums in up to 4 + 20 + 39 cycles and then forms D, Nk and N0
in the back's slots 4 and 5 of two periods. The quotient stage shifts D, Nk
and N0 (up to about 20 cycles), divides in 17, multiplies in slot 6, shifts
the two products right by their exponents (at most 36 cycles), and forms phi0
in slot 6 of the next period.

Flow control
------------

The front takes a new candidate only with a free point bank (four) and while
fewer than three candidates are in the front or waiting for the first stage. The
back takes one only while fewer than two are in the back or waiting for the
solve stage. The quotient stage holds its result on the result port until
``res_ready``, and back-pressure reaches the candidate stream through the
stages without dropping a result.

Latency and throughput
----------------------

These figures are from the Verilator check over vectors generated from the
model, with the candidate stream and circles offered as fast as the unit takes
them.

* With 8 stereo hits a candidate occupies the front and the back for 9 periods
  each, 72 cycles, and the mean interval between results over 231 scan tracks
  was 72.0 cycles. A candidate with N stored hits takes ``8 (N + 1)`` cycles in
  each, and short candidates are held to the slowest per-track stage: runs of
  candidates with 2 and with 4 stereo hits took 63 and 67 cycles per
  candidate.
* From the circle result being taken to the phi-z result, an 8-hit candidate
  took 363 to 394 cycles (median 375) when the unit was otherwise idle. A
  candidate that fails at dispatch took 96 to 117.
* Up to two candidates are held in the intake, three in the front and its
  queue, one in the first stage, two in the back and its queue, and one in
  each of the solve and quotient stages.

Resources
---------

Out of context Yosys maps the unit to about 3,800 LUT4, 1,130 CCU2C, 134
TRELLIS_DPR16X4 (the two queues and the intake store) and 4,560 flip-flops,
with 6 MULT18X18D and one DP16KD, about 6,840 LUT positions when a carry cell
counts as two LUTs and a RAM cell as six. Of these the front takes about 3,100
(the CORDIC 670, the three square roots 300, the two ratio dividers 220), the
back 670, the setup and first stages 420, the solve and quotient stages 1,530,
the intake 260 and the two queues 690. The run record of the out-of-context
timing gives the figures of each run.

Results
=======

=========  ===========================================================
Field      Value
=========  ===========================================================
res_k      ``sat16(K >>> 8)``, k in 2^-16 rad/cm, zero on failure
res_phi0   ``sat16(phi0 >>> 10)``, phi0 in 2^-12 rad, zero on failure
res_flags  see below
stereo     stereo hits of the candidate (codes 1 and 2), saturated at 15
=========  ===========================================================

``res_flags`` puts the phi-z flags of the arithmetic document in bits 7 to 3,
like the circle fitter:

=====  ============  ======================================================
Bit    Name          Meaning
=====  ============  ======================================================
0      FIT_FAIL      copy of ``circ_flags[0]``
1      PHIZ_FAIL     the phi-z fit failed (same as bit 3)
2                    zero
3      FAIL          no result, k and phi0 are zero
4      CIRCLE        the circle fit failed, or its root is below 2^19
5      FEW_HITS      fewer than 2 hits kept, or more than 16 given
6      SINGULAR      Szz1 not positive, or the determinant too small
7      OVERFLOW      K, phi0 or a partial result out of range
=====  ============  ======================================================

Ports
=====

All ports are in clk_eng. A word moves when valid and ready are both high.

==================  ====  =========  ================================================
Port                Dir   Width      Meaning
==================  ====  =========  ================================================
clk_eng, rst_eng    in    1          clock, synchronous reset
cand_valid/ready    in/o  1          candidate stream handshake
cand_last           in    1          last hit of the candidate
cand_x, cand_y      in    24         wire position, s24 in 2^-16 cm
cand_drift          in    8          drift time in ns, drift table address
cand_stereo         in    2          0 axial, 1 stereo+, 2 stereo-
circ_valid/ready    in/o  1          circle result handshake, in candidate order
circ_a, circ_b      in    24         ``a >>> 8``, ``b >>> 8``
circ_flags          in    8          bit 0 FIT_FAIL, the rest unused here
circ_extra          in    48         ``{root[31:0], a[7:0], b[7:0]}``
res_valid/ready     o/in  1          result handshake, in candidate order
res_k, res_phi0     out   16         see Results
res_flags           out   8          see Results
res_stereo_hits     out   4          stereo hits, saturated at 15
drift_we            in    1          drift table write
drift_addr          in    8          drift table address
drift_wdata         in    32         ``{w[16:0], d[14:0]}``
==================  ====  =========  ================================================

Observables for a testbench
===========================

* ``cand_ready`` is low in reset and while both intake banks hold a complete
  candidate. A bank is freed when the last stored hit of its candidate enters
  the front, or when the candidate is sent as a failed head. A candidate with
  no stereo hit at all still needs its ``cand_last`` word.
* ``circ_ready`` is high while the setup stage is idle. The circle results must
  come in candidate order, and the fitter pairs them with the intake banks in
  that order.
* Results come in candidate order, one per candidate, and stay on the port
  until ``res_ready``. K and phi0 at full width are the quotient stage's
  ``out_k`` and ``out_phi0``, which the vectors give as ``result <k1> <k>
  <phi0>``. The crossing z and phi of each kept hit are in the front's phase 7
  registers and in the point store, and match the vectors' ``cross`` lines
  after phi is wrapped around the origin angle.
* The fitter has no control registers and no counters. Dropped hits are not
  counted.
* Reset clears every stage and pending drift write. The drift table and point
  store contents are kept, and the table is not reloaded.
