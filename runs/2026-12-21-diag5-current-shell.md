# Diagnostic run: the current shell with one engine, floorplanned

The shell after this session's area work, with a core of one engine
(`-G N_ENGINES=1`), placed with the floorplan. Variant A at full count does
not fit, so this is the nearest the flow gets to the timing of every clock
with real I/O. Shell and core RTL of commit feb10c9, with the changes of
commit b1f4727 (register splitters that keep their own request registers,
bridges out of the strips) for the second run.

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json design.json
        --lpf constraints/ocote_top.lpf --pre-place flow/floorplan.py
        --placer static --seed 1 (and 2)

Use: 43,686 TRELLIS_COMB (52%), 24,427 FF, 69 DP16KD, 23 MULT18X18D,
3 PLLs, 79 I/O. Each seed placed and routed in about 25 minutes.

| Clock | Target MHz | First run (lane splitter per strip), seeds 1 / 2 | Second run (splitters kept apart, bridges free), seeds 1 / 2 |
|---|---|---|---|
| clk_eng | 90 | 110.69 / 107.71 | 110.86 / 109.41 |
| clk_exp | 125 | 70.00 / 72.64 | 83.78 / 83.98 |
| clk_eth | 125 | 105.53 / 112.26 | 131.37 / 126.23 |
| sclk_l (= sclk_r) | 125 | 147.73 / 149.34 | 149.23 / 150.94 |
| sclk_out | 125 | 156.59 / 149.14 | 152.32 / 156.52 |
| clk_sdram | 100 | 129.12 / 130.33 | 123.84 / 120.76 |
| rgmii_rxc | 125 | 228.26 / 238.04 | 210.97 / 216.92 |

In the second run every clock but clk_exp meets its target on both seeds,
and every crossing's routed delay stays below the faster period (worst
6.45 ns, clk_eng to sclk_l, against 8 ns). Hold is not reported by this
nextpnr-ecp5, so it is unchecked.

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
- Second run, clk_exp (open): the spy buffer's lane input selects one lane's
  words straight from the lane FIFOs' block RAM outputs, 16 to 1, and sat in
  the top strip: 11.9 ns, 5.1 ns of it the block RAM's output and the select,
  from lane 5 (x = 15) or lane 13 (x = 111) to y = 21. A third run leaves the
  lane input free of the strip. Distance alone will not close it, because
  the select spans both lane strips: the next change is a registered select
  per strip, or the block RAM's output register.

![placement, second run, seed 2](2026-12-21-diag5-current-shell-placement.png)
