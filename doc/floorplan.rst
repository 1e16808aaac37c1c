Floorplan
=========

The shell is placed in a ring of strips near its pins, and the core takes the
centre of the die with all three DSP rows and the middle of the EBR rows 22,
46 and 70. The strips are region constraints that ``flow/floorplan.py`` applies
before placement, from the table in ``constraints/floorplan.csv``. The core has
no region of its own, so it may also use whatever the strips leave free.

Device coordinates run from x = 0 (left I/O column) to 126 and from y = 0 (top
I/O row) to 95. Logic tiles fill x = 2 to 124 and y = 2 to 93, except the EBR
rows (22, 46, 70, 82) and the DSP rows (10, 34, 58).

============  ==============  ==========================================================
Region        Tiles (x, y)    Contents
============  ==============  ==========================================================
timing_left   2-23, 2-38      timing receiver and its register splitter, clock monitor
lanes_left    2-23, 40-93     hit lanes 0 to 7 (pins at y = 47 to 80), their splitter
lanes_right   103-124, 40-93  hit lanes 8 to 15, their splitter
output_right  103-124, 2-38   output framer and its register bridge (pins at y = 14 to 38)
sdram_top     24-102, 2-23    spy buffer but its readout FIFO, SDRAM controller and
                              bridge, with EBR row 22
bottom_band   24-102, 64-93   window builder, T0 scheduler, lane-side splitter, Ethernet,
                              register master and the exp and eng bridges
============  ==============  ==========================================================

A path in the table with a leading minus takes a sub-instance out of its
region. The spy buffer's readout FIFO is left free, so that its read side can
sit near the MAC that reads it. The record merger and the record FIFO are
left free too: the merger runs in clk_eng next to the core, and the FIFO joins
it to the framer. The lanes have one register splitter per strip, behind a
splitter that picks the side, so every hop of a register access is
registered near its strip.

Only logic, distributed RAM, EBR and DSP cells are constrained. Pads, I/O
registers, PLLs and clock cells sit on the sites that the pin plan and the
clock plan fix. A region entry that matches no cell stops the run, so a
renamed instance cannot leave a unit unconstrained without notice. The script
also counts the sites of each kind in every region and stops when a region
holds fewer sites than the cells constrained to it, because the static
placer's legaliser never ends in that case. It prints the use of every kind
in every region, and the strips are sized to keep each below about two thirds
with the shell as it stands.

Two kinds of cell must share a region with a neighbour, or the placer cannot
legalise them. A LUT that feeds a flip-flop's data input directly is placed
in that flip-flop's slice, so at a unit boundary the LUT takes the
flip-flop's region (and a free flip-flop takes its LUT's). The cells that
the packer adds at the head of a carry chain take the region of the chain.

Shell placement lock
--------------------

After a full run of variant A, ``make shell-lock`` writes the site of every
shell cell of the committed seed's routed netlist to a lock file of the
variant in ``constraints/`` (``flow/shell_lock.py write``). Given
``SHELL_LOCK=<file>``, ``make pnr`` places those cells on their recorded sites
before the placer starts, and the core is placed around them.
``flow/shell_lock.py compare`` checks that every shell cell of two routed
netlists sits on the same site.

The packer numbers the cells it adds (carry-chain ends, constant drivers) in
the order of the whole netlist, so their names differ between variants, and
it sites the global buffers itself. The lock leaves these out. When the lock
is applied, each carry chain's added cells are placed at their fixed offsets
from the chain's locked cells.

The lock has been shown to work only where every cell is locked: a unit
placed again with a second seed and its own lock took every one of its
1,129 cells back to the same site. Placing a second netlist (the shell with
two engines) on the lock of the shell with one engine crashed nextpnr-ecp5
0.11.1 each time it was tried (``runs/2026-12-21-shell-lock.md``), so the
lock is not yet usable for variant B.
