=====================
Fitter arithmetic
=====================

Both fitters work on integers only. Every width, shift and rounding below is
exact, and ``model/ocote_model/circle_fit.py`` and
``model/ocote_model/phiz_fit.py`` compute the same bits. The RTL must give the
same results bit for bit, and the vectors in ``tests/cases/fit_*_vectors.txt``
check it.

The circle fit follows the track fitter of "FPGA Online Tracking Algorithm for
the PANDA Straw Tube Tracker" (section II.B): a circle through the origin,
``x^2 + y^2 + a x + b y = 0``, fitted by least squares to the wire positions of
the axial hits with weights ``1/d^2`` (d is the drift radius), then fitted again
after each wire has been moved onto its drift circle, on the side of the first
circle. The phi-z fit follows the same section for the stereo hits.

Notation
========

``>>>`` is an arithmetic shift right, so it rounds towards minus infinity.
``sat18(v)`` limits v to -131071..131071. ``clamp(v, lo, hi)`` limits v to
lo..hi. ``bitlen(m)`` is the number of bits of the unsigned value m (0 for 0,
1 for 1, 17 for 65536). ``isqrt`` is the floor of the square root and ``//``
the floor of an unsigned quotient. A width written ``s35`` is signed two's
complement, ``u17`` unsigned.

Number formats
==============

==========  ========  ==========  ============================================
Quantity    Format    LSB         Notes
==========  ========  ==========  ============================================
x, y in     s24       2^-16 cm    wire position at z = 0, from the hit buffer
X, Y        s18       2^-11 cm    ``x[22:5]``, the position operand
d           u15       2^-15 cm    drift radius, 0.5 cm is 16384
w           u17       1           weight, ``2^17 (d_min / d)^2``
a, b        s32       2^-16 cm    circle parameters, ``|a| < 32768 cm``
root        u32       2^-17 cm    radius R of the fitted circle
pt          u16       1 MeV/c     saturates at 65535
a, b rec    s24       2^-8 cm     ``a >>> 8`` in the track entry
==========  ========  ==========  ============================================

The geometry table puts every wire on a 2^-11 cm grid (geometry document), so
``x[4:0]`` and ``y[4:0]`` are zero and X and Y carry the wire positions
exactly. A hit with ``x[23] != x[22]`` or ``y[23] != y[22]`` (more than 64 cm
out) sets RANGE.

Drift table
===========

Each circle fitter owns a drift table of 256 words, addressed by the drift
time ``t - T0`` in ns, and each phi-z fitter keeps an identical copy. A word is
``{w[16:0], d[14:0]}``. The table is written over the register bus (one 32-bit
register per word, broadcast to every copy) and its default contents come from
``model/tools/gen_drift_table.py``.
Addresses 200 to 255 cannot be reached from a window, and they hold the values
of 200 ns.

The default relation is::

    r(t) = 0.5 cm * (1.6 u - 0.6 u^2),   u = t / 200 ns

so the drift velocity falls from 1.6 times the mean at the wire to 0.4 times at
the wall, and r(200 ns) = 0.5 cm. The radius is clamped below at
``d_min = 0.025 cm`` to bound the weight, which makes the weight range 131071
(d <= d_min) down to 328 (d = 0.5 cm). Both are rounded to nearest::

    d = floor(max(r(t), d_min) * 2^15 + 0.5)
    w = min(floor(2^17 * (d_min / max(r(t), d_min))^2 + 0.5), 131071)

The double-precision fit uses ``1 / max(r(t), d_min)^2`` unrounded.

Hits
====

The finder hands each candidate to the fitters as a list of hits in layer
order, each ``(x, y, t, stereo code)``. The circle fitter takes the axial hits
(code 0) and the phi-z fitter the stereo hits, each in the order received. The
finder attaches at most one straw per layer, so a candidate has 3 to 19 axial
hits and 2 to 8 stereo hits. The widths below hold for up to 32 axial and 16
stereo hits.

Multiplier use
==============

