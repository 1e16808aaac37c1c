=============
Circle fitter
=============

The circle fitter takes one track candidate at a time from the finder, fits
the circle ``x^2 + y^2 + a x + b y = 0`` through the origin to its axial hits
with weights ``1/d^2``, moves each wire onto its drift circle, fits again and
returns a, b and pT. Every width, shift and rounding is the one of the
arithmetic document (Fitter arithmetic), and the fitter gives the same bits as
its model. It runs in ``clk_eng`` and is the same in both variants.

The fitter is ``rtl/core/circle_fit.sv`` with these submodules:

==================  ==========================================================
Module              Contents
==================  ==========================================================
``circle_sweep``    hit sweeps on M0 to M12: first pass, correction, second pass
``circle_solve``    common shift of the five sums, D, Na and Nb on M13 to M15
``circle_divide``   a = Na / D and b = Nb / D, rounding, OVERFLOW
``circle_radius``   a^2 + b^2 on M13 to M15 and its square root
``circle_inverse``  k and the inverse radius after the first pass, pT after the
                    second
``fit_mult18``      one MULT18X18D with its input and output registers
``fit_divider``     restoring divider, one or two quotient bits per cycle
``fit_sqrt``        digit-by-digit square root, one or two root bits per cycle
``sdp_ram``         the drift table (one DP16KD)
==================  ==========================================================

The ``fit_*`` cells are generic and can be reused by the phi-z fitter.

Track flow
==========

A candidate arrives as a stream of hits in layer order, axial and stereo, and
``cand_last`` marks its last hit. The fitter keeps four track contexts in a
ring. Each context owns a bank of 32 entries in the hit store, and the hits of
a candidate go to the context under the fill pointer. Only axial hits are
stored, with ``X = x[22:5]`` and ``Y = y[22:5]``. The positions ``{Y, X}`` go
to a DP16KD (128 of its 512 words of 36 bits) and the drift times to a 128 by
8 distributed RAM, because the 44 bits of a hit do not fit one DP16KD. Stereo
hits are taken and dropped. When the last hit is taken the context waits for
the sweep unit, or it is finished at once with RANGE when the candidate has no
axial hit, more than 32 axial hits, or an axial hit with ``x[23] != x[22]`` or
``y[23] != y[22]``.

A track then passes through these stages, each of which works on one track at
a time and hands it on with a valid and ready handshake:

1. The sweep unit runs the first pass and delivers the five moment sums.
2. ``circle_solve`` forms D, Na and Nb. D <= 0 sets SINGULAR.
3. ``circle_divide`` forms a and b. A quotient that reaches 2^31 sets
   OVERFLOW.
4. ``circle_radius`` forms ``root = isqrt(a^2 + b^2)``.
5. ``circle_inverse`` checks ``root >= 2^15`` (RANGE otherwise) and forms k
   and the inverse radius, which the context keeps.
6. The sweep unit runs the correction and the second pass.
7. Stages 2 to 4 run again, and ``circle_inverse`` forms pT.

A track that fails in a stage skips the work of every later stage but still
passes through them, and its context is finished with zero results. The sweep unit
takes second-pass work ahead of first-pass work and, within each kind, the
oldest context first. Results leave strictly in candidate order, from the
context under the output pointer, so a fast track waits for an older slow one.
A context is free again when its result has been taken.

Sweep unit
==========

The sweep unit issues one beat per cycle into a pipeline of 19 stages. A beat
reads one hit from the hit store (stage 1, the read register of the position
RAM) and its drift table word (stage 2), and the products follow at fixed
stages. The point store is read into a register of its own at stage 1, and the
second pass takes its positions from there. There are three kinds of beat:

* accumulation beats, one per hit, for the first pass (positions from the hit
  store) and the second pass (positions from the point store),
* one setup beat at the start of the second pass, which squares the inverse
  radius (``inv2 = (inv * inv) >> 18``),
* correction beats, one per hit, which move the wire and write the point
  ``(px, py)`` into the point store at stage 19.

Every product operand is a flop, and every product lands in the multiplier's
output register, two cycles after its operands were presented. Wide products
are split as the arithmetic document describes and summed in a registered
adder in the next stage. The multipliers are used as follows (stage is the
stage whose flops feed the operands):

====  ===================  =====  ==========================  =====
Mult  Accumulation beat    Stage  Correction or setup beat    Stage
====  ===================  =====  ==========================  =====
M0    X * X                2      X * X, setup inv * inv      2
M1    Y * Y                2      Y * Y                       2
M2    w * Y                2      none
M3    w * xx high          4      a high * X                  2
M4    w * xx low           4      a low * X                   2
M5    w * yy high          4      b high * Y                  2
M6    w * yy low           4      b low * Y                   2
M7    X * wy high          4      rs * inv2 (t)               9
M8    X * wy low           4      none
M9    X * wr high          8      f2 * ex                     16
M10   X * wr low           8      f2 * ey                     16
M11   Y * wr high          8      d * g (f1)                  12
M12   Y * wr low           8      f1 * inv (f2)               14
====  ===================  =====  ==========================  =====

