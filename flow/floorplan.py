# nextpnr-ecp5 pre-place script: region constraints and the shell placement lock.
# FLOORPLAN names the region table; SHELL_LOCK, when set, names a lock file whose
# cells are placed on their recorded sites before the placer starts.
import csv
import json
import os
import sys


def fail(message):
    print(f"floorplan: FAIL, {message}")
    sys.exit(1)


def read_regions(path):
    regions = []
    with open(path) as handle:
        for row in csv.reader(line for line in handle if line.strip() and not line.startswith("#")):
            if len(row) != 6:
                fail(f"{path}: a region needs six fields, got {row}")
            name, x0, y0, x1, y1, cells = row
            regions.append((name, int(x0), int(y0), int(x1), int(y1), cells.split()))
    return regions


def instance_of(cell_name, prefixes):
    name = cell_name.lstrip("\\")
    for prefix in prefixes:
        if name == prefix or name.startswith(prefix + "."):
            return prefix
    return None


table = os.environ.get("FLOORPLAN")
if not table:
    fail("FLOORPLAN is not set")

# Pads, I/O registers and clock cells sit on fixed sites and stay out of the regions
PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
# The cell map's iterator works only in a plain for loop
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
names = [name for name, cell in cells.items() if str(cell.type) in PLACEABLE]
stale = []
for region, x0, y0, x1, y1, prefixes in read_regions(table):
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    used = set()
    count = 0
    for name in names:
        prefix = instance_of(name, prefixes)
        if prefix:
            ctx.constrainCellToRegion(name, region)
            used.add(prefix)
            count += 1
    # A prefix that matches nothing is a stale table
    missing = sorted(set(prefixes) - used)
    stale += [f"{region}: {prefix}" for prefix in missing]
    print(f"floorplan: region {region} ({x0},{y0})-({x1},{y1}) holds {count} cells")

if stale:
    fail(f"no placeable cell under {'; '.join(stale)}")

lock_path = os.environ.get("SHELL_LOCK")
if lock_path:
    with open(lock_path) as handle:
        lock = json.load(handle)
    missing = [name for name in lock["cells"] if name not in cells]
    if missing:
        fail(f"{len(missing)} locked cells are not in the netlist, first {missing[0]}")
    for name, bel in lock["cells"].items():
        cells[name].setAttr("BEL", bel)
    print(f"floorplan: {len(lock['cells'])} shell cells locked from {lock_path}")
