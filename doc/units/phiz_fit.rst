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
``phiz_setup``     per-track values from the circle: sh, rw, aw, bw and the
                   CORDIC scale
``phiz_front``     crossing, phase, ellipse shift and first-pass sums, 4
                   multipliers
``phiz_sqrt``      isqrt, two root bits a cycle (two in the front)
``phiz_cordic``    vectoring CORDIC, eight steps on one step unit
``phiz_divider``   restoring divider, one or two quotient bits a cycle (the
                   ratio divider in the front takes two, the ones in setup and
                   quotient one)
``phiz_first``     first line, reduction of Szz1 and Szf1 to A and B
``phiz_back``      side, moved point and second-pass sums, 2 multipliers
``phiz_solve``     reduction of the five sums, D, Nk and N0
``phiz_quotient``  reciprocal of D, K, phic and phi0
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
six phases of one period each. The head comes first. It enters as a hit at
x = y = 0 in sector 0 (the intake reads zeros for it), so its q and p are the
scaled centre (aw, bw), and on its way it squares rw and runs the CORDIC for
the origin angle. It also leaves the per-track values in the track registers
of each phase, so the hits of the next track follow without a gap. A
candidate with N stored hits occupies the front for N + 1 periods. A
candidate that fails before the crossing (circle failed or root below 2^19,
more than 16 stereo hits, fewer than 2 stored) is sent as a head alone, which
carries its flags through every later stage.

The front writes each kept point (z, ellipse shift, phi, drift time) into one
of four point banks in the block RAM, keeps the first hit of the largest
weight as the centre of the second line, and holds the two first-pass sums
until the first stage takes them. The first stage reduces them to A and B and
leaves them in its output registers for the back. The back then takes the
kept points again, on the same period, with a head token carrying A and B,
and reads the centre from the track table. It holds its five sums until the solve stage takes them (reduction
to 18 bits, then D, Nk and N0 on the back's multipliers), and the quotient
stage forms the reciprocal, K, phic and phi0. Results leave in candidate
order.

Front phases
------------

=====  ====================================================================
Phase  Work for a hit (for the head)
=====  ====================================================================
0      the sector (``3 Y^2 < X^2`` from the products in slot 1), ex and ey,
       their products with ``sqrt(3)/2``, q and p
1      ``rw^2 - q^2`` (the head squares rw), root start in slot 4
2      square root
3      L and ``L - p``, CORDIC start, ratio division start (the head starts
       the CORDIC on aw and bw, which it carries in place of L)
4      zeta, z, drift table read, ``w * z``, the CORDIC's last product, the
       ellipse shift (``d * ratio``, then ``m1 * INV_TAN``)
5      phi, the products of the two sums, the centre of the second line,
       point store write
=====  ====================================================================

Two square root units take the hits in turn (even and odd periods). Each
does two root bits a cycle, so a root started in slot 4 of phase 1 is
complete in slot 1 of phase 3 and held there until the same unit starts
again. The ratio divider does two quotient bits a cycle and is complete in
slot 4 of phase 4, where ``d * ratio`` is issued. The CORDIC does one step a
cycle and is free again after 8.

The phase is wrapped on one adder. Phase 4 forms the sector offset plus pi,
and phase 5 adds the CORDIC angle in slot 0, adds or removes 2 pi in slot 1,
removes 2 pi once more if needed in slot 2 and removes pi in slot 3, which
gives the same phi as the arithmetic document's wrap.

Multiplier schedule
-------------------

Every multiplier has a fixed task in each slot of the period. The result of a
product issued in slot s is used in slot s + 2. The phase is the phase of the
token that issues the product, and -1 is the period in which the token is
presented. A free slot drives zeros.

====  ======================  ======================  ======================  ======================
Slot  M0                      M1                      M2                      M3
====  ======================  ======================  ======================  ======================
0     qh * qh (1)             qh * ql (1)             ql * ql (1)
1                             wz * z (5)              ql * ql (1)             zeta * slope (4)
2     eyl * H_HIGH (0)        exl * H_HIGH (0)        exh * H_LOW (0)         eyh * H_LOW (0)
3                                                     exh * H_HIGH (0)        eyh * H_HIGH (0)
4     d * ratio (4)                                   wz * phs (5)
5                                                     residual * scale (4)    w * z (4)
6     m1 * INV_TAN (4)                                dh * 2^(sh+4) (3)       dl * 2^(sh+4) (3)
7     X * X (-1)              Y * Y (-1)              X * xscale (-1)         Y * xscale (-1)
====  ======================  ======================  ======================  ======================

That is 23 products per hit on 32 slots. ``w * z`` is rounded to 18 bits
(wz) as it is taken in slot 7, Szz1 takes ``wz * z`` in slot 3 and Szf1
``wz * phs`` in slot 6. ``ql * ql`` is issued a second time in slot 1, so that
its product is still on the multiplier output in slot 3, where ``q * q`` is
completed, and need not be held. The back uses its two multipliers in slots 0
to 3, and lends them to the solve stage in slots 4 and 5 and to the quotient
stage in slots 6 and 7:

====  ======================  ======================
Slot  M4                      M5
====  ======================  ======================
0     w * zc (1)              w * phc (1)
1     phs * A (0)             z * B (0)
2     wzl * zc (1)            wzl * phc (1)
3     wzh * zc (1)            wzh * phc (1)
====  ======================  ======================

The back's phases are 0 (side and moved point, with both ``z + shift - zm``
and ``z - shift - zm`` formed before the side is known) and 1 (products and
the five sums). Sw, Sz and Sf take their terms in slot 2, Szz and Szf the
rounded low parts in slot 4 and the high parts, doubled, in slot 5. The point
of a token is read from the block RAM straight into the phase 0 registers in
slots 2 and 3 of the period before phase 0, once the token ahead has used
them.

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
0      drift table, front (phase 4)         held drift table write
1      point word 0, back                   held drift table write
2      point word 1, back                   held drift table write
3      drift table, back                    held drift table write
4, 5                                        held drift table write
6                                           point word 1, front (phase 5)
7                                           point word 0, front (phase 5)
=====  ===================================  ==============================

