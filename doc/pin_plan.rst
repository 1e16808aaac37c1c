Pin plan
========

The board uses 79 ports of the LFE5U-85F in its CABGA554 package. The LVDS
lanes sit in the left and right banks at 2.5 V, the SDRAM and the oscillator
on the top at 3.3 V, RGMII on the bottom at 2.5 V, and the two PHY control
lines in the configuration bank. Every pin, its bank and its pair is checked
against the Trellis I/O database by ``flow/pinplan.py``, which also writes
``constraints/ocote_top.lpf`` and the tables at the end of this document from
``constraints/pins.csv`` and ``constraints/clocks.csv``.

Banks
-----

====  ======  =====  ==========================================================
Bank  Side    VCCIO  Contents
====  ======  =====  ==========================================================
0     top     3.3 V  SDRAM command, address and clock (21 pins)
1     top     3.3 V  SDRAM data and byte masks (18 pins), 25 MHz oscillator
2     right   2.5 V  output lanes, four data pairs and the forwarded clock
3     right   2.5 V  hit lanes 8 to 15
4     bottom  2.5 V  RGMII, MDC and MDIO, all 14 bonded pins
6     left    2.5 V  hit lanes 0 to 7
7     left    2.5 V  timing-link clock and data pairs
8     bottom  3.3 V  PHY reset and interrupt
====  ======  =====  ==========================================================

An LVDS pair is located by its A pin, and the B pin of the same PIO site is
the complement. True LVDS outputs and the 100 ohm input termination
(``DIFFRESISTOR=100``) exist only on the A/B pairs of banks 2, 3, 6 and 7, so
every pair is placed there. The termination is set on every LVDS input and on
no output.

All eight left lanes are in bank 6. An edge clock is distributed per bank, and
keeping the lanes in one bank means one edge clock tap on the left, with the
timing link alone in bank 7. Bank 6 has twelve A/B sites, so four stay free.
The timing-link clock uses C2, the ULC_GPLL0T_IN pin of PLL T, and its data
uses the next site (D4). On the right, bank 3 carries the eight lanes 8 to 15
and bank 2 the five output pairs. C25 (URC_GPLL0T_IN) in bank 2 is left free.

The oscillator enters on A24, URC_GPLL1T_IN, the dedicated input of PLL S in
the upper right corner. A25, its complement, stays unused.

Bank 4 has exactly 14 bonded pins and none of them is clock-capable (no PCLK
or PLL input function in the database). ``rgmii_rxc`` therefore reaches the
primary clock network through fabric routing to a DCCA. The routed trial
measured 2.33 ns from the pad to the DCCA input, and nextpnr models the global
network itself as zero delay, so the receive budget below adds an assumed
1.0 ns for it.

Bank 8 is the configuration bank, and its VCCIO is the supply of the SPI flash,
3.3 V on this board (assumed). The PHY lines therefore use LVCMOS33 on D7 (AA1)
and D6 (AB1), which only a parallel configuration mode would drive. The quad SPI
pins (CSN, D0 to D3) are kept free, and the checker rejects them. Because the
PHY's own I/O runs at 2.5 V, ``phy_rst_n`` is open drain and the board pulls it
up to the PHY supply. ``phy_int_n`` is the PHY's open-drain output pulled up to
2.5 V, which the LVCMOS33 input reads as high (VIH 2.0 V).

Clocks and PLLs
---------------

======  ============  =================================  ========================================
PLL     Site          Reference                          Outputs
======  ============  =================================  ========================================
PLL T   EHXPLL_UL     ``tlink_clk_p`` on C2 (dedicated)  CLKOP 250 MHz (lane edge clock),
                                                         CLKOS 125 MHz ``clk_exp``
PLL S   EHXPLL_UR     ``osc_25m`` on A24 (dedicated)     CLKOP 250 MHz (``eclk_out``),
                                                         CLKOS 125 MHz ``clk_eth``,
                                                         CLKOS2 100 MHz ``clk_sdram``
PLL E   EHXPLL_LR     ``osc_25m`` through fabric          CLKOP 90 MHz ``clk_eng``
                      routing, 5 MHz at the detector
(free)  EHXPLL_LL
======  ============  =================================  ========================================

