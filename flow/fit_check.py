#!/usr/bin/env python3
"""Check that a synthesized design fits the LFE5U-85F, from the Yosys stat report."""

import re
import sys

DEVICE = {"LUT positions": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "EHXPLLL": 4}


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: fit_check.py UTILIZATION_TXT")
    text = open(sys.argv[1]).read()
    # The last cell table in the report is the flattened design
    counts = {}
    for cell in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL"):
        found = re.findall(rf"^\s+(\d+)\s+{cell}\s*$", text, re.M)
        counts[cell] = int(found[-1]) if found else 0
    if counts["LUT4"] == 0:
        raise SystemExit("fit_check: no LUT4 count in the report")
    # A CCU2C takes two LUT positions, and a 16x4 distributed RAM takes six
    # (two RAM LUTs and one write-port LUT for each of its two slices)
    counts["LUT positions"] = counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]
    over = False
    for name, limit in DEVICE.items():
        used = counts[name]
        share = 100.0 * used / limit
        print(f"{name:14s} {used:8d} of {limit:6d}  {share:6.1f}%")
        over |= used > limit
    if over:
        print("fit_check: the design does not fit the device")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