A product is an 18x18 MULT18X18D when both operands fit s18. The fitter's wide
operands are s35, and an s18 by s35 product takes two multipliers. The s35
operand ``q`` is split as ``q = qh * 2^17 + ql`` with ``ql = q[16:0]``, fed as
the s18 value ``{1'b0, ql}``, and ``qh = q[34:17]``. Then::

    p * q = ((p * qh) << 17) + p * ql

is exact. An s35 by s35 product splits both operands and takes four
multipliers. The s28 operands of the circle solve are split the same way, with
``qh = q[27:10]`` and a 10-bit low part ``ql = q[9:0]``, so that
``p * q = ((p * qh) << 10) + p * ql``. The weight w and other unsigned 17-bit values are fed as
``{1'b0, w}``. Every product in this document is kept whole unless a shift is
written, so the only rounding is where a shift or a division appears.

Circle fit, first pass
======================

Per hit the fitter reads ``(d, w)`` from the drift table and forms

============================  ======  ============  ==========
Value                         Width   Multipliers   Depends on
============================  ======  ============  ==========
``xx  = X * X``               u34     1
``yy  = Y * Y``               u34     1
``wy  = w * Y``               s35     1
``rho = xx + yy``             u34                   xx, yy
``wxx = w * xx``              s52     2             xx
``wyy = w * yy``              s52     2             yy
``xwy = X * wy``              s52     2             wy
``wr  = (wxx + wyy) >> 17``   s35                   wxx, wyy
``xwr = X * wr``              s52     2             wr
``ywr = Y * wr``              s52     2             wr
============================  ======  ============  ==========

That is 13 multipliers per hit. A hit with ``rho >= 2^34`` (radius 64 cm or
more) sets RANGE. Each term drops its low 12 bits before it is added::

    Sxx += wxx >>> 12    Syy += wyy >>> 12    Sxy += xwy >>> 12
    Sxr += xwr >>> 12    Syr += ywr >>> 12

``wr`` is formed from the whole ``wxx`` and ``wyy``. Each shifted term is
below 2^39 in magnitude, so with at most 32 hits every sum fits s45. The
rounding is per term, so the order of accumulation is free. Note that ``Sxr``
and ``Syr`` stand for the reference's ``Sxxx + Sxyy`` and ``Sxxy + Syyy``,
which are only ever used as these sums.

In real units ``Sxx`` is in 2^-10 cm^2 and ``Sxr`` in 2^-4 cm^3, both times the
weight unit.

Solve
=====

The sums are brought to s28 with one common shift, found from the largest
magnitude among four of them (``|Sxy|`` cannot exceed the larger of ``Sxx`` and
``Syy``, because the sums are exact)::

    m  = max(Sxx, Syy, |Sxr|, |Syr|)
    sh = max(0, bitlen(m) - 27)
    S' = S >>> sh            for each of the five sums

Then, with six s28 by s28 products (24 multipliers), all kept whole::

    D  = Sxx' * Syy' - Sxy' * Sxy'          s56
    Na = Sxy' * Syr' - Syy' * Sxr'          s56
    Nb = Sxy' * Sxr' - Sxx' * Syr'          s56

For a stiff track through the origin D is a thousandth or less of either of its
products, which is why the operands are s28 and not the 18 bits of one
multiplier (see Precision below).

If ``D <= 0`` the fit sets SINGULAR. Otherwise each parameter is a rounded
quotient of magnitudes::

    q   = (|Na| << 23) // D
    |a| = (q + 1) >> 1
    a   = -|a| if Na < 0 else |a|

and likewise b from Nb. This rounds half away from zero at 2^-16 cm. If either
``|a|`` or ``|b|`` reaches 2^31 (32,768 cm, a pT of about 98 GeV/c) the fit
sets OVERFLOW, which is how a near-singular D shows. The divider needs 33
quotient bits and can be any exact floor divider, for example one restoring
step per cycle.

Radius and pT
=============

The radius and the transverse momentum of a fit are::

    root = isqrt(a * a + b * b)              u32, R in 2^-17 cm
    pt   = (3 * root + 2^15) >> 16           MeV/c, saturated to 65535

``a * a`` and ``b * b`` are s35 by s35 products (8 multipliers for both). The
factor 3 is ``0.3 B`` for B = 2 T with R in cm and pT in MeV/c
(pT = 6 MeV/c per cm of radius, and ``root`` is twice R in 2^-16 cm). A
saturated pt sets PT_SAT, which is not a failure. The isqrt needs 32 result
bits.

Second pass
===========

The second pass moves each wire by its drift radius along the line from the
fitted circle's centre ``(-a/2, -b/2)`` through the wire. A wire inside the
circle moves outwards, a wire outside moves inwards. It uses the first pass's
a, b and root. If ``root < 2^15`` the fit sets RANGE and stops.

Per track::

    k    = bitlen(root) - 16                  so rn is in 2^15..2^16-1
    rn   = root >> k
    inv  = min(2^32 // rn, 131071)            u17, about 2^32 / R
    inv2 = (inv * inv) >> 18                  u17, 1 multiplier

Per hit, with rho kept from the first pass:

==============================================================  ======  ============
Step                                                            Width   Multipliers
==============================================================  ======  ============
``ax  = a * X``,  ``by = b * Y``                                s50     2 + 2
``res = (rho << 5) + ax + by``                                  s52
``outward = res < 0``
``rs  = sat18(res >>> (2k + 6))``                               s18
``t   = clamp((rs * inv2) >>> 17, -16384, 16384)``              s16     1
``g   = 65536 - (t >>> 1)``                                     u17
``f1  = (d * g) >> 14``                                         u17     1
``f2  = (f1 * inv) >> 17``                                      u17     1
``ex  = sat18(((X << 6) + a) >>> k)``, ey from Y and b          s18
negate ex and ey unless outward                                 s18
``px  = ((X << 6) + ((f2 * ex) >>> 15) + 32) >>> 6``, py alike  s18     1 + 1
==============================================================  ======  ============

That is 9 multipliers per hit. ``res`` is the circle's residual
``x^2 + y^2 + a x + b y`` in 2^-27 cm^2, exact, so the side is decided without
rounding. ``t`` is ``res / R^2`` in 2^-16, and ``g`` is the first-order
``1 / sqrt(1 + t)``, the ratio of R to the wire's distance from the centre. The
vector ``(ex, ey)`` is the wire's offset from the centre scaled by ``2^-k``, so
``(ex, ey) * inv * g / 2^32`` is the unit vector and f2 already carries the
drift radius. The displacement is formed in 2^-17 cm and rounded half up to
the 2^-11 cm grid of px and py.

The sums are then formed again from ``(px, py)`` with the same weights, exactly
as in the first pass (13 multipliers per hit, RANGE on ``rho >= 2^34``),
solved, and the second pass's a, b and root give the result. Any SINGULAR,
OVERFLOW or RANGE in the second pass also sets PASS2.

Result and flags
================

=====  =========  ==================================================
Bit    Name       Meaning
=====  =========  ==================================================
0      SINGULAR   D <= 0
1      OVERFLOW   ``|a|`` or ``|b|`` reached 2^31
2      RANGE      hit outside 64 cm, hit count outside 1..32, root < 2^15
3      PASS2      the failure was in the second pass
4      PT_SAT     pt saturated at 65535
=====  =========  ==================================================

A fit fails when SINGULAR, OVERFLOW or RANGE is set. Then a, b, root and pt are
zero, and the track entry's FIT_FAIL bit is set. The track entry holds
``a >>> 8`` and ``b >>> 8``, which always fit s24.

Schedule
========

A track of N axial hits needs 13 N products in the first pass, 22 N in the
second and 65 per track (two solves of 24, two ``a^2 + b^2`` of 8, and inv2).
The simplest schedule runs three sweeps over the hits, one hit per cycle each:

==========  ==================  =====================================
Sweep       Multipliers         Products
==========  ==================  =====================================
first       M0 to M12           xx, yy, wy, wxx (2), wyy (2), xwy (2), xwr (2), ywr (2)
correction  M0 to M8            ax (2), by (2), t, f1, f2, px, py
second      M0 to M12           as the first, on px and py
==========  ==================  =====================================

Within a hit the products form a chain of three (first and second sweep) or
five (correction) multiplier stages, so the sweeps are pipelined across hits.
The free multipliers (M13 to M15 in the sweeps, M9 to M15 in the correction)
can take the solve and radius products of another track in flight. The
multipliers are then busy for about 3 N + 5 cycles per track, 62 cycles for 19
axial hits and 50 for 15. Packing the products of both passes densely would
bring this to ``(35 N + 65) / 16`` cycles, 46 for 19 hits.

The latency of one track adds the divider, isqrt and small divider runs. With
one bit per cycle these are 33 (a and b in parallel), 32 and 17 cycles after
the first pass and 33 and 32 after the second. To keep up with the sweeps the
fitter needs either separate units for the two passes or units that retire two
bits per cycle.

Precision
=========

``model/tests/test_fit_ptbar.py`` compares the fixed-point pt with
``fit_circle_float`` (double precision, unrounded weights, the same two passes)
on a scan of 2,000 helices from the origin in 2 T, pT uniform from 0.2 to
3 GeV/c, random azimuth, charge and dip (cot theta within 1), with drift radii
smeared by 150 um and rounded to whole ns. A track is accepted when both fits
succeed and it has at least 3 axial and 2 stereo hits. The committed settings
regenerate the same tracks, and the test checks their digest.

The settings we varied are the width of the solve operands (the normalized
sums that enter D and the numerators), because that is where the 18-bit fit
of the design review (R3) lost its precision, and the bits each term drops
before the sums. Apart from these only ``wr`` drops bits (17 of them). With
whole terms the solve operands give:

===============  ========  ===================  ==================
Solve operands   Accepted  Beyond 1% in pT      Within 1%
===============  ========  ===================  ==================
s18              1,839     1,340                27.1%
s24              1,886     49                   97.4%
s27              1,886     13                   99.3%
s28 (adopted)    1,886     6                    99.7%
s30              1,886     2                    99.9%
s35              1,886     2                    99.9%
===============  ========  ===================  ==================

Below s30 most misses come from a second-pass side that differs from the
double-precision fit, because a slightly different first circle puts a wire on
the other side. At s28 this is so for 4 of the 6 misses, and from s30 on no
side differs. The two misses left at s30 are tracks of 1.6 and 1.8 GeV/c that
run along a sector gap, with one inner hit and the rest beyond 33 cm. Both
fits put them near 0.35 GeV/c, and at residuals that large the first-order
normalization of the second pass no longer follows the exact one.

We adopt s28 because it is the narrowest width that keeps a clear margin on
the bar. Every s28 product still takes four multipliers, but D and the
numerators shrink from 70 to 56 bits, and with them the accumulators and both
dividers.

The terms then lose little when their low bits are dropped, because the
common shift drops 15 or more bits from the sums of every track of the scan.
With s28 operands:

=============  ===================  ==================
Bits dropped   Beyond 1% in pT      Within 1%
=============  ===================  ==================
0              6                    99.7%
8              6                    99.7%
12 (adopted)   6                    99.7%
16             10                   99.5%
20             17                   99.1%
=============  ===================  ==================

We drop 12, which narrows the five accumulators and the sums buffer from 57
to 45 bits at no cost on the bar.

We also tried rotating each track into the azimuth of its outermost axial
wire (a 256-entry cos and sin table in 2^-16, positions rounded back to the
2^-11 cm grid) ahead of the same fit. With one common shift the rotation does
not help, because the sums across the track are then far smaller than those
along it and keep few bits, and ``x`` and ``x^2`` along the track are still
strongly correlated. This trial counted a failed fixed-point fit as a miss:

===============  ==================
Solve operands   Within 1%, rotated
===============  ==================
s18              21.6%
s20              50.5%
s22              86.3%
s24              96.8%
===============  ==================

The test also runs the scan with s18 solve operands and requires it to miss
the bar, so the comparison is seen to catch the precision loss. Setting
``OCOTE_PTBAR_COUNT`` runs a longer scan from the same seed outside CI. With
10,000 tracks, 46 of the 9,369 accepted are beyond 1% (99.51% within), and
with s18 operands 6,774 of 9,125 are. In 38 of those 46 a second-pass side
differs from the double-precision fit.

For reference, against the true pT the fit (fixed and double alike) has these
median offsets and half widths of the central 68%:

=============  ======  ==============  ================
pT (GeV/c)     Tracks  Median offset   Half width (68%)
=============  ======  ==============  ================
0.2 to 0.9     480     -0.4%           2.0%
0.9 to 1.6     470     -2.7%           5.2%
1.6 to 2.3     467     -6.6%           8.9%
2.3 to 3.0     469     -12.4%          11.2%
=============  ======  ==============  ================

The low bias at high pT comes from wrong sides in the second pass. With the
sides and directions taken from the true circle, the median offset from 2.3 to
2.6 GeV/c falls to -0.4%.

Phi-z fit
=========

The phi-z fitter (variant A) takes the stereo hits of a candidate and the
circle of the second pass. For each stereo wire it finds the z at which the
wire crosses the helix cylinder and the phase phi of that point around the
circle centre, measured counterclockwise from the direction of the origin. It
then fits ``phi = K z + phi0`` with weights w, as in "FPGA Online Tracking
Algorithm for the PANDA Straw Tube Tracker" (section II.B), in two passes.

The first pass fits ``phi = K z`` through the origin, as the circle does. The
second pass moves each point along z to the end of its drift ellipse on the
side of the first line and fits both K and phi0. We tried a free first line
too, as the reference describes. It is too loose over eight stereo layers to
pick the sides (half width of cot theta 3.1 and of z0 85 cm, against 0.49 and
14 cm with the first line through the origin, double precision, 946 tracks).
The ellipse is taken as untilted, so the point keeps its phase.

The arithmetic is sized for a small fitter in every engine. The crossing
works in units that scale with the radius, so that rw has 24 bits for every
circle, the phase comes from an eight-step CORDIC finished by one product,
and the second line is solved on 18-bit sums centred on the heaviest hit, so
one multiplier forms each product.

Each stereo layer lies in the plane of its sector, and its wires lean along
the layer by 2.9 degrees. We therefore work in the sector frame, with normal
``n`` and lateral direction ``u``:

===========  ===================================  ====================================
Sector       n = (cos, sin)                        rule on the grid position X, Y
===========  ===================================  ====================================
0            (1, 0)                                ``3 Y^2 < X^2`` and ``X > 0``
1            (1/2, sqrt(3)/2)                      ``3 Y^2 >= X^2``, ``Y > 0``, ``X >= 0``
2            (-1/2, sqrt(3)/2)                     ``3 Y^2 >= X^2``, ``Y > 0``, ``X < 0``
3            (-1, 0)                               ``3 Y^2 < X^2`` and ``X <= 0``
4            (-1/2, -sqrt(3)/2)                    ``3 Y^2 >= X^2``, ``Y <= 0``, ``X < 0``
5            (1/2, -sqrt(3)/2)                     ``3 Y^2 >= X^2``, ``Y <= 0``, ``X >= 0``
===========  ===================================  ====================================

``u = (-sin, cos)``. ``sqrt(3)/2`` is kept in 2^-34 as two 17-bit halves,
``H_HIGH = 113511`` and ``H_LOW = 89355``.

Formats
-------

==========  ========  ============  ==========================================
Quantity    Format    LSB           Notes
==========  ========  ============  ==========================================
z           s18       2^-9 cm       crossing z, ``|z| <= 80 cm``
phi         s25       2^-22 rad     phase, -pi..pi
K           s32       2^-24 rad/cm
phi0        s32       2^-22 rad
k rec       s16       2^-16 rad/cm  ``sat16(K >>> 8)`` in the track entry
phi0 rec    s16       2^-12 rad     ``sat16(phi0 >>> 10)`` in the track entry
==========  ========  ============  ==========================================

``pi`` is 13176795 and ``2 pi`` is 26353589 in 2^-22 rad, ``1/tan(2.9 deg)``
is ``INV_TAN = 80856`` in 2^-12, and ``sat16`` limits to -32768..32767.
``v >> s`` with a negative s means ``v << -s``.

Per track
---------

A circle that failed, or whose root is below 2^19 (R below 4 cm, too small to
reach a stereo layer), sets CIRCLE. Otherwise, with a, b and root from the
circle fit::

    sh     = bitlen(root) - 24                   -4..8
    rw     = root >> sh                          2^23..2^24-1
    aw     = a >> sh,  bw = b >> sh               the centre offset in work units
    scale  = 652039506 // (rw >> 10)             u17
    origin = cordic(bw, aw)

A work unit is 2^(sh-17) cm. 652039506 is ``floor(2^40 / G) >> 10`` with
``G`` the gain of the eight CORDIC steps, 1.6467435, so scale is about
``2^40 / (G rw)`` to 14 bits.

The CORDIC takes (y, x), whose length must be close to rw, drops two bits, and
returns the angle of (x, y) in 2^-22 rad::

    x = x >>> 2,  y = y >>> 2,  angle = 0
    if x < 0 and y >= 0:  (x, y, angle) = (y, ~x, pi >> 1)
    if x < 0 and y < 0:   (x, y, angle) = (~y, x, -(pi >> 1))
    for i in 0..7:
        if y >= 0:  (x, y, angle) = (x + (y >>> i), y - (x >>> i), angle + ATAN[i])
        else:       (x, y, angle) = (x - (y >>> i), y + (x >>> i), angle - ATAN[i])
    angle = angle + ((y * scale + 2^15) >>> 16)

with ``ATAN[i] = floor(atan(2^-i) * 2^22 + 0.5)``. x and y stay within s24, and
the last y, the residual, fits s18. The last step replaces the remaining
angle, below atan(2^-7), by the residual over ``G rw / 4``, which is the length
x has reached. The error of this is below 2^-19 rad. The quarter turn negates
by ones' complement, which is one LSB off and needs no adder.

Crossing
--------

Per stereo hit, with X and Y as in the circle fit:

==========================================================================================  ======  ============
Step                                                                                        Width   Multipliers
==========================================================================================  ======  ============
sector from ``X * X`` and ``Y * Y``                                                                 1 + 1
``ex = ((X << 6) >> sh) + aw``,  ``ey = ((Y << 6) >> sh) + bw``, dropped beyond s26         s26     1 + 1
``exh = ex * sqrt(3)/2``, ``eyh`` alike, see below                                          s27     3 + 3
q and p from the table below, dropped unless ``-2^24 <= q < 2^24``                          s25
``W = isqrt(rw * rw - q * q)``, dropped if negative                                         u24     3
``L  = W`` if ``p >= 0`` else ``~W``
``zeta = (((L - p) << (sh + 4)) + 64) >> 7``, dropped beyond s18                            s18     2
``z  = (zeta * (+-INV_TAN) + 2^16) >> 17``, minus for code 2, dropped if ``|z| > 40960``    s18     1
``phi = wrap(cordic(L, q) + SECTOR_ANGLE[s] - origin)``                                     s25     1
``ratio = min(((rw >> 10) << 12) // (W >> 10), 16383)``, 16383 if ``W >> 10`` is 0            u14
==========================================================================================  ======  ============

The product with ``sqrt(3)/2`` leaves out its low by low part, so with
``eh = ex >> 17`` and ``el = ex & (2^17 - 1)``::

    exh = eh * H_HIGH + ((el * H_HIGH + eh * H_LOW) >> 17)

q and p are formed for sectors 0 to 2 and mirrored for 3 to 5, with a ones'
complement (``~v = -v - 1``) where the sign turns:

======  ========================  ========================
Sector  q                         p
======  ========================  ========================
0       ex                        ey
1       (ex >> 1) + eyh           (ey >> 1) - exh
2       ~((ex >> 1) - eyh)        ~((ey >> 1) + exh)
3       ~ex                       ~ey
4       ~((ex >> 1) + eyh)        ~((ey >> 1) - exh)
5       (ex >> 1) - eyh           (ey >> 1) + exh
======  ========================  ========================

``(q, L)`` is the crossing point relative to the circle centre in the sector
frame, in work units, so ``L - p`` is how far along ``u`` the wire has moved
at the crossing. zeta is that distance in 2^-14 cm, and z is ``zeta /
tan(2.9 deg)`` with the sign of the stereo code. ``SECTOR_ANGLE`` is 0,
4392265, 8784530, 13176795, -8784530 and -4392265 for sectors 0 to 5, and
``wrap(v) = ((v + pi) mod 2 pi) - pi`` with a non-negative remainder.
``ratio`` is R over the lateral distance W in 2^-12, the factor by which a
lateral drift distance grows along the layer, taken from the top 14 bits of
both. L takes ``-W`` as its ones' complement, one work unit off, for the same
reason as the CORDIC.

The product with ``sqrt(3)/2`` needs its 34 bits. With a 17-bit constant the
frame is off by 2^-18 of the radius, which moved z by up to 3 LSB and doubled
the median difference of K from double precision.

First pass
----------

With the drift table's w and d for each kept hit::

    wz   = (w * z + 2^15) >> 16            s18   1 multiplier
    phs  = phi >> 7                        s18, phi in 2^-15 rad
    Szz1 += wz * z                         s37   1
    Szf1 += wz * phs                       s38   1

and the ellipse shift of the second pass::

    shift = ((((d * ratio) >> 12) * INV_TAN) + 2^17) >> 18      u16, 2 multipliers

``shift`` is the half major axis of the drift ellipse, ``d / tan(2.9 deg)``
grown by ``ratio``, in 2^-9 cm. wz is rounded to 18 bits, so that each term of
the two sums is one product. Only the ratio of the sums is used, for the
sides, so the scale of wz does not matter, and Szz1 is never negative.

Fewer than 2 kept hits set FEW_HITS, and ``Szz1 <= 0`` sets SINGULAR. Szz1 and
Szf1 are then shifted right together, one bit at a time, until Szz1 is below
2^17 and Szf1 lies in -2^17..2^17-1, which gives A and B (s18). The first line
is ``phi = K1 z`` with ``K1 = B / A``, which is never formed.

The second line is centred on the kept hit of the largest w, the first of
them on a tie, with its z before the move (zm) and its phi (phim).

Second pass
-----------

Per kept hit::

    r    = phs * A - z * B                                   2 multipliers
    side = +1 if (r >= 0) == (B >= 0) else -1
    zc   = z + side * shift - zm                             s18
    phc  = (phi - phim) >> 5                                 s18, phi in 2^-17 rad

A ``phc`` outside s18 (a phase more than 1 rad from the centre) sets OVERFLOW.
Then::

    wz  = w * zc                                         s35   1 multiplier
    Sw  += w                                             u21
    Sz  += wz                                            s39
    Sf  += w * phc                                       s39   1
    Szz += 2 (wh * zc) + ((wl * zc + 2^15) >> 16)        s41   2
    Szf += 2 (wh * phc) + ((wl * phc + 2^15) >> 16)      s41   2

with ``wh = wz >> 17`` and ``wl = wz & (2^17 - 1)``. Szz and Szf are thus kept
in 2^-16 of the exact sums, with the low part of each term rounded. Sw, Sz and
Sf are exact. A single rounding of wz to 18 bits, as in the first pass, loses
too much here because the centred zc is small. With wz rounded to a multiple
of 2^16 the median difference of K from double precision rose to 0.23%, and to
0.75% with a multiple of 2^18. The sums are brought to 18 bits, one bit at a
time in this order::

    Sz >>= 8,  Sf >>= 8               to the scale of Szz and Szf
    while Sw >= 2^17:                 all five >>= 1
    while Szz >= 2^17:                Szz >>= 2, Sz >>= 1, Szf >>= 1, shz += 1
    while Sf or Szf is outside s18:   Sf >>= 1, Szf >>= 1, shf += 1

and Sz must then lie in s18, or OVERFLOW is set. With these values::

    T  = Sw * Szz
    D  = T - Sz * Sz                   s37
    Nk = Sw * Szf - Sz * Sf            s37
    N0 = Szz * Sf - Sz * Szf           s37

If ``D < 2^16`` or ``D <= T >> 14`` the fit sets SINGULAR, because the reduced
sums then no longer determine the line. Centring on the heaviest hit keeps D
near T for real tracks, about as well as the weighted means would without
their two divisions. With the first kept hit as the centre instead, the
18-bit sums raise the median difference of K from double precision from
0.076% to 0.108%, and leave only 93% of the tracks within 1%.

D is shifted right to 2^16..2^17-1 (``D' = D >> e``). Nk and N0 are shifted
right, or left, until their magnitude is in 2^16..2^17, that is until they lie
in -2^17..-2^16-1 or 2^16..2^17-1 (zero stays zero), which gives ``Nk' = Nk >>
ek`` and ``N0' = N0 >> e0`` with ek and e0 counting right shifts. Then::

    rec  = (2^33 - 1) // D'                                          u17
    K    = scaled(Nk' * rec, ek - e + shf - shz - 17)
    phic = scaled(N0' * rec, e0 - e + shf - 20)
    phi0 = phim + phic - ((K * zm) >>> 11)                           2 multipliers

where ``scaled(v, x)`` is 0 for v = 0, fails for ``x >= 0``, and is otherwise
``v >>> -x``, rounded down. The 8 bits dropped from Sz and Sf come back in the
exponent of phic. K, phic or phi0 outside s32 sets OVERFLOW, as does a failing
``scaled``.

Flags
-----

======  ==========  ==================================================
Bit     Name        Meaning
======  ==========  ==================================================
0       FAIL        no result, k and phi0 are zero. On the track,
                    PHIZ_FAIL means that the phi-z fit failed on a
                    circle that did not, and it is clear when FIT_FAIL
                    is set
1       CIRCLE      the circle fit failed, or its root is below 2^19
2       FEW_HITS    fewer than 2 hits kept, or more than 16 given
3       SINGULAR    Szz1 not positive, or D too small
4       OVERFLOW    K, phi0 or a partial result out of range
======  ==========  ==================================================

A hit is dropped, and counted, when its layer does not meet the circle, when
its crossing is more than 80 cm out, when it is more than 64 cm out in x or
y, or when one of the range checks of the crossing table fails.

Schedule
--------

Per hit the fitter needs 22 multiplier products in the first pass (sector 2,
work units 2, ``sqrt(3)/2`` 6, ``q * q`` 3, zeta and z 3, CORDIC 1, sums 3,
shift 2) and 8 in the second (side 2, sums 6). Per track the second solve
takes 6 products and K, phic and phi0 4. On six multipliers this is 5 cycles
per hit.

The iterative parts are the isqrt (24 result bits), the CORDIC (8 steps) and
the ratio divider (14 quotient bits) per hit, at one step a cycle, and per
track the CORDIC for ``origin``, the division for ``scale`` (17 bits) and the
reciprocal (17 bits). A hit every 8 cycles then needs three isqrt units, two
ratio dividers and one CORDIC, and a candidate with 8 stereo hits takes 72
cycles.

Phi-z precision
---------------

On the same scan (1,875 tracks with both phi-z fits successful), the
fixed-point K is within 0.076% of the double-precision K at the median and
within 1% on 96.5% of the tracks (1,809). The sides agree on all but two
tracks.

The narrower arithmetic of the first-pass sums, the second-pass Szz and Szf,
``scaled``, the CORDIC's quarter turn and L moved these figures, one change at
a time in this order:

=============================================  ========  =========  ===========
Arithmetic                                     Median    Within 1%  Sides apart
=============================================  ========  =========  ===========
exact sums, ``scaled`` rounded half up         0.0778%   1,808      1
first-pass terms from wz in 18 bits            0.0778%   1,807      2
Szz and Szf in 2^-16, low parts rounded        0.0777%   1,806      2
``scaled`` rounded down                        0.0777%   1,806      2
CORDIC quarter turn by ones' complement        0.0778%   1,806      2
``L = ~W``                                     0.0755%   1,809      2
=============================================  ========  =========  ===========

The figures come from the model of this working tree, with the command given
in the run record of the phi-z arithmetic. The model test takes the first 600
tracks of the scan, of which 567 have both fits. There the median went from
0.0687% to 0.0686% and the share within 1% from 95.4% to 95.2%, close to the
test's limit of 95%.

Against the truth the fit is weak, as expected from eight stereo layers 7 cm
deep:

=============  ======  ========================  ========================  ==================
pT (GeV/c)     Tracks  cot theta, half width      pz, half width            z0, half width
=============  ======  ========================  ========================  ==================
0.2 to 0.9     476     0.455                     226 MeV/c                 12.8 cm
0.9 to 1.6     468     0.614                     629 MeV/c                 16.5 cm
1.6 to 2.3     462     0.588                     864 MeV/c                 15.2 cm
2.3 to 3.0     469     0.636                     1,252 MeV/c               16.8 cm
=============  ======  ========================  ========================  ==================

Half widths are of the central 68% of fixed-point results less the truth.
cot theta is ``-q / (R K)`` with the true charge q and the fitted radius, z0 is
``-phi0 / K``, and pz is the fitted pT times cot theta. The table was made
before the changes above. A rerun of the arithmetic before and after them,
with the same selection, moved no half width by more than 0.001 in cot theta,
1 MeV/c in pz or 0.1 cm in z0.