Every VCO runs at 500 MHz except PLL E at 450 MHz. An edge clock on the right
can only come from the two right-hand PLLs, the bank's PCLK pins or the fabric,
and on the left only from the two left-hand PLLs. PLL T in the upper left
corner therefore reaches the right-side lanes through the edge clock bridge
(ECLKBRIDGECS and its ECLKSYNCB), which drives ECLK1 of both sides. One CLKDIVF
divides that edge clock by two, so ``sclk_l`` and ``sclk_r`` are one clock and
keep separate resets. PLL S drives ECLK0 of bank 2 through its own ECLKSYNCB
and CLKDIVF. Both right-side dividers are in use this way, one on ECLK0 and
one on ECLK1. The placed trial that settled this is in the run records
(2026-12-21, clock trial).

Each edge clock and its divider start with the sequence of ``gearing_start``
in ``rtl/top/clocks.sv``, clocked by ``clk_eng``. After its PLLs lock, it stops
the edge clock, releases the CLKDIVF and gearing-cell reset, restarts the edge
clock and then lets the domain resets go.

==========  =================================================================
Domain      Reset sources (any of them holds the domain in reset)
==========  =================================================================
clk_exp     PLL T unlocked, ``tclk_lost``, soft reset
sclk_l/r    lane gearing not started, ``tclk_lost``, soft reset of the side
sclk_out    output gearing not started, soft reset
clk_eng     PLL E unlocked, soft reset
clk_eth     PLL S unlocked, soft reset
clk_eth_rx  PLL S unlocked, soft reset
clk_sdram   PLL S unlocked, soft reset
==========  =================================================================

Each reset is asserted asynchronously and released by a three-flop
``reset_sync`` in its own clock. The output framer's lane datapath has a
second sclk_out reset, ``rst_out_start``, from the output gearing alone, so
that a soft reset leaves the lanes sending K28.5. The lane gearing waits for PLL T and PLL E,
and the output gearing for PLL S and PLL E.

Lane and link bit order
-----------------------

A hit lane delivers four bits per ``sclk`` cycle from its IDDRX2F, and
``sample[0]`` is the oldest. The timing link delivers two bits per ``clk_exp``
cycle from an IDDRX1F, and ``bits[0]``, taken on the rising edge, is the older.
An output lane takes four bits per ``sclk_out`` cycle, and ``data[lane][0]``
leaves first. The forwarded clock is the pattern 1, 0, 1, 0 through the same
cell. The DELAYF of each lane and of the link data steps 25 ps a tap (model
figure) under ``delay_loadn``, ``delay_move`` and ``delay_direction``, and
``delay_cflag`` rises at either end of the range. The lanes drive these from
``lane_rx`` and the link from ``timing_rx``.

Interface budgets
-----------------

Figures marked (A) are assumed, not measured, and none of these budgets is
checked by a tool, because nextpnr has no I/O timing. They must be confirmed on
the board. Figures marked (T) are the speed grade 8 cell delays of the Trellis
timing database, which nextpnr also uses. They hold at the pins of the cells,
not at the package balls.

SDRAM, 100 MHz. Commands, addresses and write data leave from ODDRX1F
registers on the rising edge, and the clock leaves inverted through the same
cell, so the SDRAM samples 5 ns after each change. Read data is captured on the
falling edge (IDDRX1F Q1), 15 ns after the command edge.

==========================================  ========
Read path, from the FPGA rising edge        Time
==========================================  ========
FPGA clock out, falling edge plus 1.0 (A)   6.0 ns
board trace to the SDRAM, 0.5 (A)           6.5 ns
SDRAM output valid, tAC 6.0 (A) and trace   13.0 ns
capture, next falling edge                  15.0 ns
SDRAM output held, tOH 2.5 (A), next edge   19.5 ns
==========================================  ========

That leaves 2.0 ns of setup and 4.5 ns of hold at the capture edge. Capturing
on the rising edge at 20 ns would miss the window.

RGMII transmit, 125 MHz DDR. ``rgmii_txc`` leaves edge-aligned with the data
from the same ODDRX1F cells, and the PHY adds the 2 ns clock delay (RGMII-ID on
transmit, (A)).

RGMII receive. The PHY's receive delay must be off, so ``rgmii_rxc`` arrives
edge-aligned with the data. The clock then reaches the IDDRX1F cells late by
its insertion delay, and each data line goes through a DELAYG of ``RX_DELAY``
taps (default 40, 1.0 ns) to bring the sampling point to the middle of the
4 ns bit.

