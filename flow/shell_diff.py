#!/usr/bin/env python3
"""Check that the shell cells of two joined netlists carry the same names, types and parameters."""

import json
import sys

CORE_PREFIX = "core."


def shell_cells(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if "ocote_top" not in modules:
        raise SystemExit(f"shell_diff: FAIL, {path} has no module ocote_top")
    cells = modules["ocote_top"]["cells"]
    core = [name for name in cells if name.startswith(CORE_PREFIX)]
    if not core:
        raise SystemExit(f"shell_diff: FAIL, {path} has no core cells, so the split is not visible")
    return {name: (cell["type"], json.dumps(cell.get("parameters", {}), sort_keys=True))
            for name, cell in cells.items() if not name.startswith(CORE_PREFIX)}, len(core)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: shell_diff.py FIRST.json SECOND.json")
    first, first_core = shell_cells(sys.argv[1])
    second, second_core = shell_cells(sys.argv[2])
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    changed = sorted(n for n in set(first) & set(second) if first[n] != second[n])
    print(f"shell cells: {len(first)} and {len(second)}, core cells: {first_core} and {second_core}")
    for label, names in (("only in first", only_first), ("only in second", only_second),
                         ("type or parameters differ", changed)):
        for name in names[:20]:
            print(f"  {label}: {name}")
    if only_first or only_second or changed:
        print("shell_diff: FAIL")
        return 1
    print("shell_diff: PASS, every shell cell has the same name, type and parameters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
