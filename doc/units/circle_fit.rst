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
``fit_divider``     divider, one quotient bit per cycle (non-restoring) or two
                    (restoring)
``fit_sqrt``        digit-by-digit square root, one or two root bits per cycle
``fit_addsub``      adder that adds or subtracts on a signal, one carry chain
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
passes through them, and its context is finished with zero results. The
context keeps a and b as they leave ``circle_divide`` and the root as it
leaves ``circle_radius``, so the later stages hold neither. The sweep unit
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
second pass takes its positions from there. X and Y pass through flops up to
stage 8. Stages 12 and 18 read them back from a ring of 16 words in
distributed RAM, written every cycle at a free-running slot, and the drift
radius of stage 12 comes from a ring of its own. A ring read is a fixed
distance behind the slot, because the pipeline never stalls. There are three
kinds of beat:

* accumulation beats, one per hit, for the first pass (positions from the hit
  store) and the second pass (positions from the point store),
* one setup beat at the start of the second pass, which squares the inverse
  radius (``inv2 = (inv * inv) >> 18``),
* correction beats, one per hit, which move the wire and write the point
  ``(px, py)`` into the point store at stage 19.

Every product operand is a flop or a distributed RAM read (the drift radius
ring and the context fields), and every product lands in the multiplier's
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
Syy and Sxy are accumulated at stage 7 and Sxr and Syr at stage 11. The sums
go to the sums buffer straight from the adders of the last beat, Sxx, Syy and
Sxy four cycles ahead of the others, and the accumulators clear with that
beat, so the next job's first beat finds them at zero.

The residual is scaled by ``2k + 6`` without a full shifter. Only the 18 bits
that remain after the shift are formed, and the saturation tests whether bits
``2k + 23`` to 50 of the residual all repeat its sign. The direction
``(ex, ey)`` of a wire that is not outward is negated by one ``fit_addsub``
per coordinate.

Because a correction beat uses M7, M9 to M12 later in the pipeline than an
accumulation beat, the issue logic keeps these gaps:

* the first accumulation beat comes at least 9 cycles after the last
  correction beat,
* the setup beat comes at least 3 cycles after the last accumulation beat,
* the last beats of two accumulation jobs are at least 5 cycles apart, so the
  sums buffer's tail entry has moved on before the next job's first sums
  arrive,
* a second-pass accumulation beat for hit j waits until point j has been
  written.

The sweep unit reads a, b, k and the inverse radius of its job from the
context fields, which do not change while the job runs.

A sweep job starts only while fewer than two jobs hold or will hold an entry
of the two-entry sums buffer in front of ``circle_solve``, because the sweep
pipeline cannot stall. The sweep unit writes the tail entry, and a complete
tail moves to the head in the next cycle in which the head is free. Only the
head feeds ``circle_solve``, so no multiplexer picks between the entries.

Solve, divide, radius
=====================

``circle_solve`` works on the head entry of the sums buffer in place. It
forms ``|Sxr| >> 27`` and ``|Syr| >> 27`` in one cycle and the common shift,
the bit length of ``(Sxx | Syy | |Sxr| | |Syr|) >> 27``, in the next. It then
passes the sums one per cycle through a single shifter, largest step first,
and it releases the entry once the last sum has entered the shifter. The
magnitudes of Sxr and Syr are formed from their top 18 bits, inverted for a
negative sum and incremented only when the low 27 bits are zero. The six s28 products are then formed in eight cycles on M13, M14 and
M15, which accumulate D, Na and Nb in 56-bit registers. Each operand is split
into a high s18 (bits 27 to 10) and a low u10. Step ``2p`` adds part p of
``Sxx*Syy``, ``Sxy*Syr`` and ``Sxy*Sxr`` and step ``2p + 1`` subtracts part p
of ``Sxy*Sxy``, ``Syy*Sxr`` and ``Sxx*Syr``, for the parts high by high, high
by low, low by high and low by low in that order. The accumulators are
shifted left by 10 bits before steps 2 and 6, where the weight of the parts
drops, so no partial product needs to be placed. They add straight from the
multipliers' output registers, and they are cleared while the next sums are
shifted, because the divide stage has loaded them by then.

