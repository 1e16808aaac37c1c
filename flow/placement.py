#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a PNG, shell and core in different colours."""

import argparse
import json
import re
import sys

try:
    from PIL import Image, ImageDraw, ImageFont
except ImportError:
    sys.exit("placement: FAIL, Pillow is missing (make flow-deps)")

BEL = re.compile(r"X(\d+)/Y(\d+)/(\S+)")
SCALE = 8
COLUMNS, ROWS = 127, 96
SLICE_OFFSET = {"A": (1, 1), "B": (4, 1), "C": (1, 4), "D": (4, 4)}

COLOURS = {
    "shell logic": (70, 110, 200),
    "core logic": (230, 140, 40),
    "EBR": (150, 60, 160),
    "DSP": (200, 40, 40),
    "I/O": (40, 150, 70),
    "clock": (20, 20, 20),
}


def group(cell_type, name, core_prefix):
    if cell_type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        return "core logic" if name.startswith(core_prefix) else "shell logic"
    if cell_type == "DP16KD":
        return "EBR"
    if cell_type in ("MULT18X18D", "ALU54B"):
        return "DSP"
    if cell_type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return "I/O"
    return "clock"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--core-prefix", default="core.")
    args = parser.parse_args()

    with open(args.routed) as handle:
        modules = json.load(handle)["modules"]
    cells = next(iter(modules.values()))["cells"]

    image = Image.new("RGB", (COLUMNS * SCALE + 170, ROWS * SCALE), "white")
    draw = ImageDraw.Draw(image)
    for column in range(0, COLUMNS + 1, 10):
        draw.line([(column * SCALE, 0), (column * SCALE, ROWS * SCALE)], fill=(235, 235, 235))
    for row in range(0, ROWS + 1, 10):
        draw.line([(0, row * SCALE), (COLUMNS * SCALE, row * SCALE)], fill=(235, 235, 235))
    draw.rectangle([0, 0, COLUMNS * SCALE - 1, ROWS * SCALE - 1], outline=(160, 160, 160))

    counts = dict.fromkeys(COLOURS, 0)
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            continue
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        kind = group(cell["type"], name, args.core_prefix)
        counts[kind] += 1
        placed += 1
        dx, dy = SLICE_OFFSET.get(site[5:6], (2, 2)) if site.startswith("SLICE") else (1, 1)
        size = 2 if kind.endswith("logic") else 5
        left, top = x * SCALE + dx, y * SCALE + dy
        draw.rectangle([left, top, left + size, top + size], fill=COLOURS[kind])

    if placed == 0:
        sys.exit("placement: FAIL, no cell carries a NEXTPNR_BEL attribute")

    font = ImageFont.load_default()
    legend_x = COLUMNS * SCALE + 12
    for index, (kind, colour) in enumerate(COLOURS.items()):
        top = 12 + 20 * index
        draw.rectangle([legend_x, top, legend_x + 10, top + 10], fill=colour)
        draw.text((legend_x + 16, top - 1), f"{kind} {counts[kind]}", fill="black", font=font)
    draw.text((legend_x, 12 + 20 * len(COLOURS) + 10), "grid: 10 tiles", fill=(120, 120, 120), font=font)

    image.save(args.png)
    print(f"placement: {placed} cells drawn to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