===========================================  =======
Receive path, from a data edge at the pin    Delay
===========================================  =======
``rgmii_rxc`` pad to DCCA, routed            2.33 ns
DCCA and global network (A)                  1.00 ns
clock at the IDDRX1F                         3.33 ns
data pad to the IDDRX1F (A)                  0.30 ns
DELAYG, 40 taps of 25 ps (A)                 1.00 ns
data at the IDDRX1F                          1.30 ns
sampling point after the data edge           2.03 ns
===========================================  =======

With the PHY's receive delay on, the clock would come 2 ns later, the point
would fall 1.0 ns into the next bit, and the data would need about 120 of the
128 taps, so we do not use it.

Timing link, 250 Mb/s on a 125 MHz clock. The link clock is PLL T's reference,
and the data is sampled on both edges of ``clk_exp`` by an IDDRX1F behind a
DELAYF. The requirements do not say how the link's data is aligned to its
clock. We budget a centre-aligned link (A), whose data changes midway between
clock edges, and give the setting for an edge-aligned one as well. nextpnr
routes PLL T's feedback from CLKOP to CLKFB over a few fabric wires beside the
PLL, so the PLL does not take out the global network delay of ``clk_exp``, and
the clock reaches the IDDRX1F late by about that much.

==============================================================  ========  ========
``clk_exp`` at the IDDRX1F, after a link clock edge at the pin  Min       Max
==============================================================  ========  ========
LVDS input buffer (T)                                           0.44 ns   0.44 ns
dedicated route to PLL T CLKI (A)                               0.20 ns   0.40 ns
feedback route from CLKOP to CLKFB, taken off (A)               -0.50 ns  -0.30 ns
PLL T static phase error (A)                                    -0.20 ns  0.20 ns
DCC and global network to bank 7 (A)                            0.70 ns   1.30 ns
PLL T output jitter (A)                                         -0.10 ns  0.10 ns
rising edge of ``clk_exp``                                      0.54 ns   2.14 ns
falling edge, with a duty cycle error of 0.10 ns (A)            0.44 ns   2.24 ns
==============================================================  ========  ========

The data passes the same LVDS input buffer (0.44 ns, T) and then the DELAYF,
25 ps a tap (A). Its edges at the pins move against the clock edges by up to
0.50 ns, made up of the timing system's skew between data and clock (0.25 ns,
A), its jitter (0.10 ns, A), the pair skew of cable and board (0.10 ns, A) and
the mismatch of the two input buffers (0.05 ns, A). A centre-aligned bit is
then stable at the pins from 1.50 ns before its clock edge to 1.50 ns after it,
and at the IDDRX1F from 1.06 ns before to 1.94 ns after, plus the delay. The
IDDRX1F needs 0.305 ns of setup and 0.197 ns of hold (T). The falling edge is
the worse one, and there

* setup slack = 0.44 - 0.305 + 1.06 - delay = 1.195 ns - delay,
* hold slack = 1.94 + delay - 2.24 - 0.197 = delay - 0.497 ns.

Without a delay the hold fails by 0.50 ns. The two slacks are equal at a delay
of 0.85 ns, 34 taps, and ``LINK_DELAY`` resets to that. The 3.0 ns in which the
bit is stable at the pins, less the 1.80 ns spread of the falling edge and the
0.50 ns of setup and hold, leaves 0.70 ns, so 0.35 ns on either side. An
edge-aligned link needs 2 ns more, 114 taps. The rising edge has 0.10 ns more
on either side than the figures below.

=====================================  ===================  =========  =========
Link                                   ``LINK_DELAY``       Setup      Hold
=====================================  ===================  =========  =========
centre-aligned (A), no delay           0                    1.20 ns    -0.50 ns
centre-aligned (A)                     34 (0.85 ns, reset)  0.35 ns    0.35 ns
edge-aligned, delay at reset           34                   2.35 ns    -1.65 ns
edge-aligned                           114 (2.85 ns)        0.35 ns    0.35 ns
=====================================  ===================  =========  =========

