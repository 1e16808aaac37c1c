# Diagnostic run: the current shell with one engine, floorplanned

The shell after this session's area work, with a core of one engine
(`-G N_ENGINES=1`), placed with the floorplan. Variant A at full count does
not fit, so this is the nearest the flow gets to the timing of every clock
with real I/O. Shell and core RTL of commit feb10c9, with the changes of
commit b1f4727 (register splitters that keep their own request registers,
bridges out of the strips) for the second run and those of commit ed6f968
(the spy buffer's lane select registered per lane strip) for the third.

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json design.json
        --lpf constraints/ocote_top.lpf --pre-place flow/floorplan.py
        --placer static --seed 1 (and 2)

Use: 43,686 TRELLIS_COMB (52%), 24,427 FF, 69 DP16KD, 23 MULT18X18D,
3 PLLs, 79 I/O. Each seed placed and routed in about 25 minutes.

| Clock | Target MHz | First run (lane splitter per strip) | Second run (splitters kept apart, bridges free) | Third run (spy lane select per strip) |
|---|---|---|---|---|
| clk_eng | 90 | 110.69 / 107.71 | 110.86 / 109.41 | 108.04 / 103.34 |
| clk_exp | 125 | 70.00 / 72.64 | 83.78 / 83.98 | 100.16 / 100.47 |
| clk_eth | 125 | 105.53 / 112.26 | 131.37 / 126.23 | 133.92 / 147.47 |
| sclk_l (= sclk_r) | 125 | 147.73 / 149.34 | 149.23 / 150.94 | 148.17 / 150.01 |
| sclk_out | 125 | 156.59 / 149.14 | 152.32 / 156.52 | 161.45 / 153.44 |
| clk_sdram | 100 | 129.12 / 130.33 | 123.84 / 120.76 | 121.83 / 126.21 |
| rgmii_rxc | 125 | 228.26 / 238.04 | 210.97 / 216.92 | 218.82 / 243.49 |

Each cell gives seeds 1 / 2.

In the second and third runs every clock but clk_exp meets its target on
both seeds, and every crossing's routed delay stays below the faster period
(worst 6.45 ns in the second run, clk_eng to sclk_l, against 8 ns). Hold is
not reported by this nextpnr-ecp5, so it is unchecked.

## Causes and fixes

- First run, clk_exp: the two lane-strip register splitters were fed the
  same request, and Yosys merged their request registers into one set in
  the right strip, so a left lane's request crossed the die (14.29 ns, 12.81
  of it routing). The request fields now load only with a request, which
  keeps the two sets apart.
- First run, clk_eth: Yosys shares the address decode of the register
  bridges, and the shared LUTs sat in the output bridge in the right strip,
  so the exp bridge's path ran to the right edge and back (9.48 ns). The
  output and SDRAM bridges are no longer tied to the strips.
- Second run, clk_exp: the spy buffer's lane input selects one lane's
  words straight from the lane FIFOs' block RAM outputs, 16 to 1, and sat in
  the top strip: 11.9 ns, 5.1 ns of it the block RAM's output and the select,
  from lane 5 (x = 15) or lane 13 (x = 111) to y = 21. With the lane input
  left free of the strip (floorplan only) it still took 10.9 to 11.3 ns,
  because the select spans both lane strips, so the third run selects and
  registers each strip's eight lanes on their own.
- Third run, clk_exp (open): the same path now ends at the strip's select
  register, 9.95 to 9.98 ns, of which about 5.2 ns is the block RAM's output
  and the 8-to-1 select of 34 bits. The next change is to take each lane's
  word into a register next to its block RAM, or to use the block RAM's
  output register, before the select.

![placement, third run, seed 1](2026-12-21-diag5-current-shell-placement.png)
