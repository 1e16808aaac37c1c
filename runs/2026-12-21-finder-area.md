# Area of the track finder and the occupancy maps

The finder (`rtl/core/finder.sv`) and the occupancy maps
(`rtl/core/occupancy_map.sv`, both maps of one engine in one module) were cut
for area, bit-exact with `model/ocote_model/finder.py`. Every figure below was
made on the working tree of 2026-12-21 on top of commit b10d561, with Yosys
0.69 and nextpnr-ecp5 0.11.1. The "before" column is these two files as
committed in b10d561.

## Result

| Unit | Figure | Before | After | Goal |
|---|---|---|---|---|
| finder | LUT positions (LUT4 + 2 CCU2C + 6 DPR16X4) | 3,072 (2,160 + 291 + 55) | 1,874 (1,092 + 184 + 69) | 1,500 |
| finder | TRELLIS_FF | 1,870 | 764 | 1,200 |
| finder | DP16KD | 2 | 2 | |
| finder | fmax, seed 1 / seed 2 | 122.14 / 128.95 MHz | 137.01 / 137.72 MHz | 120 MHz |
| occupancy_map | LUT positions | 841 (829 + 6) | 566 (548 + 9) | 450 |
| occupancy_map | TRELLIS_FF | 837 | 311 | 400 |
| occupancy_map | DP16KD | 6 | 6 | |
| occupancy_map | fmax, seed 1 / seed 2 | 147.82 / 151.22 MHz | 145.67 / 146.93 MHz | 120 MHz |

The flip-flop goals are met and timing holds on both seeds. The LUT goals are
not: the finder is 374 LUT positions over and the map module 116 over. One
`occupancy_map` holds both maps of an engine, so variant A has five of them,
not ten. Per engine the two modules went from 3,913 LUT positions and 2,707
flip-flops to 2,440 and 1,075, which is 7,365 LUT positions and 8,160
flip-flops less in variant A.

The after figures come from `make ooc UNIT=finder FREQ=120 SEED=1` and `SEED=2`
(and the same for `occupancy_map`), with `flow/fit_check.py` on the
`utilization.txt` it writes:

    finder seed 1: Info: Max frequency for clock 'clk_eng': 137.01 MHz (PASS at 120.00 MHz)
    finder seed 2: Info: Max frequency for clock 'clk_eng': 137.72 MHz (PASS at 120.00 MHz)
    occupancy_map seed 1: Info: Max frequency for clock 'clk_eng': 145.67 MHz (PASS at 120.00 MHz)
    occupancy_map seed 2: Info: Max frequency for clock 'clk_eng': 146.93 MHz (PASS at 120.00 MHz)

The before figures were made with the same Yosys and nextpnr commands on the
two committed files and `rtl/common/sdp_ram.sv`. The worst finder path is now
stage 5, from the straw position through the lever subtraction, its shift and
the projection adder into the stage 0 register (7.30 ns on seed 1, 7.26 ns on
seed 2). The worst map path runs from the RAM output through the map choice
and the forwarding multiplexer into the old-word register (6.86 ns).

## What was cut