The clock path's assumed figures make up most of the spread, so on the board we
find the eye instead: step ``LINK_DELAY`` over its range, read ``CODE_ERRORS``
and ``LOCK_LOSSES`` at each step, and set the middle of the clean run. The
delay covers 127 taps, 3.175 ns (A), which is 0.825 ns short of a bit. For a
link whose best delay falls in that gap, the nearer end of the range is up to
0.41 ns off the best point, and the worse slack drops to -0.06 ns. Such a link
needs ``clk_exp`` moved by half a bit, one VCO cycle of PLL T
(``CLKOS_CPHASE``), which is a new bitstream and has not been tried. PLL T's
fine phase (``CLKOS_FPHASE``, 250 ps steps, A) could also move the sampling
point, but it moves the whole ``clk_exp`` domain and is fixed in the
bitstream, so the delay does that job at run time.

Hit lanes, 500 Mb/s. Each lane is sampled on both edges of ``eclk_lanes``
(250 MHz from PLL T) by an IDDRX2F behind its own DELAYF, and ``lane_rx``
sweeps the delay to find the lane's eye and trains at its centre. The phase of
a lane against ``eclk_lanes``, the skew between lanes and the trace lengths
therefore drop out of the budget, and only what closes the eye is left.

================================================================  =======
Eye of one lane at the IDDRX2F                                    Width
================================================================  =======
bit at 500 Mb/s                                                   2000 ps
concentrator transmitter, total jitter 300 ps (A)                 1700 ps
cable and board, data-dependent jitter 200 ps (A)                 1500 ps
LVDS input buffer, pulse width distortion 50 ps (A)               1450 ps
``eclk_lanes`` jitter from PLL T, ±100 ps (A)                     1250 ps
``eclk_lanes`` duty cycle error, ±50 ps (A)                       1150 ps
IDDRX2F setup 284 ps and hold 98 ps (T)                           768 ps
================================================================  =======

The eye is then about 30 taps of 25 ps (A) wide, and a lane trains on as few as
4. With the delay at the eye centre, within half a tap, a lane has 0.37 ns of
margin on either side. The sweep covers 3.175 ns (A), more than a bit and an
eye together (2.77 ns), so a whole eye always lies inside it. An eye found at
one end of the range has its centre 384 ps from that end, which leaves room
for a quarter-eye probe (192 ps) after an assumed thermal wander of 150 ps (A)
towards that end. A lane whose eye wanders further loses training and sweeps
again, and its hits are lost until it has trained, up to about 13 ms later.

Output lanes, 500 Mb/s with a forwarded clock. The four data pairs and the
clock leave from ODDRX2F cells on ``eclk_out`` (250 MHz from PLL S, ECLK0 of
bank 2), and the clock sends 1010, so it leaves edge-aligned with the data.
We assume (A) that the concentrator delays the clock by half a bit or finds
the eye itself, as our lane receivers do. The jitter of PLL S and the duty
cycle of ``eclk_out`` move clock and data alike, so they cancel at the
receiver.

==========================================================================  =======
Data edges against the forwarded clock edge at the concentrator             Skew
==========================================================================  =======
ODDRX2F 973 to 977 ps, LVDS driver 957 to 959 ps, clock against data (T)    ±6 ps
``eclk_out`` across bank 2, PR14A to PR38A (A)                              ±50 ps
package and board, pair against pair (A)                                    ±50 ps
cable, pair against pair (A)                                                ±100 ps
LVDS driver and cable, data-dependent jitter of 150 ps (A)                  ±75 ps
data edges against the clock edge                                           ±281 ps
==========================================================================  =======

The data is stable from 0.28 ns to 1.72 ns after each clock edge at the
concentrator. With its clock delayed by 1.00 ns, give or take 0.15 ns (A), and
250 ps of setup and 250 ps of hold (A), that leaves 1.00 - 0.15 - 0.25 - 0.28
= 0.32 ns of setup and 1.72 - 1.15 - 0.25 = 0.32 ns of hold.

Pin tables
----------

.. pin tables begin, generated by flow/pinplan.py

