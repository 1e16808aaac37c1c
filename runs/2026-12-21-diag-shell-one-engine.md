# Diagnostic run: the whole shell with one engine, placed and routed

Variant A does not fit the device at full count (`2026-12-21-full-A-area.md`),
so this run places the whole shell (every pin, every I/O and clock cell, all
shell units) with a core of one engine instead of five (`-G N_ENGINES=1` on
the core's synthesis). It is a diagnostic for the timing of every clock with
real I/O, not the full-count run that the plan asks for. Shell RTL at commit
053e26d, core RTL from the working tree of the same hour.

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json design.json
        --lpf constraints/ocote_top.lpf --placer static --seed 1 (and 2)

Both seeds placed and routed in about 45 minutes each, side by side on a
loaded machine. Utilisation: 64,159 TRELLIS_COMB (76%), 41,863 FF (50%),
59 DP16KD, 22 MULT18X18D, 3 PLLs.

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_eng | 90 | 86.69 | 84.80 |
| clk_exp | 125 | 90.56 | 92.64 |
| clk_eth | 125 | 96.38 | 91.79 |
| sclk_l (= sclk_r) | 125 | 102.57 | 107.79 |
| sclk_out | 125 | 119.49 | 116.47 |
| clk_sdram | 100 | 144.59 | 132.91 |
| rgmii_rxc | 125 | 184.84 | 203.92 |

Hold slack is not reported by this nextpnr-ecp5. Every clock crossing's
routed delay stayed below the faster period (worst 6.49 ns, clk_eng to sclk_l,
against 8 ns, seed 2).

## Causes, from the critical paths of seed 2

| Clock | Path | Logic / routing ns | Cause |
|---|---|---|---|
| sclk_l | lane reset synchronizer to a lane's error-block enable | 1.12 / 8.16 | one reset net drives the synchronous resets of all sixteen lanes |
| clk_exp | a lane's `csr_ready` through the register splitter to the exp bridge | 2.38 / 8.43 | register answers are combinational across the chip |
| clk_eth | spy readout FIFO block RAM output to the MAC's protocol state | 5.52 / 5.38 | block RAM read without its output register |
| sclk_out | framer's chosen byte through the 8b/10b encoder | 2.49 / 6.11 | ten logic levels in the encoder |
| clk_eng | merger state through the register answer path | | register answers again |

Out of context each of these units met a third of margin, so the misses come
from distance: with no floorplan the shell is spread over the whole die
(picture). The fixes are local: a registered copy of each reset per lane,
registered answers in the register splitter, the block RAM output register on
the readout FIFO, and a table encoder with a register before the disparity
select. The floorplan of the plan (shell ring, core in the centre) has not
been applied yet.

![placement, seed 2](2026-12-21-diag-shell-one-engine-placement.png)

## Second run, with the first shell fixes

The same run was repeated with the shell at commit ca28bd0 (registered
register-splitter requests and answers, a reset copy per lane, a register after
the spy readout RAM) and the same core netlist as the first run, so that only
the shell changed. The framer's table encoder came later and is not in it.

| Clock | Target MHz | First run, seeds 1 / 2 | Second run, seeds 1 / 2 |
|---|---|---|---|
| clk_eng | 90 | 86.69 / 84.80 | 73.07 / 83.73 |
| clk_exp | 125 | 90.56 / 92.64 | 99.28 / 101.37 |
| clk_eth | 125 | 96.38 / 91.79 | 96.39 / 110.13 |
| sclk_l | 125 | 102.57 / 107.79 | 106.79 / 109.91 |
| sclk_out | 125 | 119.49 / 116.47 | 118.27 / 117.55 |
| clk_sdram | 100 | 144.59 / 132.91 | 144.74 / 136.17 |
| rgmii_rxc | 125 | 184.84 / 203.92 | 207.47 / 221.68 |

clk_exp gained about 9 MHz, but its worst path is now the splitter's
registered address fanned out to the lanes' register decode (1.66 ns logic,
8.21 ns routing), so the requests need a second register stage near the lanes.
clk_eth's worst path moved to the MAC's read request into the readout RAM's
address (2.39 / 6.70 ns). sclk_l still loses 7 ns to routing inside a lane,
from the gearbox to the symbol decoder, because the lane logic is spread over
the die. The clk_eng path that nextpnr prints, from the merger's emitter to a
synchronizer flop of the sclk_out register bridge with 85 ns in total, crosses
clock domains and has not been analysed yet. Without a floorplan none of these
clocks will close; the plan's region constraints come next.

![placement, second run, seed 2](2026-12-21-diag2-shell-one-engine-placement.png)
