"""Reading and appending the mutation table."""

import csv
from pathlib import Path

TABLE = Path(__file__).resolve().parent / "table.csv"
HEADER = ("# Rows are appended by mutation/draw.py. Status and reason are edited by hand, and so is check\n"
          "# when a closer bench appears.\n")
COLUMNS = ("id", "unit", "file", "line", "drawn_at", "operator", "occurrence", "check", "ci",
           "status", "reason", "seed")
STATUSES = ("open", "equivalent", "removed: does not build", "removed: logic deleted")


class TableError(Exception):
    pass


def read(path=TABLE):
    if not path.exists():
        return []
    lines = [line for line in path.read_text().splitlines(keepends=True) if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    for row in rows:
        if tuple(row) != COLUMNS:
            raise TableError(f"{path}: columns are {tuple(row)}, expected {COLUMNS}")
        if row["status"] not in STATUSES:
            raise TableError(f"{path}: {row['id']} has unknown status '{row['status']}'")
        row["occurrence"] = int(row["occurrence"])
        row["drawn_at"] = int(row["drawn_at"])
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        raise TableError(f"{path}: duplicate ids")
    return rows


def append(rows, path=TABLE):
    """Add rows at the end, leaving every existing line as it is."""
    new_file = not path.exists()
    with open(path, "a", newline="") as handle:
        if new_file:
            handle.write(HEADER)
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if new_file:
            writer.writeheader()
        for row in rows:
            writer.writerow(row)


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows if row["id"][1:].isdigit()]
    return max(numbers, default=0) + 1
