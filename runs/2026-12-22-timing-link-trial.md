# Timing link input: where PLL T's feedback runs

The timing link budget in the pin plan needs to know whether PLL T takes out
the global network delay of clk_exp. We placed and routed a small trial with
the RTL of the commit that adds `LINK_DELAY`: PLL T as in `rtl/top/clocks.sv` (feedback from CLKOP, the
edge clock bridge and one ECLKSYNCB), `tlink_io` with its DELAYF and
IDDRX1F, `timing_rx`, and two LEDs, with the link clock at C2 and the data
at D4 (LVDS, 100 ohm), through `yosys synth_ecp5` and nextpnr-ecp5 0.11.1
for the LFE5U-85F-8BG554, then `ecppack`.

    Info: placed PLL 'pll_t' at bel 'X1/Y4/EHXPLL_UL'
    Info: IOLOGIC component link_cell.delay connected to PIO Bel X0/Y14/PIOA
    Info: Max frequency for clock '$glbnet$clk_exp': 170.85 MHz (PASS at 125.00 MHz)

The routed feedback net `eclk_t` runs `X1/Y4/JCLKOP_PLL`, `X1/Y4/JF0`,
`X1/Y5/V02S0201`, `X1/Y5/V00B0000`, `X1/Y5/JCLK0`, `X1/Y4/JCLKFB3`,
`X1/Y4/CLKFB`: a few local fabric wires beside the PLL, not the global
network. The PLL therefore does not cancel the global network delay of
clk_exp, and the clock reaches the IDDRX1F late by about that much. The
budget takes this as its main term, with the network delay itself assumed
(1.0 ns, as in the RGMII budget).

| Link (budget, assumed alignment) | Delay | Setup | Hold |
|---|---|---|---|
| centre-aligned, no delay | 0 | 1.20 ns | -0.50 ns |
| centre-aligned, `LINK_DELAY` reset | 34 taps | 0.35 ns | 0.35 ns |
| edge-aligned | 114 taps | 0.35 ns | 0.35 ns |

Not checked: nextpnr has no I/O timing, so neither the feedback route's
delay nor the IDDRX1F's setup and hold at the pin are reported by any tool
here; the figures are the budget's. The trial is not in the repository.