.. table:: Hit lanes 0 to 7, left side

   =============  ===  ====  ====  =====  ========  =====================
   Port           Pin  Bank  Pair  Site   Standard  Drive and termination
   =============  ===  ====  ====  =====  ========  =====================
   ``lane_p[0]``  H3   6     J3    PL47A  LVDS      DIFFRESISTOR=100
   ``lane_p[1]``  K2   6     J1    PL50A  LVDS      DIFFRESISTOR=100
   ``lane_p[2]``  L2   6     M1    PL53A  LVDS      DIFFRESISTOR=100
   ``lane_p[3]``  N1   6     N2    PL56A  LVDS      DIFFRESISTOR=100
   ``lane_p[4]``  P4   6     P5    PL71A  LVDS      DIFFRESISTOR=100
   ``lane_p[5]``  R4   6     T5    PL74A  LVDS      DIFFRESISTOR=100
   ``lane_p[6]``  V4   6     U5    PL77A  LVDS      DIFFRESISTOR=100
   ``lane_p[7]``  W4   6     V6    PL80A  LVDS      DIFFRESISTOR=100
   =============  ===  ====  ====  =====  ========  =====================

.. table:: Timing link, left side

   ===============  ===  ====  ====  =====  ========  =====================
   Port             Pin  Bank  Pair  Site   Standard  Drive and termination
   ===============  ===  ====  ====  =====  ========  =====================
   ``tlink_clk_p``  C2   7     C1    PL11A  LVDS      DIFFRESISTOR=100
   ``tlink_dat_p``  D4   7     D3    PL14A  LVDS      DIFFRESISTOR=100
   ===============  ===  ====  ====  =====  ========  =====================

.. table:: Hit lanes 8 to 15, right side

   ==============  ===  ====  ====  =====  ========  =====================
   Port            Pin  Bank  Pair  Site   Standard  Drive and termination
   ==============  ===  ====  ====  =====  ========  =====================
   ``lane_p[8]``   H24  3     J24   PR47A  LVDS      DIFFRESISTOR=100
   ``lane_p[9]``   K25  3     J26   PR50A  LVDS      DIFFRESISTOR=100
   ``lane_p[10]``  L25  3     M26   PR53A  LVDS      DIFFRESISTOR=100
   ``lane_p[11]``  N26  3     N25   PR56A  LVDS      DIFFRESISTOR=100
   ``lane_p[12]``  P23  3     P22   PR71A  LVDS      DIFFRESISTOR=100
   ``lane_p[13]``  R23  3     T22   PR74A  LVDS      DIFFRESISTOR=100
   ``lane_p[14]``  V23  3     U22   PR77A  LVDS      DIFFRESISTOR=100
   ``lane_p[15]``  W23  3     V21   PR80A  LVDS      DIFFRESISTOR=100
   ==============  ===  ====  ====  =====  ========  =====================

.. table:: Output lanes, right side

   ================  ===  ====  ====  =====  ========  =====================
   Port              Pin  Bank  Pair  Site   Standard  Drive and termination
   ================  ===  ====  ====  =====  ========  =====================
   ``out_dat_p[0]``  D23  2     D24   PR14A  LVDS      none
   ``out_dat_p[1]``  D25  2     E26   PR17A  LVDS      none
   ``out_clk_p``     F25  2     F26   PR20A  LVDS      none
   ``out_dat_p[2]``  F22  2     F23   PR35A  LVDS      none
   ``out_dat_p[3]``  J21  2     K21   PR38A  LVDS      none
   ================  ===  ====  ====  =====  ========  =====================

.. table:: Oscillator

   ===========  ===  ====  ====  ======  ========  =====================
   Port         Pin  Bank  Pair  Site    Standard  Drive and termination
   ===========  ===  ====  ====  ======  ========  =====================
   ``osc_25m``  A24  1           PT121A  LVCMOS33  none
   ===========  ===  ====  ====  ======  ========  =====================

.. table:: SDRAM command and address, bank 0

   ===============  ===  ====  ====  =====  ========  =====================
   Port             Pin  Bank  Pair  Site   Standard  Drive and termination
   ===============  ===  ====  ====  =====  ========  =====================
   ``sdram_clk``    B4   0           PT6A   LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_cke``    A4   0           PT6B   LVCMOS33  DRIVE=4 SLEWRATE=SLOW
   ``sdram_cs_n``   D5   0           PT9A   LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_ras_n``  C5   0           PT9B   LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_cas_n``  E6   0           PT11A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_we_n``   D6   0           PT11B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_ba[0]``  C6   0           PT13A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_ba[1]``  B6   0           PT13B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[0]``   A5   0           PT15A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[1]``   A6   0           PT15B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[2]``   A8   0           PT18A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[3]``   A9   0           PT18B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[4]``   B8   0           PT20A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[5]``   C8   0           PT20B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[6]``   E8   0           PT49A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[7]``   D8   0           PT49B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[8]``   D9   0           PT51A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[9]``   C9   0           PT51B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[10]``  E10  0           PT54A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[11]``  D10  0           PT54B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_a[12]``  C10  0           PT56A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ===============  ===  ====  ====  =====  ========  =====================

