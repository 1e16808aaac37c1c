#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 report: clocks against their targets, crossings, hold and utilization."""

import argparse
import json
import re
import sys

UTILIZATION = [
    ("LUT4", "TRELLIS_COMB"),
    ("TRELLIS_FF", "TRELLIS_FF"),
    ("DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("EHXPLLL", "EHXPLLL"),
    ("IO", "TRELLIS_IO"),
]

CROSSING = re.compile(r"Max delay (posedge|negedge|<async>)\s*(\S*)\s*-> (posedge|negedge|<async>)\s*(\S*)\s*:\s*([\d.]+) ns")
HOLD = re.compile(r"(?i)(?:worst|min(?:imum)?)\s+hold\s+slack[^-\d]*(-?[\d.]+)\s*ns")


class ReportError(Exception):
    pass


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def section(report, name):
    if name not in report or not report[name]:
        raise ReportError(f"report has no '{name}' section")
    return report[name]


def read_log(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"cannot read the nextpnr log: {error}")


def crossings(log):
    # nextpnr prints the table after placement and after routing, so keep the last value
    found = {}
    for match in CROSSING.finditer(log):
        source = clock_name(match.group(2)) if match.group(1) != "<async>" else "<async>"
        target = clock_name(match.group(4)) if match.group(3) != "<async>" else "<async>"
        found[(source, target)] = float(match.group(5))
    return found


def critical_path_text(path):
    total = sum(step["delay"] for step in path["path"])
    first = path["path"][0]["from"]
    last = path["path"][-1]["to"]
    lines = [f"  {path['from']} -> {path['to']}: {total:.2f} ns, {len(path['path'])} steps"]
    lines.append(f"    from {first['cell']}.{first['port']} at {first['loc']}")
    lines.append(f"    to   {last['cell']}.{last['port']} at {last['loc']}")
    return "\n".join(lines)


def summarize(report, log, out_of_context):
    failures = []
    fmax = section(report, "fmax")
    utilization = section(report, "utilization")
    paths = section(report, "critical_paths")

    lines = ["Clocks", f"  {'clock':<24} {'target MHz':>10} {'fmax MHz':>10} {'slack ns':>9}  result"]
    periods = {}
    for net in sorted(fmax):
        entry = fmax[net]
        name = clock_name(net)
        if "constraint" not in entry or "achieved" not in entry:
            raise ReportError(f"clock {name} has no target or no achieved frequency")
        target, achieved = entry["constraint"], entry["achieved"]
        periods[name] = 1000.0 / target
        slack = 1000.0 / target - 1000.0 / achieved
        result = "PASS" if achieved >= target else "FAIL"
        if result == "FAIL":
            failures.append(f"clock {name} reaches {achieved:.2f} MHz against {target:.2f} MHz")
        lines.append(f"  {name:<24} {target:>10.2f} {achieved:>10.2f} {slack:>9.3f}  {result}")

    unconstrained = re.findall(r"No clock constraint (?:on|for) net '?([^'\s]+)", log)
    for net in unconstrained:
        failures.append(f"clock {net} has no constraint")

    hold = HOLD.findall(log)
    lines.append("")
    if hold:
        worst = min(float(v) for v in hold)
        lines.append(f"Worst hold slack: {worst:.3f} ns")
        if worst < 0:
            failures.append(f"hold slack {worst:.3f} ns")
    else:
        lines.append("Worst hold slack: not reported by this nextpnr-ecp5")

    if not out_of_context:
        found = crossings(log)
        lines += ["", "Clock crossings (routed max delay against the faster period)"]
        if not found and len(periods) > 1:
            raise ReportError("log has no cross-domain delay table")
        for (source, target), delay in sorted(found.items()):
            known = [periods[c] for c in (source, target) if c in periods]
            if source == "<async>" or target == "<async>" or not known:
                lines.append(f"  {source:>12} -> {target:<12} {delay:6.2f} ns  (port or async)")
                continue
            bound = min(known)
            result = "ok" if delay < bound else "OVER"
            if result == "OVER":
                failures.append(f"crossing {source} -> {target} is {delay:.2f} ns, bound {bound:.2f} ns")
            lines.append(f"  {source:>12} -> {target:<12} {delay:6.2f} ns  bound {bound:5.2f} ns  {result}")

    lines += ["", "Utilization", f"  {'cell':<12} {'used':>7} {'available':>9} {'share':>7}"]
    for label, key in UTILIZATION:
        if key not in utilization:
            raise ReportError(f"utilization has no {key} entry")
        used, available = utilization[key]["used"], utilization[key]["available"]
        share = 100.0 * used / available if available else 0.0
        lines.append(f"  {label:<12} {used:>7} {available:>9} {share:>6.1f}%")

    lines += ["", "Critical paths"]
    for path in paths:
        if not path.get("path"):
            raise ReportError("a critical path has no steps")
        lines.append(critical_path_text(path))

    return "\n".join(lines), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--ooc", action="store_true", help="out-of-context run, no crossing table")
    parser.add_argument("--out", help="also write the summary to this file")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        text, failures = summarize(report, read_log(args.log), args.ooc)
    except (OSError, ValueError, KeyError, ReportError) as error:
        print(f"report: FAIL, {error}", file=sys.stderr)
        return 1

    if failures:
        text += "\n\nreport: FAIL\n" + "\n".join(f"  {failure}" for failure in failures)
    else:
        text += "\n\nreport: PASS"
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
