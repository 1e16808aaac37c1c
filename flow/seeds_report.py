#!/usr/bin/env python3
"""Put the place-and-route results of several seeds side by side and judge them by the release rule.

Every clock must meet its target on the committed seed and on at least one
other seed, and every seed must have a report.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import report  # noqa: E402


def seed_of(folder):
    match = re.search(r"seed(\d+)$", folder.rstrip("/"))
    if not match:
        raise report.ReportError(f"{folder} is not a seed folder")
    return int(match.group(1))


def read_seed(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        data = json.load(handle)
    log = report.read_log(os.path.join(folder, "nextpnr.log"))
    text, failures = report.summarize(data, log, out_of_context=False)
    clocks = {}
    for net, entry in report.section(data, "fmax").items():
        clocks[report.clock_name(net)] = (entry["constraint"], entry["achieved"])
    utilization = report.section(data, "utilization")
    return clocks, utilization, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results, problems = {}, []
    for folder in args.folders:
        seed = seed_of(folder)
        try:
            results[seed] = read_seed(folder)
        except (OSError, ValueError, KeyError, report.ReportError) as error:
            problems.append(f"seed {seed}: no usable report ({error})")
    if args.committed not in results:
        problems.append(f"the committed seed {args.committed} has no report")

    seeds = sorted(results)
    clocks = sorted({name for clocks, _, _ in results.values() for name in clocks})
    lines = [f"Variant {args.variant}, seeds {', '.join(map(str, seeds))} (committed seed {args.committed})", "",
             "| Clock | Target MHz | " + " | ".join(f"Seed {s}" for s in seeds) + " | Met |",
             "|---|---|" + "---|" * len(seeds) + "---|"]
    for name in clocks:
        target = next(results[s][0][name][0] for s in seeds if name in results[s][0])
        met = [s for s in seeds if name in results[s][0] and results[s][0][name][1] >= target]
        cells = [f"{results[s][0][name][1]:.2f}" if name in results[s][0] else "none" for s in seeds]
        rule = args.committed in met and len(met) >= 2
        lines.append(f"| {name} | {target:.0f} | " + " | ".join(cells) + f" | {'yes' if rule else 'no'} |")
        if not rule:
            problems.append(f"clock {name} meets on seeds {met or 'none'}")

    if seeds:
        lines += ["", "| Cell | Used | Available |", "|---|---|---|"]
        utilization = results[seeds[0]][1]
        for label, key in report.UTILIZATION:
            lines.append(f"| {label} | {utilization[key]['used']} | {utilization[key]['available']} |")

    for seed in seeds:
        for failure in results[seed][2]:
            if not failure.startswith("clock "):
                problems.append(f"seed {seed}: {failure}")
    lines += ["", "Hold slack: not reported by this nextpnr-ecp5, so not checked."]
    problems.append("hold slack is not reported, so the hold part of the rule is unchecked")

    lines += [""] + [f"- {p}" for p in problems]
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)
    print("seeds_report: FAIL" if problems else "seeds_report: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