The correction forms ``xx + yy`` again rather than keeping rho from the first
pass. Every term enters its 45-bit accumulator without its low 12 bits. Sxx,
Syy and Sxy are accumulated at stage 7 and held at stage 8, Sxr and Syr at
stage 11, and the five sums leave at stage 12 of the last beat.

Because a correction beat uses M7, M9 to M12 later in the pipeline than an
accumulation beat, the issue logic keeps these gaps:

* the first accumulation beat comes at least 9 cycles after the last
  correction beat,
* the setup beat comes at least 3 cycles after the last accumulation beat,
* the last beats of two accumulation jobs are at least 4 cycles apart, so the
  held sums are not overwritten before they leave,
* a second-pass accumulation beat for hit j waits until point j has been
  written.

A sweep job starts only while fewer than two jobs hold or will hold an entry
of the two-entry sums buffer in front of ``circle_solve``, because the sweep
pipeline cannot stall.

Solve, divide, radius
=====================

``circle_solve`` works on the head entry of the sums buffer in place. It
finds the common shift from the bit length of
``(Sxx | Syy | |Sxr| | |Syr|) >> 27`` and passes the sums one per cycle
through a single shifter, and it releases the entry once the last sum has
entered the shifter. The magnitudes of Sxr and Syr are formed from their top
18 bits, inverted for a negative sum and incremented only when the low 27 bits
are zero. The six s28 products are then formed in eight cycles on M13, M14 and
M15, which accumulate D, Na and Nb in 56-bit registers. Each operand is split
into a high s18 (bits 27 to 10) and a low u10. Step ``2p`` adds part p of
``Sxx*Syy``, ``Sxy*Syr`` and ``Sxy*Sxr`` and step ``2p + 1`` subtracts part p
of ``Sxy*Sxy``, ``Syy*Sxr`` and ``Sxx*Syr``, for the parts high by high, high
by low, low by high and low by low in that order. The accumulators are
shifted left by 10 bits before steps 2 and 6, where the weight of the parts
drops, so no partial product needs to be placed.

``circle_divide`` runs two ``fit_divider`` cells side by side, each forming
``(|N| << 23) // D`` in 32 quotient bits, one bit per cycle. The dividers
load ``|N|`` and D straight from the solve's accumulators. A quotient that
does not fit 32 bits, or is all ones, means ``|a|`` or ``|b|`` reaches 2^31.
Rounding and sign take one adder, because ``-((q + 1) >> 1)`` equals
``(~q + 1) >>> 1``: the quotient, inverted for a negative N, plus one, shifted
right by one. The two dividers are the busiest unit of the fitter (70 cycles
per track for both passes), so they set the interval between tracks of up to
12 axial hits.

``circle_radius`` uses M13 to M15 for two cycles (``ah*ah``, ``ah*al``,
``al*al`` for a, then for b, with ``ah = a >>> 17`` and ``al = a[16:0]``) and
sums them as ``(S0 << 34) + (S1 << 18) + S2``. The square root is a
``fit_sqrt`` of 64 bits, two bits per cycle. M13 to M15 are shared between
``circle_solve`` and ``circle_radius`` by a lock that is held for a whole
burst, with the radius stage first.

