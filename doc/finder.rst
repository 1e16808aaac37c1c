============
Track finder
============

The finder turns the hits of one window into track candidates for the fitters.
It works on the engine's occupancy map only: a seed is a marked straw in layer
0, and the finder walks outwards one layer at a time, predicting where the
track crosses the next layer and taking the nearest marked straw close to that
prediction. It follows the track finder of "FPGA Online Tracking Algorithm for
the PANDA Straw Tube Tracker" (section II, Track finder): adjacent straws
first, then next-to-adjacent ones, a window of six tubes either side at the
axial-to-stereo and stereo-to-axial transitions, one missing layer tolerated,
and at least 3 axial and 2 stereo hits per candidate. What follows is exact,
in integers, and ``model/ocote_model/finder.py`` is its reference. The RTL
must give the same candidates, hit for hit, in the same order.

Positions
=========

All arithmetic is done on positions across the layer, in units of a quarter
of the straw pitch. A tube ``t`` of a layer with ``n`` tubes sits at

    P = 4t - 2(n - 1)

so the layer is centred on 0 and P grows counterclockwise with the tube
number, as in the geometry document. Neighbouring layers are offset by half a
pitch, so a straw touches the two straws at P +- 2 in the layers above and
below. The quarter-pitch unit keeps a slope measured over two layers whole.

For example, the middle straw of layer 0 (15 tubes) is tube 7 at P = 0, and
tubes 7 and 8 of layer 1 (16 tubes) are at P = -2 and P = 2.

Occupancy map and seeds
=======================

Each hit of the window is marked in the map (row ``sector*32 + layer``, bit
``tube``) in hit-buffer order. A straw keeps the first hit that marked it, and
the straw-to-hit index points at that hit. A later hit on the same straw stays
in the buffer but is never a seed and never attached. Both hits of a straw come
from the same lane, so the first one is always the one with the earlier stamp,
whatever the arrival order across lanes.

A tube ID that names no straw (sector 6 or 7, layer 27 to 31, or a tube past
the last of its layer) is not marked in the RTL. The model marks it, but the
search below never looks at such a straw, so the candidates are the same.

The seeds are the marked straws of layer 0, taken by ascending tube ID (sector
0 to 5, tube 0 upwards), which is the order in which a scan of the six layer-0
rows finds them. The seed order is not the hit-buffer order, because the
buffer order across lanes depends on the lane clock phases and the testbench
compares records bit for bit. At most 32 seeds are run. A window with more
sets TRACK_LIMIT, and the seeds after the 32nd are not run.

Following a seed
================

The finder keeps the following state per seed. It starts from the seed straw
with a slope of zero and no stereo offset.

================  ====================================================================
State             Meaning
================  ====================================================================
``sector``        frame in which positions are counted
``anchor``        position of the last attached axial hit
``anchor_layer``  its layer
``slope``         quarter pitches per layer
``history``       positions of the attached axial hits, by layer
``offset``        stereo offset, or none before the first stereo hit
``outer_seen``    an axial hit has been attached at layer 16 or above
``misses``        layers missed in a row
================  ====================================================================

For each layer ``L`` from 1 to 26, in order:

1. The axial projection is ``Q = anchor + slope * (L - anchor_layer)``.
2. The target and the reach are chosen:

   ==========================================  ==========================  =====
   Layer                                       Target                      Reach
   ==========================================  ==========================  =====
   stereo, no stereo hit yet                   ``Q``                       24
   stereo, offset known                        ``Q + sign(L) * offset``    6
   axial, 16 or above, ``outer_seen`` clear    ``Q``                       24
   any other axial layer                       ``Q``                       6
   ==========================================  ==========================  =====

   ``sign(L)`` is +1 in the stereo+ layers (8, 9, 12, 13) and -1 in the
   stereo- layers (10, 11, 14, 15). A reach of 6 covers the two adjacent
   straws (distance up to 2) and the two next-to-adjacent ones (up to 6). A
   reach of 24 is six tubes either side.