.. table:: SDRAM data, bank 1

   ================  ===  ====  ====  =====  ========  =====================
   Port              Pin  Bank  Pair  Site   Standard  Drive and termination
   ================  ===  ====  ====  =====  ========  =====================
   ``sdram_dq[0]``   E13  1           PT69A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[1]``   E14  1           PT69B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[2]``   D13  1           PT71A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[3]``   D14  1           PT71B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[4]``   C13  1           PT74A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[5]``   C14  1           PT74B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[6]``   B13  1           PT76A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[7]``   B14  1           PT76B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dqm[0]``  A14  1           PT78A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dqm[1]``  A15  1           PT78B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[8]``   D16  1           PT80A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[9]``   E16  1           PT80B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[10]``  B16  1           PT83A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[11]``  C16  1           PT83B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[12]``  A16  1           PT85A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[13]``  A17  1           PT85B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[14]``  B17  1           PT96A  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ``sdram_dq[15]``  C17  1           PT96B  LVCMOS33  DRIVE=8 SLEWRATE=FAST
   ================  ===  ====  ====  =====  ========  =====================

.. table:: RGMII and MDIO, bank 4

   ================  ====  ====  ====  ======  ========  =========================
   Port              Pin   Bank  Pair  Site    Standard  Drive and termination
   ================  ====  ====  ====  ======  ========  =========================
   ``rgmii_txc``     AA22  4           PB107A  LVCMOS25  SLEWRATE=FAST
   ``rgmii_tx_ctl``  AA23  4           PB107B  LVCMOS25  SLEWRATE=FAST
   ``rgmii_txd[0]``  AB24  4           PB110A  LVCMOS25  SLEWRATE=FAST
   ``rgmii_txd[1]``  AA24  4           PB110B  LVCMOS25  SLEWRATE=FAST
   ``rgmii_txd[2]``  AB25  4           PB112A  LVCMOS25  SLEWRATE=FAST
   ``rgmii_txd[3]``  AA25  4           PB112B  LVCMOS25  SLEWRATE=FAST
   ``rgmii_rxc``     AE25  4           PB114A  LVCMOS25  none
   ``rgmii_rx_ctl``  AD25  4           PB114B  LVCMOS25  none
   ``rgmii_rxd[0]``  AF25  4           PB116A  LVCMOS25  none
   ``rgmii_rxd[1]``  AE26  4           PB116B  LVCMOS25  none
   ``rgmii_rxd[2]``  AD26  4           PB119A  LVCMOS25  none
   ``rgmii_rxd[3]``  AC26  4           PB119B  LVCMOS25  none
   ``mdc``           AB26  4           PB121A  LVCMOS25  SLEWRATE=SLOW
   ``mdio``          AA26  4           PB121B  LVCMOS25  SLEWRATE=SLOW PULLMODE=UP
   ================  ====  ====  ====  ======  ========  =========================

.. table:: PHY control, bank 8

   =============  ===  ====  ====  ====  ========  ==================================
   Port           Pin  Bank  Pair  Site  Standard  Drive and termination
   =============  ===  ====  ====  ====  ========  ==================================
   ``phy_rst_n``  AA1  8           PB4A  LVCMOS33  DRIVE=4 SLEWRATE=SLOW OPENDRAIN=ON
   ``phy_int_n``  AB1  8           PB4B  LVCMOS33  none
   =============  ===  ====  ====  ====  ========  ==================================

.. pin tables end

Checks
------

``make pins`` runs ``flow/pinplan.py --check``. For every port it checks that
the pin is bonded in CABGA554 and sits in the planned bank, that an LVDS port is
on the A pin of a bonded pair in a side bank, that no pin or complement is used
twice, that the two clock inputs carry their PLL input function, that every
bank has one voltage, that no configuration flash pin is used, and that the
LPF and these tables are current. ``flow/tests/test_flow.py`` feeds it a set of
wrong pins, each of which it must reject.
