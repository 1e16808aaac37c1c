=====
Model
=====

The model is a Python package (``model/ocote_model``) that does in integers
what the board does, from the straw hits to the record words, and surrounds
it with a generator of helix tracks and a timed model of the lanes, the
window builder, the engines and the merger. It gives the testbench its
stimulus and expected records, and it gives us the efficiency, fake, pT and
queueing figures at rated load. It needs Python 3.9 or later and numpy.

==================  ==============================================================
Module              Contents
==================  ==============================================================
``geometry``        straws, wire positions and the geometry tables
``fixed``           integer rounding and range checks
``drift``           drift relation and drift table
``circle_fit``      bit-exact circle fit, ``float_fit`` its double-precision twin
``phiz_fit``        bit-exact phi-z fit
``generator``       helix tracks, hits and Poisson T0s
``lanes``           concentrator queueing, lane slots, timing link, 8b/10b
``builder``         T0 scheduler and window builder
``finder``          bit-exact finder (finder document)
``records``         record words, CRC-16 and decision
``stream``          engines, merger, scoring, and the whole chain
==================  ==============================================================

Running it
==========

A rated-load run of 2,000 windows of variant A:

    python3 model/tools/run_stream.py --variant A --windows 2000 --seed 1

It prints every miss, then the efficiency, fakes, pT bar, hits per window,
stamp-to-board delay, close times, peak collecting and live windows, late
hits, the engine-time estimate, timeouts and record flags, and it writes the
stimulus and expected records to ``build/model/<variant>-s<seed>/``. A run of
2,000 A windows takes about two minutes. ``--release-rule`` and
``--engine-rule`` select the alternatives described under Builder and Core,
``--mark-latency`` sets the T0-mark latency and ``--no-stimulus`` skips the
files. The unit tests run with ``python3 -m pytest model/tests``.

Generator
=========

Tracks start at the origin with z0 from a normal distribution (1 cm), a
random charge and azimuth, cot(theta) uniform in -1 to 1, and pT flat from
200 to 2,000 MeV/c in a 2 T field (R in cm is pT in MeV/c over 6). A straw is
hit when the helix passes within its 0.5 cm radius on the outgoing half turn,
with stereo wires moved to the track's z at the straw, and 98% of such straws
fire. The hit time is ``T0 + floor(drift_ns(dca))`` with the drift relation of
``drift.py``, and flight time is ignored. Noise hits (5% of all hits) fall on
random straws at random times in the event's 200 ns.

Events come at Poisson T0s of 1 MHz (A) or 2 MHz (B). The mean track count is
set so that an event carries 150 (A) or 75 (B) hits, which is the rated
150 M hits/s. Because the sectors leave the hexagon corners uncovered, a track
leaves about 22 hits, so that takes about 6.2 tracks per A event and 3.1 per
B event rather than 5 and 2.5. A window then also holds the hits of
neighbouring events that fall in its 200 ns.

Lanes and timing link
=====================

A straw goes to lane ``(27 * sector + layer) mod 16``. Consecutive layers of a
sector sit on consecutive lanes, so the 27 layers a track crosses spread over
all sixteen lanes, about two words per lane per track, and no lane receives a
whole track as one burst. The lanes then carry between 8.3 and 9.6 M hits/s
each at rated load, against 12.45 M words/s.

Each concentrator queues its hits in stamp order 100 ns after their stamp and
sends one word per 80 ns slot. Every 256th slot is idle. A slot with nothing
to send carries a time mark when the lane has sent no word for 1 µs (its time
is the slot time less the 100 ns), and is idle otherwise. The first 20 µs are
idle only, for training. The timing link sends a time-sync at 1 µs and every
16 µs, and each T0 mark at T0 plus the mark latency (default 1 µs) or later
when the link is busy. Both are encoded in 8b/10b with running disparity. The
model's own decoder (``lanes.Decoder``) checks every code and the disparity.

Builder
=======

The builder runs in 8 ns steps. A lane word reaches its FIFO 64 ns after the
end of its slot, and a T0 event reaches the scheduler 48 ns after its
message, opening a window two cycles later in the lowest free slot. A time
mark at the head of a FIFO is taken at once. A hit at the head waits until
experiment time reaches its stamp plus the hold (1.5 µs). Each cycle the
builder takes up to two due hits, oldest stamp first and one per lane, and
matches them against the open windows. A hit whose window has closed is late.
A hit whose T0 mark has not arrived, or whose window has not opened, is early.
Both are lost and counted. Matched hits reach the engine four cycles later.

