#!/usr/bin/env python3
"""Run the project's checks, compare the failures with the known misses, and summarize."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "checks"
KNOWN = ROOT / "tools" / "known_misses.txt"

# name, command, time limit in seconds, group; checks of one group run side by side
CHECKS = [
    ("pins",              "make pins",                                     120, "fast"),
    ("flow-scripts",      "make flow-test",                                300, "fast"),
    ("ecp5-models",       "make ecp5-test",                                600, "fast"),
    ("model",             "python3 -m pytest -q -p no:cacheprovider model/tests", 900, "fast"),
    ("lint",              "make lint",                                     900, "fast"),
    ("docs",              "python3 tools/check_docs.py",                   120, "fast"),
    ("common-cells",      "tb/unit/common/run.sh",                         600, "unit"),
    ("unit-lane_rx",      "tb/unit/lane_rx/run.sh",                        900, "unit"),
    ("unit-timing_rx",    "tb/unit/timing_rx/run.sh",                      900, "unit"),
    ("unit-t0_scheduler", "tb/unit/t0_scheduler/run.sh",                   900, "unit"),
    ("unit-window_builder", "tb/unit/window_builder/run.sh",               900, "unit"),
    ("unit-record_merger", "tb/unit/record_merger/run.sh",                 900, "unit"),
    ("unit-output_framer", "tb/unit/output_framer/run.sh",                 900, "unit"),
    ("unit-circle_fit",   "tb/unit/circle_fit/run.sh",                     900, "unit"),
    ("unit-phiz_fit",     "tb/unit/phiz_fit/run.sh",                       900, "unit"),
    ("unit-engine",       "tb/unit/engine/run.sh",                         600, "unit"),
    ("unit-ethernet",     "tb/unit/ethernet/run.sh",                       900, "unit"),
    ("unit-spy_buffer",   "tb/unit/spy_buffer/run.sh",                    1200, "unit"),
    ("top-short",         "make tb-top-short",                            1800, "top"),
    ("mutation",          "make mutation",                                1200, "top"),
    ("synth-A",           "make synth VARIANT=A",                         3600, "synth"),
    ("fit-A",             "python3 flow/fit_check.py build/flow/A/utilization.txt", 60, "after-synth"),
    ("pnr-A",             "make pnr pack VARIANT=A",                      5400, "after-fit"),
]

# A check runs only when the checks it needs have passed
NEEDS = {"fit-A": ["synth-A"], "pnr-A": ["fit-A"]}


def known_misses():
    misses = {}
    if not KNOWN.is_file():
        raise SystemExit(f"checks: {KNOWN} is missing")
    for line in KNOWN.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if not reason.strip():
            raise SystemExit(f"checks: known miss '{name}' has no reason")
        misses[name] = reason.strip()
    return misses


def run(check):
    name, command, limit, _ = check
    LOGS.mkdir(parents=True, exist_ok=True)
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=limit,
                                    env=dict(os.environ, BUILD_DIR=str(ROOT / "build" / "ut")))
            code = result.returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nchecks: timed out after {limit} s\n")
            code = "timeout"
    return name, code, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="run only these checks")
    parser.add_argument("--skip", nargs="*", default=[], help="leave these checks out (said in the summary)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    misses = known_misses()
    names = {c[0] for c in CHECKS}
    for name in list(misses) + (args.only or []) + args.skip:
        if name not in names:
            raise SystemExit(f"checks: unknown check '{name}'")
    selected = [c for c in CHECKS if (not args.only or c[0] in args.only) and c[0] not in args.skip]

    results = {}
    # Checks of one group run side by side; a later group waits for the earlier ones
    for group in dict.fromkeys(c[3] for c in selected):
        batch = [c for c in selected if c[3] == group]
        blocked = [c for c in batch
                   if any(results.get(need, ("not run",))[0] != 0 for need in NEEDS.get(c[0], []))]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for name, code, seconds in pool.map(run, [c for c in batch if c not in blocked]):
                results[name] = (code, seconds)
        for check in blocked:
            results[check[0]] = ("not run, needs " + " and ".join(NEEDS[check[0]]), 0.0)

    passed = failed = 0
    unexpected = []
    for name, _, _, _ in selected:
        code, seconds = results[name]
        if code == 0:
            passed += 1
            state = "pass"
            if name in misses:
                unexpected.append(f"{name} passes but is listed as a known miss")
        else:
            failed += 1
            state = f"FAIL ({code})"
            if name in misses:
                state += f", known miss: {misses[name]}"
            else:
                unexpected.append(f"{name} failed, see build/checks/{name}.log")
        print(f"{name:22s} {seconds:7.1f} s  {state}")
    for name in args.skip:
        print(f"{name:22s}            skipped on request")
    for line in unexpected:
        print(f"checks: {line}")
    print(f"checks: {passed} passed, {failed} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
