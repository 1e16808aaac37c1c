#!/usr/bin/env python3
"""Check the pin list against the Trellis I/O database and write the LPF and the pin tables."""

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# Banks with true LVDS outputs and differential termination
SIDE_BANKS = {2, 3, 6, 7}

VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# Configuration pins that a quad SPI boot drives
CONFIG_FUNCTIONS = {"SN", "CSN", "CS1N", "MOSI", "MISO", "D0", "D1", "D2", "D3",
                    "HOLDN", "DOUT", "CSON", "WRITEN", "CSSPIN", "DI"}


class PinError(Exception):
    pass


def trellis_database():
    root = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    path = Path(root) / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        raise PinError(f"Trellis I/O database not found at {path}")
    return json.loads(path.read_text())


def read_pins(path):
    pins = []
    group = None
    with open(path, newline="") as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                title = text.lstrip("#").strip()
                if not title.startswith("port,"):
                    group = title
                continue
            fields = next(csv.reader([text]))
            if len(fields) != 6:
                raise PinError(f"{path}:{line_number}: expected 6 fields, got {len(fields)}")
            port, pin, bank, standard, function, attributes = (f.strip() for f in fields)
            pins.append({
                "port": port, "pin": pin, "bank": int(bank), "standard": standard,
                "function": function, "attributes": attributes.split(),
                "group": group, "line": line_number,
            })
    return pins


def read_clocks(path):
    clocks = []
    group = None
    with open(path, newline="") as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            kind, name, mhz = (f.strip() for f in next(csv.reader([text])))
            if kind not in ("PORT", "NET"):
                raise PinError(f"{path}:{line_number}: kind must be PORT or NET")
            clocks.append({"kind": kind, "name": name, "mhz": float(mhz)})
    return clocks


def site_name(row, col, pio, max_col):
    if col == 0:
        return f"PL{row}{pio}"
    if col == max_col:
        return f"PR{row}{pio}"
    if row == 0:
        return f"PT{col}{pio}"
    return f"PB{col}{pio}"


def check(pins, database):
    package = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    by_site = {(p["row"], p["col"], p["pio"]): name for name, p in package.items()}
    max_col = max(p["col"] for p in package.values())
    errors = []
    used = {}
    bank_voltage = {}

    for entry in pins:
        where = f"{entry['port']} ({entry['pin']})"
        if entry["port"] in {e["port"] for e in pins if e is not entry}:
            errors.append(f"{where}: port listed twice")
        if entry["pin"] not in package:
            errors.append(f"{where}: pin is not bonded in {PACKAGE}")
            continue
        location = package[entry["pin"]]
        key = (location["row"], location["col"], location["pio"])
        info = metadata.get(key, {})
        bank = info.get("bank")
        entry["site"] = site_name(*key, max_col)
        entry["real_bank"] = bank
        entry["pair"] = ""

        if bank != entry["bank"]:
            errors.append(f"{where}: pin is in bank {bank}, planned bank {entry['bank']}")
        if entry["standard"] not in VOLTAGE:
            errors.append(f"{where}: unknown I/O standard {entry['standard']}")
        else:
            volts = VOLTAGE[entry["standard"]]
            if bank_voltage.setdefault(bank, (volts, entry["port"]))[0] != volts:
                other = bank_voltage[bank][1]
                errors.append(f"{where}: {entry['standard']} needs {volts} V but bank {bank} "
                              f"is at {bank_voltage[bank][0]} V for {other}")

        claimed = [entry["pin"]]
        if entry["standard"] == "LVDS":
            if bank not in SIDE_BANKS:
                errors.append(f"{where}: LVDS on bank {bank}, only the left and right banks "
                              f"have true LVDS pairs")
            if location["pio"] != "A":
                errors.append(f"{where}: LVDS must be located on the A pin of a pair, "
                              f"this is PIO {location['pio']}")
            else:
                partner = by_site.get((location["row"], location["col"], "B"))
                if partner is None:
                    errors.append(f"{where}: the complement pin of {entry['site']} is not bonded")
                else:
                    entry["pair"] = partner
                    claimed.append(partner)
        elif any(a.startswith("DIFFRESISTOR") for a in entry["attributes"]):
            errors.append(f"{where}: DIFFRESISTOR on a single-ended pin")

        if entry["standard"] == "LVDS" and entry["port"].startswith("out_"):
            if any(a.startswith("DIFFRESISTOR") for a in entry["attributes"]):
                errors.append(f"{where}: DIFFRESISTOR on an output")

        function = info.get("function", "")
        if entry["function"] and function != entry["function"]:
            errors.append(f"{where}: needs function {entry['function']}, pin has "
                          f"'{function or 'none'}'")
        if bank == 8 and CONFIG_FUNCTIONS & set(re.split(r"/", function)):
            errors.append(f"{where}: {function} is used by the configuration flash")

        for pin in claimed:
            if pin in used:
                errors.append(f"{where}: pin {pin} already used by {used[pin]}")
            used[pin] = entry["port"]

    if errors:
        raise PinError("\n".join(errors))


