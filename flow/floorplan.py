# nextpnr-ecp5 pre-place script: region constraints and the shell placement lock.
# FLOORPLAN names the region table; SHELL_LOCK, when set, names a lock file whose
# cells are placed on their recorded sites before the placer starts.
import csv
import json
import os
import re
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


def under(name, prefix):
    return name == prefix or name.startswith(prefix + ".")


# A prefix written with a leading minus takes a sub-instance out of the region
def instance_of(cell_name, prefixes):
    name = cell_name.lstrip("\\")
    if any(under(name, prefix[1:]) for prefix in prefixes if prefix.startswith("-")):
        return None
    for prefix in prefixes:
        if not prefix.startswith("-") and under(name, prefix):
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
regions = read_regions(table)

# Sites of each kind inside each region: the static placer's legaliser never
# ends when a region holds fewer sites of a kind than cells constrained to it
sites = {region[0]: {} for region in regions}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in PLACEABLE:
        continue
    loc = ctx.getBelLocation(bel)
    for region, x0, y0, x1, y1, _ in regions:
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            sites[region][kind] = sites[region].get(kind, 0) + 1

stale, short = [], []
region_of = {}
for region, x0, y0, x1, y1, prefixes in regions:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    used = set()
    count = 0
    kinds = {}
    for name in names:
        prefix = instance_of(name, prefixes)
        if prefix:
            ctx.constrainCellToRegion(name, region)
            region_of[name] = region
            used.add(prefix)
            count += 1
            kind = str(cells[name].type)
            kinds[kind] = kinds.get(kind, 0) + 1
    fill = ", ".join(f"{kind} {need}/{sites[region].get(kind, 0)}" for kind, need in sorted(kinds.items()))
    print(f"floorplan: region {region} ({x0},{y0})-({x1},{y1}): {fill}")
    for kind, need in sorted(kinds.items()):
        if need > sites[region].get(kind, 0):
            short.append(f"{region} needs {need} {kind} and has {sites[region].get(kind, 0)}")
    # A prefix that matches nothing is a stale table
    missing = sorted(set(prefix for prefix in prefixes if not prefix.startswith("-")) - used)
    stale += [f"{region}: {prefix}" for prefix in missing]

def port_net(cell, port):
    for name, info in cell.ports:
        if str(name) == port:
            return info.net
    return None


# A LUT that feeds a flip-flop's data input directly is placed in that
# flip-flop's slice, so the pair must share a region. At a boundary between
# units the flip-flop's region wins, and a free flip-flop takes its LUT's.
def driver_of(cell, port):
    net = port_net(cell, port)
    if net is None or net.driver.cell is None:
        return None, None
    return net.driver.cell, str(net.driver.port)


paired = 0
for name, cell in cells.items():
    if str(cell.type) != "TRELLIS_FF":
        continue
    lut, port = driver_of(cell, "DI")
    if lut is None or str(lut.type) != "TRELLIS_COMB" or port not in ("F", "OFX"):
        continue
    mine, theirs = region_of.get(name), region_of.get(lut.name)
    if mine == theirs:
        continue
    if mine is not None:
        ctx.constrainCellToRegion(lut.name, mine)
        region_of[lut.name] = mine
    else:
        ctx.constrainCellToRegion(name, theirs)
        region_of[name] = theirs
    paired += 1
print(f"floorplan: {paired} LUT and flip-flop pairs across a region edge take one region")

# The packer adds cells of its own at the ends of carry chains. A chain must
# lie in one region, so such a cell takes the region of the chain it feeds.
def next_in_chain(cell):
    net = port_net(cell, "FCO")
    if net is None:
        return None
    for user in net.users:
        if str(user.port) == "FCI":
            return user.cell
    return None


added = 0
for name, cell in cells.items():
    if name in region_of or not name.startswith("$nextpnr") or str(cell.type) != "TRELLIS_COMB":
        continue
    member = next_in_chain(cell)
    steps = 0
    while member is not None and member.name not in region_of and steps < 4096:
        member = next_in_chain(member)
        steps += 1
    if member is not None and member.name in region_of:
        ctx.constrainCellToRegion(name, region_of[member.name])
        added += 1
print(f"floorplan: {added} carry cells added by the packer follow their chains")

if stale:
    fail(f"no placeable cell under {'; '.join(stale)}")
if short:
    fail("; ".join(short))

lock_path = os.environ.get("SHELL_LOCK")
if lock_path:
    with open(lock_path) as handle:
        lock = json.load(handle)
    missing = [name for name in lock["cells"] if name not in cells]
    if missing:
        fail(f"{len(missing)} locked cells are not in the netlist, first {missing[0]}")
    for name, bel in lock["cells"].items():
        cells[name].setAttr("BEL", bel)

    # A carry chain's packer-added cells sit at fixed offsets from its other
    # cells: two per slice, four slices a tile, tiles running in x
    site = re.compile(r"X(\d+)/Y(\d+)/SLICE([ABCD])\.K([01])")

    def moved(bel, offset):
        match = site.fullmatch(bel)
        x, y = int(match.group(1)), int(match.group(2))
        slot = "ABCD".index(match.group(3)) * 2 + int(match.group(4)) + offset
        x += slot // 8
        slot %= 8
        return f"X{x}/Y{y}/SLICE{'ABCD'[slot // 2]}.K{slot % 2}"

    heads = []
    for name, cell in cells.items():
        if str(cell.type) != "TRELLIS_COMB" or port_net(cell, "FCO") is None:
            continue
        fci = port_net(cell, "FCI")
        if fci is None or fci.driver.cell is None:
            heads.append(cell)
    following = 0
    for head in heads:
        chain, member = [], head
        while member is not None and len(chain) < 4096:
            chain.append(member)
            member = next_in_chain(member)
        anchors = [i for i, member in enumerate(chain)
                   if member.name in lock["cells"] and site.fullmatch(lock["cells"][member.name])]
        if not anchors:
            continue
        anchor = anchors[0]
        for i, member in enumerate(chain):
            if member.name.startswith("$nextpnr") and member.name not in lock["cells"]:
                member.setAttr("BEL", moved(lock["cells"][chain[anchor].name], i - anchor))
                following += 1
    print(f"floorplan: {len(lock['cells'])} shell cells locked from {lock_path}, "
          f"{following} packer cells placed with their chains")
