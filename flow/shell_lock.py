#!/usr/bin/env python3
"""Write the shell placement lock from a routed netlist, or compare the shell placement of two routed netlists."""

import argparse
import json
import sys


def cells_of(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    module = tops[0] if tops else next(iter(modules.values()))
    return module["cells"]


# The packer numbers the cells it adds (carry-chain ends, constant drivers) in
# the order of the whole netlist, so their names differ between variants, and
# it gives the global buffers their sites before placement. These are left out
# of the lock; carry-chain cells are placed next to their chain when it is
# applied.
UNSTABLE = ("$nextpnr", "$PACKER", "$gbuf")


def shell_sites(routed, core_prefix):
    sites = {}
    for name, cell in cells_of(routed).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel and not name.lstrip("\\").startswith(core_prefix) and not name.startswith(UNSTABLE):
            sites[name] = bel
    return sites


def write(args):
    sites = shell_sites(args.routed, args.core_prefix)
    if not sites:
        sys.exit("shell_lock: FAIL, no placed shell cell found")
    with open(args.out, "w") as handle:
        json.dump({"generator": "flow/shell_lock.py write", "source": args.routed,
                   "cells": dict(sorted(sites.items()))}, handle, indent=0)
        handle.write("\n")
    print(f"shell_lock: {len(sites)} shell cells written to {args.out}")
    return 0


def compare(args):
    first = shell_sites(args.first, args.core_prefix)
    second = shell_sites(args.second, args.core_prefix)
    if not first or not second:
        sys.exit("shell_lock: FAIL, a netlist has no placed shell cell")
    moved = [name for name in first if name in second and first[name] != second[name]]
    only = sorted(set(first) ^ set(second))
    for name in moved[:20]:
        print(f"  moved {name}: {first[name]} -> {second[name]}")
    for name in only[:20]:
        print(f"  in one netlist only: {name}")
    if moved or only:
        print(f"shell_lock: FAIL, {len(moved)} shell cells moved, {len(only)} in one netlist only")
        return 1
    print(f"shell_lock: PASS, {len(first)} shell cells on the same sites")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core-prefix", default="core.")
    commands = parser.add_subparsers(dest="command", required=True)
    out = commands.add_parser("write")
    out.add_argument("routed")
    out.add_argument("out")
    check = commands.add_parser("compare")
    check.add_argument("first")
    check.add_argument("second")
    args = parser.parse_args()
    return write(args) if args.command == "write" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