``circle_inverse`` gives ``k = bitlen(root) - 16`` and
``inv = min(2^32 // (root >> k), 131071)`` with an 18-bit ``fit_divider``
after the first pass, and ``pt = (3 * root + 2^15) >> 16`` after the second.

Drift table
===========

The drift table is a 256 by 32-bit ``sdp_ram`` (one DP16KD) holding
``{w[16:0], d[14:0]}`` per drift time in ns. Its default contents are loaded
from ``DRIFT_TABLE_FILE`` with ``$readmemh`` (the file is written by the
model's drift table generator). A write on ``drift_we`` takes effect for every
table read from the next cycle on. The table is read once per beat in both
passes, so a write while a track is in flight can give that track weights from
both contents.

Latency and throughput
======================

These figures were measured in a Verilator simulation of the RTL with the
default drift table. Latency is counted from the cycle in which the last hit
is taken to the cycle in which ``res_valid`` rises, for one track alone:

===========  =======
Axial hits   Latency
===========  =======
3            243
8            253
12           261
16           273
19           282
===========  =======

For 16 axial hits the first pass issues 16 beats and the second pass 33 (one
setup beat and 16 beats of each kind), with a gap of 8 cycles between
correction and second pass. Solve takes 22 cycles, divide 35, radius 26 and
inverse 14 (first pass) or 3 (second pass).

With candidates back to back and ``res_ready`` held high, the interval is set
by the dividers up to 12 axial hits and by the four contexts and the latency
above that. A stream of identical candidates gave these intervals between
results:

===========  ===================
Axial hits   Cycles per track
===========  ===================
3            72.4
8            72.4
12           73.0
16           80.2
19           87.0
===========  ===================

Stereo hits add one cycle each to a candidate's intake only.

Result
======

``res_a`` and ``res_b`` are ``a >>> 8`` and ``b >>> 8`` (s24, 2^-8 cm), the
track entry's format. ``res_pt`` is pT in MeV/c. ``res_axial_hits`` is the
number of axial hits, saturated at 15. ``res_extra`` is
``{root[31:0], a[7:0], b[7:0]}`` (48 bits), so the phi-z fitter can rebuild the
full a and b as ``{res_a, a[7:0]}``. For a failed fit a, b, root and pT are
zero.

=====  ==========  =====================================================
Bit    Name        Meaning
=====  ==========  =====================================================
0      FIT_FAIL    SINGULAR, OVERFLOW or RANGE is set
1, 2   (zero)      PHIZ_FAIL and PASS belong to the phi-z fitter and the
                   merger
3      SINGULAR    D <= 0
4      OVERFLOW    ``|a|`` or ``|b|`` reached 2^31
5      RANGE       hit outside 64 cm, hit count outside 1 to 32, or
                   root < 2^15 after the first pass
6      PASS2       the failure was in the second pass
7      PT_SAT      pt saturated at 65535 (not a failure)
=====  ==========  =====================================================

Bits 3 to 7 are the arithmetic document's flag bits 0 to 4 in the same
order, so ``res_flags[7:3]`` compares directly with the model's flags.

Ports
=====

========================  ===  ====  =============================================
Port                      Dir  Bits  Meaning
========================  ===  ====  =============================================
``clk_eng``               in   1     engine clock, 90 MHz
``rst_eng``               in   1     synchronous reset, active high
``cand_valid``            in   1     a hit is offered
``cand_ready``            out  1     a context is free to take it
``cand_last``             in   1     last hit of the candidate
``cand_x``, ``cand_y``    in   24    wire position, s24 in 2^-16 cm
``cand_drift``            in   8     drift time ``t - T0`` in ns, table address
``cand_stereo``           in   2     0 axial, 1 stereo+, 2 stereo-
``res_valid``             out  1     a result is offered
``res_ready``             in   1     the result is taken
``res_a``, ``res_b``      out  24    ``a >>> 8``, ``b >>> 8``
``res_pt``                out  16    pT in MeV/c
``res_flags``             out  8     flags, table above
``res_axial_hits``        out  4     axial hits, saturated at 15
``res_extra``             out  48    ``{root, a[7:0], b[7:0]}``
``drift_we``              in   1     drift table write
``drift_addr``            in   8     drift time of the word
``drift_wdata``           in   32    ``{w[16:0], d[14:0]}``
========================  ===  ====  =============================================

Observable behaviour
====================

A hit moves when ``cand_valid`` and ``cand_ready`` are high at a rising edge,
and a result moves when ``res_valid`` and ``res_ready`` are. ``cand_ready`` is
high while the context under the fill pointer is free, so it is high for
every hit of a candidate once its first hit has been taken, and it may fall
after a last hit until a result has been taken. A candidate always has at
least one hit. Results come in candidate order, exactly one per candidate,
and ``res_valid`` stays high with stable data until the result is taken.
With ``res_ready`` low the fitter keeps working until all four contexts hold
finished tracks, and then ``cand_ready`` stays low.

During reset ``cand_ready`` and ``res_valid`` are low. A reset drops every
track in flight and every result not yet taken, and the first cycle after
reset takes hits again. The drift table keeps its contents through a reset.

The low five bits of ``cand_x`` and ``cand_y`` are not used, because wires
sit on the 2^-11 cm grid. ``f1`` is taken as 17 bits, which holds for every
drift table word with ``d`` up to 29,127 (the default table stops at 16,384).
For a larger ``d`` the model stops with an overflow and the fitter wraps.

Resources and timing
====================

The fitter uses 16 MULT18X18D (13 in the sweep unit, 3 shared), two DP16KD
(the drift table and the hit positions), and distributed RAM for the drift
times (128 by 8 bits), the point store (32 by 36 bits) and the context fields.
Place and route results out of context at 120 MHz, with LUT and flip-flop
counts, are kept in the run record of the circle fitter.