3. Every marked straw of row ``(sector, L)`` with ``|P - target| <= reach`` is
   a candidate, and so is every marked straw of a neighbouring sector's row
   when the window reaches it (below). The candidate with the smallest
   distance wins. A tie goes to the lower position. With reach 6 this is the
   rule of the reference document: an adjacent straw if there is one, else a
   next-to-adjacent one.
4. If there is no candidate, ``misses`` is incremented, and the seed stops
   when it reaches 2. The state is otherwise unchanged.
5. If a straw is attached, ``misses`` is cleared. A stereo hit at position P
   sets ``offset = sign(L) * (P - Q)``. An axial hit sets the slope from the
   history, taking the first of these that exists:

   ==================================  =========================
   Axial hit attached at layer         Slope
   ==================================  =========================
   ``L - 4``                           ``(P - history) >>> 2``
   ``L - 2``                           ``(P - history) >>> 1``
   ``L - 1``                           ``P - history``
   none of them                        unchanged
   ==================================  =========================

   ``>>>`` is an arithmetic shift, rounding towards minus infinity. The hit is
   then stored in the history, ``anchor`` and ``anchor_layer`` become P and L,
   and ``outer_seen`` is set if L is 16 or above. Only the entries of the last
   four layers are ever read, so the RTL needs four history entries with
   valid bits.

The slope is thus held across the stereo layers, and the first outer axial
layer is searched with the wide reach around the held projection. The stereo
hits never move the axial projection. They only carry the offset that the
track's z gives them, which flips sign between the stereo+ and stereo- pairs
(``offset`` is about 0.1 pitch per cm of z). Measuring it once and applying it
with the layer's sign keeps the search narrow across those flips.

The long lever arm matters. With the slope taken only from the last two axial
hits, the quantization of two neighbouring positions (up to 2 either way)
throws the projection off by several straws across the stereo layers. On 300
single A events of the model (no overlap), that rule found 79% of the findable
tracks against 85% with the rule above, and most of the difference was lost
at layers 10 and 11.

Sector edges
============

The six sectors are planar, and tube numbers and sectors both increase
counterclockwise. Sectors count modulo 6, so sector 5 continues into sector 0. Near a corner, a position in the frame of sector ``s``
continues into sector ``s+1`` at ``P' = P - corner(L)`` and into sector
``s-1`` at ``P' = P + corner(L)``, with

    corner(L) = 73 + 4L

This is the width of a hexagon side at the layer's apothem, ``8 A tan 30° /
pitch`` quarter pitches (73.17 + 4L for the 16 cm first apothem, rounded
down). It is not ``4n``, because the sectors do not fill the hexagon. The
first tube of the next sector lies ``corner(L) - 4(n - 1)`` quarter pitches
beyond the last tube of this one, which is 17 (4.3 cm) up to layer 21 in the
present geometry and more in the trimmed outer layers.

The finder reads row ``(s+1, L)`` as well when ``target + reach >= corner(L) -
2(n - 1)``, and row ``(s-1, L)`` when ``target - reach <= 2(n - 1) -
corner(L)``, that is whenever the window reaches a neighbour's tube. Those
straws enter the comparison at ``P + corner(L)`` and ``P - corner(L)``. If one
of them wins, the finder moves into that sector's frame before step 5: every
stored position (``anchor`` and the history) of layer ``K``, and ``Q`` and
the winning position of layer L, change by ``-corner(K)`` (into ``s+1``) or
``+corner(K)`` (into ``s-1``), and ``slope`` by -4 or +4. The offset does not
change. The slope correction is the growth of ``corner`` per layer, so the
projection is the same in both frames.

Because of the uncovered corners, only a wide window can reach a neighbour,
and crossings are rare (2 candidates of about 2,000 in 400 A events of the
model). The rule is kept because the wide windows do reach across.

