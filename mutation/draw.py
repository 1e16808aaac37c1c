#!/usr/bin/env python3
"""Draw lines of the design, constraints and flow and add one planted fault per line to the table."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import checks  # noqa: E402
import operators  # noqa: E402
import table  # noqa: E402


def candidates(root, taken):
    """Lines where some operator applies, grouped by unit, in file and line order."""
    by_unit = {}
    for path in checks.source_files(root):
        unit = checks.unit_of(path)
        if unit is None:
            continue
        lines = (root / path).read_text().splitlines()
        comments = operators.block_comment_lines(lines)
        for index, line in enumerate(lines):
            if (path, line.strip()) in taken:
                continue
            found = operators.applicable(path, lines, index, comments)
            if found:
                by_unit.setdefault(unit.name, []).append((path, index, line, found))
    return by_unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--ci", action="store_true",
                        help="mark the rows for CI and draw only from units with a fast check")
    parser.add_argument("--units", nargs="*", help="draw only from these units")
    parser.add_argument("--table", type=Path, default=table.TABLE)
    parser.add_argument("--root", type=Path, default=checks.ROOT)
    parser.add_argument("--dry-run", action="store_true", help="print the rows, write nothing")
    args = parser.parse_args()

    try:
        rows = table.read(args.table)
    except table.TableError as error:
        print(f"draw: {error}", file=sys.stderr)
        return 1

    taken = {(row["file"], row["line"]) for row in rows}
    pool = candidates(args.root.resolve(), taken)
    units = [u for u in checks.UNITS if u.name in pool]
    if args.ci:
        units = [u for u in units if checks.CHECKS[u.resolve(checks.CHECKS)].ci]
    if args.units:
        unknown = set(args.units) - {u.name for u in checks.UNITS}
        if unknown:
            print(f"draw: unknown units {', '.join(sorted(unknown))}", file=sys.stderr)
            return 1
        units = [u for u in units if u.name in args.units]
    if not units:
        print("draw: no unit has a line left to draw", file=sys.stderr)
        return 1

    # Units are visited in a shuffled order, so a draw spreads over them
    rng = random.Random(args.seed)
    order = [u.name for u in units]
    rng.shuffle(order)

    # CI must always plant a fault in the constraints or the flow settings
    if args.ci:
        covered = any(row["ci"] == "yes" and row["status"] == "open"
                      and row["unit"] in checks.CONSTRAINT_UNITS for row in rows)
        first = [name for name in order if name in checks.CONSTRAINT_UNITS]
        if not covered and first:
            order.remove(first[0])
            order.insert(0, first[0])

    number = table.next_id(rows)
    added = []
    for pick in range(args.count):
        unit = order[pick % len(order)]
        lines = [entry for entry in pool[unit] if (entry[0], entry[2].strip()) not in taken]
        if not lines:
            print(f"draw: unit {unit} has no line left, skipped", file=sys.stderr)
            continue
        path, index, line, found = rng.choice(lines)
        operator = rng.choice(sorted(found))
        occurrence = rng.randrange(len(found[operator]))
        taken.add((path, line.strip()))
        added.append({
            "id": f"M{number:03d}", "unit": unit, "file": path, "line": line.strip(),
            "drawn_at": index + 1, "operator": operator, "occurrence": occurrence,
            "check": checks.check_for(path), "ci": "yes" if args.ci else "no",
            "status": "open", "reason": "", "seed": args.seed,
        })
        number += 1

    for row in added:
        print(f"{row['id']} {row['unit']:<15} {row['file']}:{row['drawn_at']} {row['operator']}"
              f"[{row['occurrence']}] -> {row['check']}{' (CI)' if row['ci'] == 'yes' else ''}")
        print(f"      {row['line']}")
    if not args.dry_run:
        table.append(added, args.table)
    return 0 if added else 1


if __name__ == "__main__":
    sys.exit(main())