A window closes once every lane's release point is at or past T0 + 200 ns and
no older hit is in the lookup pipeline, or at the collect limit (10 µs). With
``--release-rule mark`` (the default, as the specification states it) a lane
with an empty FIFO releases to its last time mark. With ``word`` it releases
to the stamp of the last word taken from it, hit or mark, which is equally
safe because a lane is in time order. The scheduler keeps 32 collecting slots
and the 128-tag ring, and lets no more windows live than the engines hold (8
each, so 40 in A and 56 in B), or ``live_limit`` (64) if that is lower. An
accepted T0 that finds no slot or live entry overflows.

Core and merger
===============

Each opened window goes to an engine at once. With ``--engine-rule pages``
(the default, kept so that the recorded runs can be repeated) it is the engine
with the most free pages among those holding no collecting window within
200 ns of the new T0. With ``windows``, the specification's rule, it is the
engine with the fewest unfinished windows. An engine
has 32 pages of 64 hits and takes up to 8 windows. It processes its closed
windows one at a time, in close order, starting 100 ns after the close.

The engines are not modelled cycle by cycle. The time of a window is
estimated in clk_eng cycles as

    16 + ceil(reads / 2) + sum over kept candidates of (3 * axial + 5)
    + 3 * stereo + 5 for the last candidate (variant A)

where reads are the finder's map-row reads on two ports, ``3 N + 5`` is the
circle fitter's three-sweep schedule of the arithmetic document, and the
phi-z fit of a candidate overlaps the next candidate's circle fit.

The merger keeps the entries in T0 order with the deadline rule of the
specification (1,638 cycles after the T0 event reaches clk_eng, 0.4 µs after
it reaches the scheduler, and the ``now + queued * 20 ns`` invariant with
unfinished entries counted as timeout records). An abort does not give the
engine its time back, which makes the timeout count slightly pessimistic.
A tag is retired 200 ns after its record has left and its engine is done.
Records are decided with ``pt_threshold`` 400 MeV/c, ``z_window`` 20 and
``pass_threshold`` 1. The z window compares the record fields,
``|phi0| <= z_window * |k|``, so its unit follows the arithmetic document's k
and phi0.

Scoring
=======

A generated track of the window's own event is findable when its layers, from
layer 0 outwards with no two missing in a row, give at least 3 axial and 2
stereo layers. A kept candidate belongs to a track when at least 70% of its
hits are that track's. The track is matched when such a candidate exists, and
found when that candidate's circle fit succeeded and its pT is within 20% of
the generated pT. Every other findable track is a miss, printed with its
reason:

===============================  ===================================================
Reason                           Meaning
===============================  ===================================================
no seed                          no candidate started on one of its layer-0 hits
lost at layer L                  its seed stopped at layer L with too few hits
taken over at layer L            its seed's candidate went to another track at L
dropped as duplicate             its seed's candidate was a duplicate
track limit                      its candidate was the 17th or later
failed fit                       the circle fit failed
pT off                           the fitted pT is more than 20% away
timeout, window overflow         the record carried no tracks
===============================  ===================================================

A kept candidate that belongs to no track is a fake. The pT bar counts every
kept candidate whose fixed and double-precision circle fits both succeed, and
the fixed pT must be within 1% of the double-precision pT on 99% of them.

Output files
============

The run writes four text files. Lines starting with ``#`` are comments, and
the first names the command.

==============  ======================================================================
File            Contents
==============  ======================================================================
lanes.sym       one line per 20 ns symbol time from experiment time 0, sixteen
                10-bit codes in hex (lane 0 first), bit 9 is ``a`` and is sent first
timing.sym      one 10-bit code per line, one per 40 ns from experiment time 0
records.txt     one record per line in the order sent: sequence (hex), exact flag,
                then the record words in hex
windows.txt     per window: sequence, T0, mark arrival, close, hits, lost hits,
                engine, cycle estimate, done and sent times (ns), record flags
==============  ======================================================================

Experiment time 0 is the first symbol on every lane and on the timing link.
A record whose exact flag is 0 depends on timing (TIMEOUT, COLLECT_LIMIT,
PAGE_FULL, SHARED, OVERFLOW or T0_LOST set, or a hit lost late or early), so
the testbench can compare only its sequence and T0. Every other record must
match bit for bit.

What the model leaves out
=========================

* Cycle timing of the engines, the merger and the output framer. Their times
  are the estimates above.
* Lane training, DELAYF, clock phases, code errors, the clock crossings
  beyond their fixed latencies, and the elastic FIFO depth.
* Resets, timing-clock loss, the flush handshake, time-sync adoption, the
  register bus, Ethernet and the spy buffer.
* Multiple scattering, energy loss, secondary vertices, tracks that curl
  inside the tracker (below about 120 MeV/c), and straw dead time.
