# Diagnostic run: the shell with one engine, with the floorplan

Variant A still does not fit (`2026-12-21-full-A-area.md`), so the floorplan
of `doc/floorplan.rst` was first tried on the diagnostic design of the earlier
runs: the whole shell (as of commit b10d561) with a core of one engine
(`-G N_ENGINES=1`, core RTL from the working tree of the same hour). The
regions are those of `constraints/floorplan.csv` at commit cd3b1aa.

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json design.json
        --lpf constraints/ocote_top.lpf --pre-place flow/floorplan.py
        --placer static --seed 1          (and --placer heap --seed 2)

## Getting the regions to place

The first attempts never finished. The static placer sat in its strict
legaliser for over 25 minutes and HeAP stopped with "Unable to find legal
placement". Three causes were found one after the other, and each is now
handled in `flow/floorplan.py`:

| Attempt | What stopped it | Fix |
|---|---|---|
| 1 | the top strip held no EBR row for the spy buffer's four block RAMs, and the left lane strip was 100% full | the script counts the sites of each kind in a region and stops when they are too few; the strips were widened |
| 2 | the packer's own cells at the head of a carry chain had no region while the chain had one | such cells take the region of the chain they feed |
| 3 | a LUT feeding a flip-flop in another region (register splitters, a lane FIFO's read request) must share that flip-flop's slice | the flip-flop's region wins at a unit boundary |
| 4 | a distributed RAM of the merger's emitter could not be legalised in the bottom band | the merger, which runs in clk_eng next to the core, was left free |

With these the static placer placed and routed seed 1 in 21 minutes.

## Result

Seed 1 used the static placer, seed 2 HeAP (it was started while the static
placer still stalled, and is kept as a second placement).

| Clock | Target MHz | No floorplan, seeds 1 / 2 (earlier run) | Floorplan, seed 1 static / seed 2 HeAP |
|---|---|---|---|
| clk_eng | 90 | 73.07 / 83.73 | 85.34 / 77.96 |
| clk_exp | 125 | 99.28 / 101.37 | 76.23 / 75.42 |
| clk_eth | 125 | 96.39 / 110.13 | 103.44 / 109.93 |
| sclk_l (= sclk_r) | 125 | 106.79 / 109.91 | 111.66 / 110.00 |
| sclk_out | 125 | 118.27 / 117.55 | 95.21 / 88.56 |
| clk_sdram | 100 | 144.74 / 136.17 | 118.71 / 133.94 |
| rgmii_rxc | 125 | 207.47 / 221.68 | 258.26 / 229.67 |

On seed 1 every crossing's routed delay stayed below the faster period
(worst 7.15 ns, clk_eth to clk_exp, against 8 ns). Hold is not reported by this nextpnr.

The floorplan alone did not help, because it pulls apart logic that the shell
connects across the die (worst paths of seed 1):

| Clock | Worst path | Logic / routing ns | Cause, and the fix it points to |
|---|---|---|---|
| clk_exp | lane 1's register answer (x = 20) to the lanes' register splitter (x = 109) | 2.56 / 10.56 | one splitter serves both lane strips; a splitter per side, registered, is needed |
| sclk_out | the record FIFO's read side (bottom band) to the framer (right strip) | 2.01 / 8.49 | the FIFO's read side belongs next to the framer |
| clk_eth | the MAC's composer (bottom band) to the spy readout FIFO's RAM address (top strip) | 2.21 / 7.46 | the readout FIFO's read side belongs next to the MAC |
| clk_eng | the record FIFO's write side to the merger's emitter, 83 steps | 3.81 / 7.91 | the merger and its FIFO sit in different places; a long enable chain |
| sclk_l | inside lane 12, gearbox to symbol decoder, 27 steps | 2.56 / 6.40 | logic depth inside the lane, not distance |

These are changes to the shell's RTL and to the region table, for the next
pass. The shell has changed since this run (area cuts, the merger at
120 MHz), so the figures are a diagnostic of the floorplan, not of the
current shell.

![placement, floorplan, seed 1](2026-12-21-diag3-floorplan-placement.png)