Keeping candidates
==================

A seed ends after layer 26 or at its second miss in a row. Its candidate holds
the seed and one hit per attached layer. It is discarded as short unless it
has at least 3 axial hits (the seed counts) and 2 stereo hits.

Candidates are then retired in seed order, whatever the order in which the
interleaved seeds finish:

* A candidate is a duplicate, and discarded, when more than half of its hits
  after the seed already belong to an earlier kept candidate (``2 * shared >
  hits - 1``). This removes the second candidate that two neighbouring seeds
  of one track build.
* The first 16 candidates that are neither short nor duplicates are kept. A
  17th sets TRACK_LIMIT and is dropped with every later one. Only kept
  candidates claim their hits.

Hits may otherwise be shared: two kept candidates can hold the same hit.

Output to the fitters
=====================

A kept candidate goes to the fitters with its hits in layer order, the seed
first. Each hit is ``(x, y, drift time, stereo code)`` from the hit buffer,
with x and y in the arithmetic document's format. The circle fit takes the
axial hits and the phi-z fit the stereo hits, both in that order. The record's
``axial_hits`` and ``stereo_hits`` fields are the counts, saturated at 15.

Cost
====

A seed costs one map-row read per layer it visits, plus one for each
neighbour row it reads. It visits at most 26 layers, so a seed costs at most
52 reads and nearly always 26 or fewer. A seed on a noise hit usually stops
after reading layers 1 and 2.

The prediction for layer L+1 depends on the result of layer L, so one seed
cannot issue a read every cycle. The registered map read (2 cycles), the
nearest-straw selection, the best of the layer's rows and the state update
make a loop of 6 clk_eng cycles, so the RTL runs up to 6 seeds interleaved on
one map read port, one read per cycle. A seed thus takes 6 cycles per row it
reads, and a layer that needs a neighbour row takes 12. The six layer-0 rows
are read first, which adds six reads to the counts below.

In the model's rated-load runs of 2,000 windows per variant (with overlap
copies, records in ``runs/``):

============================  ===========  ===========
Per window                    A            B
============================  ===========  ===========
Seeds, mean / max             6.3 / 20     3.7 / 16
Map-row reads, mean / max     121 / 436    67 / 296
Kept candidates, mean / max   5.05 / 15    2.83 / 12
============================  ===========  ===========

On the one read port the reads alone take 121 (A) and 67 (B) cycles per
window on average. A window takes longer than that, because a long track
keeps its seed for 26 turns of the ring while the few other seeds stop early
and leave places empty. The run record of the finder area work
(``runs/2026-12-21-finder-area.md``) gives the cycles measured in simulation.
The same runs matched 81.4% (A) and 89.5% (B) of the findable tracks
with a candidate holding at least 70% of their hits, with 0.37 and 0.15 fakes
per window, using the lane release rule that does not stall the close (the
model document explains both rules).

Constants
=========

=========================  =====
Constant                   Value
=========================  =====
Seeds per window           32
Tracks per record          16
Normal reach               6
Wide reach                 24
Misses that stop a seed    2
Minimum axial hits         3
Minimum stereo hits        2
Corner width               73 + 4L
=========================  =====

Example
=======

A straight radial track through the middle of sector 0 marks the straw at
P = 0 in layer 0, the two at P = -2 and 2 in layer 1, and the one at P = 0 in
layer 2. The seed starts at P = 0 with slope 0. In layer 1 the target is 0
with reach 6, both straws are at distance 2, and the one at -2 wins the tie.
The slope becomes -2. In layer 2 the projection is -4, and the straw at 0 is
attached as a next-to-adjacent straw at distance 4. The slope, now taken from
layers 0 and 2, is ``(0 - 0) >>> 1 = 0``, and from there on the track
alternates between P = 0 and P = -2 with a slope of 0. It ends with 19 axial
and 8 stereo hits.