``circle_divide`` runs two ``fit_divider`` cells side by side, each forming
``(|N| << 23) // D`` in 32 quotient bits, one bit per cycle. The dividers
load ``|N|`` straight from the solve's accumulators through a ``fit_addsub``
that negates a negative N, and they share one copy of D. Each divider is
non-restoring, so a step is one add or subtract chosen by the sign of the
partial remainder and needs no multiplexer. A first step divides the high
part of the dividend alone. Its quotient bit is set exactly when the quotient
does not fit 32 bits, which replaces a 55-bit comparator by one cycle. Such a
quotient, or one of all ones, means ``|a|`` or ``|b|`` reaches 2^31. Rounding
and sign take one ``fit_addsub`` each, because ``-((q + 1) >> 1)`` equals
``(-q) >>> 1``: ``1 + q``, or ``0 - q`` for a negative N, shifted right by one.
The rounding is done in the cycle in which the quotients are ready. The two
dividers are the busiest unit of the fitter (70 cycles per track for both
passes), so they set the interval between tracks of up to 12 axial hits.

``circle_radius`` uses M13 to M15 for two cycles (``ah*ah``, ``ah*al``,
``al*al`` for a, then for b, with ``ah = a >>> 17`` and ``al = a[16:0]``) and
sums them as ``(S0 << 34) + (S1 << 18) + S2``. Because ``|a| < 2^31``, S0
takes 30 bits, S1 34 and S2 36. The operands come from the divide stage's
outputs, which hold a and b until its next rounding, at least 33 cycles
later. The square root is a ``fit_sqrt`` of 64 bits, two bits per cycle,
which takes the last sum as it starts. M13 to M15 are shared between
``circle_solve`` and ``circle_radius`` by a lock that is held for a whole
burst, with the radius stage first.

``circle_inverse`` gives ``k = bitlen(root) - 16``, which for a root of at
least 2^15 is the bit length of ``root >> 16``, and
``inv = min(2^32 // (root >> k), 131071)`` with an 18-bit ``fit_divider`` at
one bit per cycle after the first pass. The divider needs no overflow step,
because ``root >> k`` is at least 2^15 and the dividend's high part is 2^14.
After the second pass it gives ``pt = (3 * root + 2^15) >> 16``. It reads the
root from the radius stage, which keeps it until its next square root starts.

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
default drift table, by the throughput case of the unit testbench
(``tb/unit/circle_fit/run.sh``). Latency is counted from the cycle in which the
last hit is taken to the cycle in which ``res_valid`` rises, for one track
alone:

===========  =======
Axial hits   Latency
===========  =======
3            241
8            251
12           259
16           271
19           280
===========  =======

For 16 axial hits the first pass issues 16 beats and the second pass 33 (one
setup beat and 16 beats of each kind), with a gap of 8 cycles between
correction and second pass. Counted from the cycle in which a stage takes a
track to the cycle in which it offers the result, solve takes 19 cycles,
divide 35, radius 24 and inverse 22 (first pass) or 3 (second pass).

With candidates back to back and ``res_ready`` held high, the interval is set
by the dividers up to 12 axial hits and by the four contexts and the latency
above that. A divide result waits in its stage until the radius stage takes
it, and the radius result waits for the inverse stage, so a slow inverse can
hold the dividers back. A stream of 48 identical candidates gave these mean
intervals between results 9 and 48:

===========  ===================
Axial hits   Cycles per track
===========  ===================
3            69.2
8            69.5
12           71.2
16           77.5
19           84.4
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
times (128 by 8 bits), the point store (32 by 36 bits), the position and
drift radius rings (16 by 36 and 16 by 15 bits, the first read at two
distances) and the context fields. The result fields have eight words, of
which the upper four are never written and stay zero. A failed track's
result is read from there, so the outputs need no zero gating.

Synthesized alone with Yosys (``synth_ecp5 -nowidelut``), the fitter takes
5,391 LUT positions (LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4) and 3,381
flip-flops. Out of context at 120 MHz (``make ooc UNIT=circle_fit FREQ=120``,
``--placer static``) it reached 127.8 MHz on seed 1 and 137.2 MHz on seed 2.
These figures are from the working tree on top of commit b10d561, and the
run record of the circle fitter's area cut has them by submodule with the
commands.