The finder's ring held the whole 178-bit state of each of its six seeds in
flip-flops. The ring now carries 28 bits per seed, its control bits and a
fixed place number, and the track state (projection, slope, stereo offset,
four history entries, counts) and the best straw of the layer live in
distributed RAMs of eight words addressed by the place. Stage 4 reads the
track state and stage 5 writes it back. The seed in stage 0 left stage 5 a
cycle earlier, so the target is formed from a register. The projection is the
last result of stage 5 and goes into its own RAM a cycle later, and the best
straw is read a stage early, which keeps the RAM reads off the worst paths.
The position of the layer's straw is no longer carried from the target: the
seed always ends up in the straw's own sector, where the straw sits at `4t -
2(n - 1)`, so the base pipeline of 48 flip-flops and its two adders went.

Finished candidates used to store their entries by layer, with a 27-bit layer
mask per slot that the retirement walked with a priority encoder. The entries
are now stored in attach order, so retirement counts from 0 to hits - 1. The
slot states became a count of slots in use and one finished bit per slot, and
the slot hit counts a distributed RAM written when a seed ends. The six scanned
layer-0 words are kept in distributed RAM instead of 306 flip-flops, and the
next seed is the lowest tube left in the current sector's row, so seeds can
launch in consecutive cycles.

Yosys 0.69 emulates read-first behaviour for every `sdp_ram`, with a register
stage on the write port and a bypass multiplexer (155 flip-flops and 84 LUTs
for a 512 x 72 test RAM, none with `no_rw_check`). Both units now declare
their RAMs with `(* no_rw_check *)`, because none of them reads a word in the
cycle it is written or uses such a read. From the RAM sizes this is about 190
flip-flops and as many LUTs in the map module.

A new seed takes an empty ring place, whose track state enters stage 5 as
zero through the registers' synchronous reset, and its seed straw is then
written as an attached axial straw, so most of the launch multiplexers went.
Smaller cuts in the finder: one adder per sum where two or three were
multiplexed (target, base and tube position, frame move, lever), the nearest
straw found as the nearest tube at or below the floor and the nearest one
above instead of by a rank table, the stereo offset kept as measured with the
sign of its layer, the row window written as a shifter with the longest shift
first (Yosys maps the indexed part select into 184 LUTs and this into 120), and
no tube mask.

The map marks in three stages instead of four and forwards one written word
to the two marks behind it, once into the old-word register and once in the
update. Clearing zeroes only the tube bits and the two valid bits. The map no
longer marks a tube ID that names no straw (sector 6 or 7, layer 27 to 31, or a
tube past the layer's last). With the committed map, such a hit marked a row
that clearing never sweeps, and a later hit on that row pushed its stale entry
into the link table at a stale hit number, over a live entry. The testbench
below shows that as up to 4 wrong hit numbers in 30 windows with such tube IDs.
The shell's geometry lookup flags these hits, so the full design may never
send them. This was not checked.

## Cycles per window

The finder and both maps were driven by a testbench of our own (Verilator,
not committed) that marks each window one hit per cycle into the free map,
starts the finder, clears the map when its seeds are done and compares every
hit word, flag and count with `Finder.run` of the model. It runs 671 windows:
300 rated-load A and 100 rated-load B windows from `HelixGenerator` (all hits
within the window's 200 ns), 60 at 450 hits per event, 40 at 1,500 and 30 at
650 hits per event (25 windows in all set TRACK_LIMIT), 60 with repeated
straws, 30 with extra layer-0 hits, 30 with tube IDs that name no straw, 20
noise-only windows and an empty one. The new files pass, with and without 40%
back-pressure on the reference output. The committed files pass except for the
windows with tube IDs that name no straw. The check fails when the tie rule of
stage 3 is inverted (74,846 errors) and when either forwarding path of the map
is cut (72,271 and 73,446 errors).

"Saturated" marks the next window while the finder runs, as the engine does.
"Alone" starts a window only when the last one is done.

| Rated-load windows, cycles | Before A | After A | Before B | After B |
|---|---|---|---|---|
| saturated, per window | 344.7 | 342.9 | 242.4 | 240.9 |
| saturated, start to done, mean | 462.2 | 460.3 | 280.5 | 278.1 |
| alone, start to end of seeds, mean / max | 229.9 / 974 | 224.2 / 966 | 176.7 / 658 | 173.2 / 653 |
| alone, start to done, mean / max | 397.0 / 1381 | 393.9 / 1381 | 258.0 / 875 | 255.8 / 870 |

An intermediate version that read each sector's layer-0 row only when its
seeds came up saved about 100 LUT positions more but was 0.9% slower on B
windows (244.5 cycles), so the six rows are scanned first as before.

## Top-level testbench

`make tb-top-short TB_TOP_JOBS=3` was run on a copy of the working tree taken
at the start of this work, and again on the same copy with only the two RTL
files replaced, so that the other changes being made in the engine at the same
time do not mix in. Both give `top testbench: 2 passed, 22 failed`: proto_t1
and proto_t3 pass, and the other cases fail on TIMEOUT flags and the track
counts and decisions that follow from them. No case reports a track field that
differs. The only change is in heavy_burst, with 30 TIMEOUT records of 32
instead of 31 and so 28 errors instead of 29:

    before: summary heavy_burst: worst record latency 19.608 us after T0, output aligned yes, flags: TIMEOUT 31 COLLECT_LIMIT 1 RESYNC 1
    after:  summary heavy_burst: worst record latency 19.608 us after T0, output aligned yes, flags: TIMEOUT 30 COLLECT_LIMIT 1 RESYNC 1

The four-state check passes in both. RTL line coverage is 89.3% before and
89.5% after, below its 90% target, which the short set reports without
failing on it.

## Not done

The LUT goals are missed. The largest remaining parts of the finder are the
distributed RAMs (414 LUT positions, of which the track state is 144, the
layer-0 words 78 and the reference and undo queues 108), stage 5 (about 210:
the lever, the projection and the multiplexers into the track RAM), the row
window shifter (107) and the retirement. In the map, the two 72-bit choices
between the maps (one for marking, one for the finder) and the forwarding take
about 290 LUTs, and the clear gating 76. Neither unit was run in the
full-design place and route.
