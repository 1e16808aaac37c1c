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
``phiz_setup``     per-track values from the circle: rw, its shift, a*h, b*h,
                   the origin CORDIC operands
``phiz_front``     crossing, phase, ellipse shift and first-pass sums, 4
                   multipliers
``phiz_cordic``    vectoring CORDIC, four step units in a ring
``phiz_first``     first line K1, normalization and division
``phiz_back``      side, moved point and second-pass sums, 2 multipliers
``phiz_solve``     normalization of the five sums, D, Nk and N0
``phiz_quotient``  K, phic and phi0
``phiz_queue``     small register queue
``phiz_ram``       the block RAM, without read-during-write logic
=================  ==============================================================

It also uses the generic cells ``fit_mult18`` (six instances), ``fit_sqrt``
(three) and ``fit_divider`` (ratio, K1, K and phic).

Operation
=========

A candidate's stereo hits (codes 1 and 2) are stored in an intake bank as the
candidate stream passes. Axial hits, and hits with ``x[23] != x[22]`` or
``y[23] != y[22]``, are not stored, and only the first 16 stereo hits are, but
every stereo hit is counted. The circle result of the same candidate goes to
the setup stage, which needs 34 cycles (one for a failed circle).

The front runs on a period of 6 cycles. In every period it takes one token,
either the head of a track or one stored hit, and every token moves through
eleven phases of one period each. The head comes first and leaves the per-track
values in the track registers of each phase as it passes, so the hits of the
next track follow without a gap. A candidate with N stored hits occupies the
front for N + 1 periods. A candidate that fails before the crossing (circle
failed or root below 2^15, more than 16 stereo hits, fewer than 2 stored) is
sent as a head alone, which carries its flags through every later stage.

The front writes each kept point (z, phi, ellipse shift, drift time) into one
of four point banks in the block RAM and hands the first-pass sums to the
first stage, which divides for K1. The back then takes the kept points again,
on the same period, with a head token carrying K1 and zr. Its sums go to the
solve stage (normalization, then the three s70 results by serial
multiplication over 35 cycles) and on to the quotient stage (numerator shift,
two dividers, then phi0). Results leave in candidate order.

Front phases
------------

=====  ====================================================================
Phase  Work for a hit (for the head)
=====  ====================================================================
0      x*h, y*h, x^2, y^2, the sector, ex, ey, y*h + b*h
1      x*h + a*h, q and p, qw and pw, qw^2 and the first two subtractions
       of ``rw^2 - qw^2`` (the head squares rw instead)
2      the last subtraction, square root start (a negative square drops the
       hit)
3      square root
4      W, L, zeta, zeta * INV_TAN, CORDIC start, ratio division start
       (the head starts the origin CORDIC)
5      z, drift table read, w * z (``|z| > 40960`` drops the hit)
6      d * ratio
7      ellipse shift
8      CORDIC result and the phase before wrapping, w * z * z (high part)
       (the head keeps the CORDIC result as the origin)
9      phi, w * z * z (low part), w * z * phi
10     w * z * phi summed, point store write, Szz, Szf, kept count, zr
=====  ====================================================================

Three square root units take the hits in turn (period number modulo 3), so
each has 18 cycles for its 13, and two ratio dividers take them in even and
odd periods. The CORDIC does one step a cycle in each of its four units and
needs 24 cycles. Its starts come in slot 3 of phase 4, one cycle later in
every third and fourth period of four, which puts every computation in a ring
position of its own (see ``phiz_cordic``).

Multiplier schedule
-------------------

Every multiplier has a fixed task in each slot of the period. The result of a
product issued in slot s is used in slot s + 2. The phase is the phase of the
token that issues the product.

====  =================  =================  ==================  =================
Slot  M0                 M1                 M2                  M3
====  =================  =================  ==================  =================
0     y * h_high (0)     x * x (0)          m1 * INV_TAN (7)    wz_low * z (9)
1     y * h_low (0)      y * y (0)          d * ratio (6)       wz_high * phi_h (9)
2     x * h_high (0)     qw_h * qw_h (1)                        wz_high * phi_l (9)
3     x * h_low (0)      qw_h * qw_l (1)    zeta_h * INV_TAN    wz_low * phi_h (9)
                                            (4)
4                        qw_l * qw_l (1)    zeta_l * INV_TAN    wz_low * phi_l (9)
                                            (4)
