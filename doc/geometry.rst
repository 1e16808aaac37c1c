==============
Straw geometry
==============

The tracker is modelled on the straw tube tracker of "FPGA Online Tracking
Algorithm for the PANDA Straw Tube Tracker" (section II): six hexagonal
sectors of close-packed 10 mm straws, each sector a stack of planar layers.
``model/ocote_model/geometry.py`` is the reference, and
``model/tools/gen_geometry.py OUTDIR`` writes the on-chip tables from it.

Layout
======

Sector s is centred at azimuth ``s * 60`` degrees and spans 30 degrees either
side. Sector IDs 6 and 7 are unused. Within a sector every layer is a plane at
a fixed distance from the beam axis (its apothem), normal to the sector's
centre line. The straw pitch is 1.01 cm and the layers are
``1.01 * sqrt(3) / 2 = 0.8747`` cm apart, so each layer sits in the grooves of
the one below. The first layer is at 16 cm.

=========  ========  ==============================  ==========================
Layers     Kind      Straws per layer                Notes
=========  ========  ==============================  ==========================
0 to 7     axial     15 to 22                        inner block
8 to 15    stereo    23 to 30                        pairs at +2.9, -2.9, +2.9, -2.9 degrees
16 to 21   axial     31 to 36
22 to 26   axial     33, 30, 25, 18, 9               cut by the outer cylinder
=========  ========  ==============================  ==========================

Layers 8 and 9 are stereo+ (code 1), 10 and 11 stereo- (code 2), 12 and 13
stereo+ and 14 and 15 stereo-. Every other layer is axial (code 0).

A layer holds one straw more than the layer below it, because the sector's
edges run at 60 degrees to the layers, which is exactly the close packing. The
outer cylinder has a radius of 39.5 cm. A layer keeps only the straws that lie
wholly inside it, and it loses them two at a time, one from each end, so that
the layers keep alternating between odd and even counts. That leaves layers 22
to 26 with fewer straws, and 4,056 straws in all (676 per sector), within the
4,096 of the dense numbering.

Two simplifications against the reference's detector should be noted. The
axial straws that fill the inner corners of each hexagon sector are left out,
and the stereo straws at the ends of a layer keep their full length. To stay
within 4,096 straws the first layer has 15 straws rather than the 17 that
would fill the sector, so there is a gap along every sector edge. The centre
of the outermost straw of a layer is 1.88 cm from the sector's edge, which
leaves 2.75 cm between the walls of two neighbouring sectors' end straws. A
stiff track running along an edge can cross no straw in the inner layers.

Positions
=========

Tube t of a layer with n straws is at the lateral position

    half_pos = 2t - (n - 1)

in units of half a pitch, so the layer is centred on the sector's centre line,
and half_pos is even in layers with an odd count and odd in the others. Tube
numbers grow counterclockwise. For sector s with normal
``n = (cos 60s, sin 60s)`` and lateral direction ``u = (-sin 60s, cos 60s)``,
the wire of tube t in layer L is at

    (x, y) = apothem(L) * n + half_pos * 0.505 cm * u

at z = 0. For example, tube 7 of layer 0 in sector 0 is at (16 cm, 0), and
tube 0 of the same layer at (16 cm, -7.07 cm).

Stereo wires are 150 cm long and centred at z = 0. They lean along the layer,
so the wire at height z is at ``(x, y) + z * tan_skew * u`` with
``tan_skew = +tan 2.9`` for stereo+ and ``-tan 2.9`` for stereo-. A stereo wire
moves 3.8 cm along its layer between z = 0 and either end.

The tables give x and y in the reference's 24-bit fixed point: two's
complement, 1 sign, 7 integer and 16 fraction bits, in cm. Every wire is
rounded to the nearest multiple of 2^-11 cm (about 5 um), so the low five bits
of x and y are always zero. The fitters rely on that to carry wire positions
exactly in 18-bit operands (arithmetic document). The rounding moves a wire by
at most 2.5 um, far below the mechanical tolerance of a real straw.

Numbering
=========

A tube ID is 14 bits, ``sector << 11 | layer << 6 | tube``. The dense straw
number runs over the straws in the order sector, layer, tube, starting at 0,
and is ``base(sector, layer) + tube``.

Tables
======

``gen_geometry.py`` writes two ``$readmemh`` files. Each starts with comment
lines saying that it is generated and by which script.

==================  =======  =======  =====================================================
File                Depth    Width    Word
==================  =======  =======  =====================================================
geometry_table.hex  4,096    51       ``{valid, stereo[1:0], y[23:0], x[23:0]}`` per dense number
geometry_base.hex   256      18       ``{row length mod 64, base[11:0]}`` at ``sector * 32 + layer``
==================  =======  =======  =====================================================

The base is the dense number of tube 0 of the row. Layer 1 of sector 0, for
example, holds 0x1000F, 16 straws from dense number 15. An absent row (every
layer of sectors 6 and 7, and layers 27 to 31 of the others) holds 0x00FFF. A
row of 64 tubes would be written with length 0.

Rows of the geometry table beyond the last straw (4,056 to 4,095) are zero, so
their valid bit is clear. Dense number 7 (tube 7 of layer 0 in sector 0), for
example, holds 0x4000000100000: valid, axial, y = 0 and x = 16 cm.