A write on ``drift_*`` is held in one register and written in the next slot
that allows it, within 3 cycles. A second write before then replaces the
first, so writes must be at least 4 cycles apart. A table write in the same
cycle as a read of the same entry leaves that read undefined, so the table is
meant to be written while the engine holds no candidate. Point store reads and
writes never meet, because a bank is reused only after the back has read it.

Track table
-----------

Candidates pass every stage in order, so each stage counts the candidates it
has taken and finds its own entry in a table of 16 entries in LUT RAM, more
than the eight candidates that the unit holds between the front and the
result port. The flags are written when the front takes the candidate and
read by the first stage, the stereo count and FIT_FAIL are written at the same
time and read for the result word, and the centre (z and phi of the heaviest
hit) is written when the front finishes. The back reads the centre in slot 1
for its phase 0 token, which belongs to the last candidate it took, and the
quotient stage reads it in slot 6.

Per-track stages
----------------

All of them are sequential and hold one track at a time. The first stage
shifts Szz1 and Szf1 one bit a cycle, at most 20 cycles, and moves A, B, the
count and the flags to its output registers, where they wait for the back. The
solve stage takes Sz and Sf without their low 8 bits, shifts the five sums in
up to 4 + 12 + 23 cycles and then forms D, Nk and N0 in the back's slots 4 and
5 of two periods. The quotient stage shifts D, Nk and N0 (up to about 20
cycles), divides in 17, multiplies in slot 6, shifts the two products right
by their exponents in the registers of Nk and N0 (at most 36 cycles), adds
phi_ref in slot 6 and forms phi0 in slot 0 of the next period.

Flow control
------------

There are no queues between the stages. The front holds its sums, the kept
count and the centre until the first stage takes them, and the next head
clears the sums in slot 3 of its phase 5. So the front takes a new candidate
only with a free point bank (four), and then only when no candidate in the
front is still to be taken by the first stage, or when one is and the first
stage is idle, which then takes it as soon as it is finished. The back and the
solve stage follow the same rule: the back holds its sums and flags until the
solve stage takes them, the next head clears them in its phase 1 (slots 2 to
5), and the back takes a candidate from the first stage only when none is
waiting for the solve stage, or one is and the solve stage is idle. A head
keeps its flags in a register of its own as it enters phase 1, because a
failed candidate is a head alone and the next head may already have replaced
the flags of phase 0. The solve stage holds its result until the quotient
stage takes it, and the quotient stage holds its result on the result port
until ``res_ready``, so back-pressure reaches the candidate stream through the
stages without dropping a result.

Latency and throughput
----------------------

These figures are from the unit testbench (``tb/unit/phiz_fit/run.sh``) over
vectors generated from the model, with the candidate stream and circles
offered as fast as the unit takes them.

* With 8 stereo hits a candidate occupies the front and the back for 9 periods
  each, 72 cycles, and the mean interval between results of identical 8-hit
  candidates was 72.0 cycles. Over the 219 scan tracks the mean interval was
  70.4 cycles. A candidate with N stored hits takes ``8 (N + 1)`` cycles in
  each, and short candidates are held to the slowest per-track stage: runs of
  candidates with 2 and with 4 stereo hits took 59.7 and 65.9 cycles per
  candidate.
* From the circle result being taken to the phi-z result, an 8-hit candidate
  took 321 to 347 cycles when the unit was otherwise idle. A candidate with a
  failed circle took 81.
* Up to two candidates are held in the intake, two in the front (one of them
  finished and waiting for the first stage), two in the first stage (one in
  its output registers), two in the back, and one in each of the solve and
  quotient stages. The testbench saw at most 8 in flight.

Resources
---------

Out of context Yosys maps the unit to 3,510 LUT4, 923 CCU2C, 38
TRELLIS_DPR16X4 (the intake store and the track table) and 3,137 flip-flops,
with 6 MULT18X18D and one DP16KD, 5,584 LUT positions when a carry cell counts
as two LUTs and a RAM cell as six. nextpnr places it at 133.6 MHz with seed 1
and 129.3 MHz with seed 2 (``--placer static``), and both worst paths run
through a step of a square root unit. The figures are from ``make ooc
UNIT=phiz_fit FREQ=120`` with ``SEED=1`` and ``SEED=2``, on the phi-z sources
of the working tree.

Synthesized with its hierarchy kept (5,789 positions and 3,153 flip-flops,
because no logic is shared across the module boundaries), the blocks take:

=====================  =========  ===========
Block                  Positions  Flip-flops
=====================  =========  ===========
front, own logic       1,633      1,252
CORDIC                 480        76
two square roots       318        202
ratio divider          167        58
setup with divider     245        185
intake                 261        69
first stage            127        136
back                   695        443
solve                  557        324
quotient with divider  938        292
top level              368        116
=====================  =========  ===========

The run record of the phi-z arithmetic gives the figures before and after each
change.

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
1      PHIZ_FAIL     the phi-z fit failed (same as bit 3). The engine clears
                     the track's PHIZ_FAIL when FIT_FAIL is set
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
  <phi0>``. The crossing z and phi of each kept hit are in the front's phase 5
  registers and in the point store, and match the vectors' ``cross`` lines
  after phi is wrapped around the origin angle.
* The fitter has no control registers and no counters. Dropped hits are not
  counted.
* Reset clears every stage and pending drift write. The drift table and point
  store contents are kept, and the table is not reloaded.