5                                           w * z (5)           wz_high * z (8)
====  =================  =================  ==================  =================

That is 20 products per hit on 24 slots. The back uses 11 of its 12 slots:

====  =======================  ========================
Slot  M4                       M5
====  =======================  ========================
0     K1_high * z (0)          w * zc (1)
1     K1_low * z (0)
2     wzc_high * zc (1)        wzc_high * phi_h (1)
3     wzc_low * zc (1)         wzc_high * phi_l (1)
4     w * phi_h (1)            wzc_low * phi_h (1)
5     w * phi_l (1)            wzc_low * phi_l (1)
====  =======================  ========================

The back's phases are 0 (side and moved point, with both ``z + shift - zr``
and ``z - shift - zr`` formed before the side is known), 1 (products) and 2
(sums Sw, Sz, Szz, Sf and Szf). Its point is fetched from the block RAM in the
period before phase 0.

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
1      point word 0, back                   point word 0, front (phase 10)
2      point word 1, back                   point word 1, front (phase 10)
3      drift table, back                    held drift table write
4, 5                                        held drift table write
=====  ===================================  ==============================

A write on ``drift_*`` is held in one register and written in the next slot
that allows it, within 3 cycles. A second write before then replaces the
first, so writes must be at least 4 cycles apart. A table write in the same
cycle as a read of the same entry leaves that read undefined, so the table is
meant to be written while the engine holds no candidate. Point store reads and
writes never meet, because a bank is reused only after the back has read it.

Per-track stages
----------------

All three are sequential and hold one track at a time. The first stage
normalizes one bit a cycle (at most 21 shifts, because Szz is below 2^55) and
divides in 17 cycles, about 45 cycles at most. The solve stage normalizes in up to 11 + 1 + 28 cycles and forms D,
Nk and N0 in 35 cycles, with a hand-over between the two so that they overlap
across tracks. The quotient stage shifts the numerators by 12 + shf - shz and
1 + shf bits (one a cycle, at most 40), divides in 34 cycles on two dividers at
once, and forms phi0 in 20 cycles. Its three steps also overlap across tracks.

Flow control
------------

The front takes a new candidate only with a free point bank (four) and while
fewer than three candidates are in the front or waiting for the first stage. The
back takes one only while fewer than two are in the back or waiting for the
solve stage. Everything after that waits on ``res_ready``, so back-pressure on
the result reaches the candidate stream through the stages and never drops a
result.

Latency and throughput
----------------------

These figures are from the Verilator check over the committed phi-z vectors,
with the candidate stream and circles offered as fast as the unit takes them.

* With 8 stereo hits a candidate occupies the front and the back for 9 periods
  each, 54 cycles, and the mean interval between results over 199 scan tracks
  was 54.0 cycles. A candidate with N stored hits takes ``6 (N + 1)`` cycles in
  each, and short candidates are held to the slowest per-track stage: runs
  of candidates with 2 and with 4 stereo hits took 45 and 43 cycles per
  candidate.
* From the circle result being taken to the phi-z result, an 8-hit candidate
  took up to 390 cycles (median 379) when the unit was otherwise idle. A
  candidate that fails at dispatch took 99 to 134.
* Up to two candidates are held in the intake, three in the front and its
  queue, four between the front and the end of the back, and one in each
  step after that.

Resources
---------

Out of context the unit takes 6 MULT18X18D, one DP16KD, about 13,000 LUTs
and 8,200 flip-flops. Counting a carry cell as two LUTs, the CORDIC takes
about 2,200 LUTs, the three square root units 800, the two ratio dividers 550,
the rest of the front 2,600, the back 900, and the four per-track stages
(setup, first, solve, quotient) 4,200 together.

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
4      CIRCLE        the circle fit failed, or its root is below 2^15
5      FEW_HITS      fewer than 2 hits kept, or more than 16 given
6      SINGULAR      a determinant was not positive
7      OVERFLOW      K, phi0 or a partial result reached 2^31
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
  <phi0>``. The crossing z and phi of each kept hit are in the front's phase
  10 registers and in the point store, and match the vectors' ``cross`` lines
  after phi is wrapped around the origin angle.
* The fitter has no control registers and no counters. Dropped hits are not
  counted.
* Reset clears every stage and pending drift write. The drift table and point
  store contents are kept, and the table is not reloaded.
