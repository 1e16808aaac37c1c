# Clock trial: can PLL T drive the lane edge clocks of both sides?

The plan had PLL T, fed by the timing-link clock on C2, drive an ECLKSYNCB on
each side for the hit lanes, next to PLL S's own ECLKSYNCB for the output
lanes on the right. We placed the provisional top (every pin, every I/O and
clock cell, trivial logic) with nextpnr-ecp5 0.11.1, `--85k --package CABGA554
--speed 8 --placer static --seed 1`, and tried three clock trees.

## What nextpnr said

1. As planned, PLL T into an ECLKSYNCB in bank 6 and one in bank 3:

       ERROR: Unable to route edge clock source 'clocks.eclk_t' to pin
       'clocks.eclk_sync_r.ECLKI' using dedicated routing.
       Use --allow-fabric-eclk to use fabric routing with indeterminate skew,
       or consider using an ECLKBRIDGECS to cross the device.

   The routing graph agrees: the ECLKI mux of a right-side ECLKSYNCB takes only
   the URC and LRC PLL outputs, the PCLK pins of banks 2 and 3, and a fabric
   input. With a divider on each side, this tree stopped earlier at
   `failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI` (see 2), so the
   message above is from a run with the right-hand lane divider removed.

2. The fallback of the plan, a fourth PLL for the right lanes fed with
   `clk_exp`, with its own ECLKSYNCB and CLKDIVF in bank 3:

       Info: Promoted 'eclk_out' to bank 2 ECLK0.
       Info: Promoted 'eclk_r' to bank 3 ECLK0.
       ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI

   Each side has two CLKDIVF, CLKDIV0 fed from ECLK0 of either bank and
   CLKDIV1 from ECLK1. nextpnr gives every bank's first edge clock ECLK0, so the
   lanes in bank 3 and the outputs in bank 2 both want CLKDIV0. It also placed
   the fourth PLL in the lower left corner, which cannot reach the right edge
   clocks at all.

3. PLL T through the edge clock bridge (ECLKBRIDGECS and its ECLKSYNCB on the
   left), one CLKDIVF for both sides:

       Info: Promoted 'eclk_lanes' to bank 6 ECLK1.
       Info: Promoted 'eclk_lanes' to bank 3 ECLK1.
       Info: Promoted 'eclk_out' to bank 2 ECLK0.

   The bridge output drives ECLK1 of every side bank, so the lanes sit on
   ECLK1 and the outputs on ECLK0, and the two right-hand dividers no longer
   collide. This routed and met every clock. With two CLKDIVF on the bridged
   clock nextpnr failed to route the right one (`failed to route bank 3 ECLK1
   to X126/Y46/CLKDIV1.CLKI`), so one divider serves both sides.

## Decision

Risk 1 is settled for the provisional top: one PLL T output drives the lane
edge clocks of both sides, through the bridge, next to PLL S's edge clock in
bank 2. The fourth PLL stays free. `sclk_l` and `sclk_r` are the same clock
with separate resets. Both bridge inputs must be connected (a grounded CLK1
failed with `Unable to route edge clock source '$PACKER_GND_NET'`).

| Tree | PLLs | Result |
|---|---|---|
| PLL T to an ECLKSYNCB per side | 3 | no dedicated route to the right |
| fourth PLL for the right lanes | 4 | CLKDIV0 taken twice, PLL placed in the wrong corner |
| PLL T through ECLKBRIDGECS, one CLKDIVF | 3 | placed, routed, all clocks met |

## Provisional top with the chosen tree

`make synth pnr pack` for both stand-in cores, seed 1, and seed 2 for A. Every
clock is constrained (`FREQUENCY PORT` on the three board clocks, `FREQUENCY NET`
on the eight derived ones), with no allow-fail or allow-unconstrained option.

| Clock | Target MHz | A seed 1 | B seed 1 | A seed 2 |
|---|---|---|---|---|
| clk_exp | 125 | 177.27 | 178.83 | 189.21 |
| sclk_l (= sclk_r) | 125 | 215.80 | 224.57 | 210.48 |
| sclk_out | 125 | 405.35 | 412.88 | 502.77 |
| clk_eng | 90 | 239.06 | 278.01 | 276.32 |
| clk_eth | 125 | 185.67 | 182.58 | 180.12 |
| rgmii_rxc | 125 | 591.72 | 560.85 | 510.20 |
| clk_sdram | 100 | 283.53 | 265.75 | 282.09 |

The edge clocks (250 MHz) only clock the gearing cells and have no
register-to-register path, so nextpnr lists no fmax for them. The longest
crossing in A seed 1 is clk_eng to sclk_l at 4.70 ns (the gearing reset),
against a bound of 8 ns. Utilization is 205 LUT4, 278 flip-flops, 3 of 4 PLLs
and 79 I/O. The shell netlist has 439 cells with the same names, types and
parameters in both builds (`make shell-diff`), and both bitstreams pack.

## Not checked

nextpnr-ecp5 reports no hold slack, models the global clock network as zero
delay and has no I/O timing, so the skew between the bridged edge clock on the
two sides and the shared divider, and the I/O budgets of the pin plan, are not
analysed by any tool here. The placeholders are tie-offs, so the fmax figures
say nothing about the real shell logic.