def lpf_text(pins, clocks):
    lines = [
        "# Generated by flow/pinplan.py from constraints/pins.csv and constraints/clocks.csv.",
        "",
        "BLOCK RESETPATHS;",
        "BLOCK ASYNCPATHS;",
        "",
        "# Clocks",
    ]
    for clock in clocks:
        lines.append(f'FREQUENCY {clock["kind"]} "{clock["name"]}" {clock["mhz"]:g} MHZ;')
    group = None
    for entry in pins:
        if entry["group"] != group:
            group = entry["group"]
            lines += ["", f"# {group}"]
        lines.append(f'LOCATE COMP "{entry["port"]}" SITE "{entry["pin"]}";')
        attributes = " ".join([f"IO_TYPE={entry['standard']}"] + entry["attributes"])
        lines.append(f'IOBUF PORT "{entry["port"]}" {attributes};')
    return "\n".join(lines) + "\n"


def rst_tables(pins):
    out = []
    groups = []
    for entry in pins:
        if not groups or groups[-1][0] != entry["group"]:
            groups.append((entry["group"], []))
        groups[-1][1].append(entry)
    header = ["Port", "Pin", "Bank", "Pair", "Site", "Standard", "Drive and termination"]
    for title, entries in groups:
        rows = []
        for e in entries:
            extra = " ".join(e["attributes"]) or "none"
            rows.append([f"``{e['port']}``", e["pin"], str(e["real_bank"]), e["pair"] or "",
                         e["site"], e["standard"], extra])
        widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        out += [f".. table:: {title}", ""]
        out.append("   " + rule)
        out.append("   " + "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
        out.append("   " + rule)
        for r in rows:
            out.append("   " + "  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
        out += ["   " + rule, ""]
    return "\n".join(out)


BEGIN = ".. pin tables begin, generated by flow/pinplan.py"
END = ".. pin tables end"


def splice(document, tables):
    text = document.read_text()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        raise PinError(f"{document}: markers for the pin tables not found")
    return text[:start] + BEGIN + "\n\n" + tables + "\n" + text[stop:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", default=ROOT / "constraints" / "pins.csv", type=Path)
    parser.add_argument("--clocks", default=ROOT / "constraints" / "clocks.csv", type=Path)
    parser.add_argument("--lpf", default=ROOT / "constraints" / "ocote_top.lpf", type=Path)
    parser.add_argument("--doc", default=ROOT / "doc" / "pin_plan.rst", type=Path)
    parser.add_argument("--check", action="store_true",
                        help="check the pins and that the LPF and document are current, write nothing")
    args = parser.parse_args()

    try:
        pins = read_pins(args.pins)
        clocks = read_clocks(args.clocks)
        check(pins, trellis_database())
        lpf = lpf_text(pins, clocks)
        document = splice(args.doc, rst_tables(pins))
    except (PinError, OSError, ValueError) as error:
        print(f"pinplan: FAIL\n{error}", file=sys.stderr)
        return 1

    if args.check:
        stale = [p for p, text in ((args.lpf, lpf), (args.doc, document))
                 if not p.is_file() or p.read_text() != text]
        if stale:
            print("pinplan: FAIL, out of date: " + ", ".join(str(p) for p in stale), file=sys.stderr)
            return 1
    else:
        args.lpf.write_text(lpf)
        args.doc.write_text(document)
    print(f"pinplan: {len(pins)} ports, {len(clocks)} clocks, all pins pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
