#!/usr/bin/env python3
"""Run the project's checks, compare the failures with the known misses, and summarize."""

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "checks"
KNOWN = ROOT / "tools" / "known_misses.txt"

# name, command, time limit in seconds
CHECKS = [
    ("synth-A",           "make synth VARIANT=A",                         3600),
    ("pins",              "make pins",                                     120),
    ("flow-scripts",      "make flow-test",                                300),
    ("ecp5-models",       "make ecp5-test",                                600),
    ("model",             "python3 -m pytest -q -p no:cacheprovider model/tests", 900),
    ("lint",              "make lint",                                     900),
    ("docs",              "python3 tools/check_docs.py",                   120),
    ("common-cells",      "tb/unit/common/run.sh",                         600),
    ("unit-lane_rx",      "tb/unit/lane_rx/run.sh",                        900),
    ("unit-timing_rx",    "tb/unit/timing_rx/run.sh",                      900),
    ("unit-t0_scheduler", "tb/unit/t0_scheduler/run.sh",                   900),
    ("unit-window_builder", "tb/unit/window_builder/run.sh",               900),
    ("unit-record_merger", "tb/unit/record_merger/run.sh",                 900),
    ("unit-output_framer", "tb/unit/output_framer/run.sh",                 900),
    ("unit-circle_fit",   "tb/unit/circle_fit/run.sh",                     900),
    ("unit-phiz_fit",     "tb/unit/phiz_fit/run.sh",                       900),
    ("unit-engine",       "tb/unit/engine/run.sh",                         600),
    ("unit-ethernet",     "tb/unit/ethernet/run.sh",                       900),
    ("unit-spy_buffer",   "tb/unit/spy_buffer/run.sh",                    1200),
    ("top-config",        "make tb-top-config",                            300),
    ("top-selftest",      "make tb-top-selftest",                         1200),
    ("top-short",         "make tb-top-cases",                            1800),
    ("top-coverage",      "make tb-top-coverage",                          300),
    ("top-reset-selftest", "make tb-top-reset-selftest",                   1200),
    ("top-xcheck",        "make tb-top-xcheck",                           1200),
    ("top-xcheck-selftest", "make tb-top-xcheck-selftest",                1200),
    ("mutation",          "make mutation",                                1200),
    ("fit-A",             "python3 flow/fit_check.py build/flow/A/utilization.txt", 60),
    ("pnr-A",             "make pnr pack VARIANT=A",                      5400),
]

# A check starts once the checks it follows have ended; it runs only if the
# checks it needs have passed
FOLLOWS = {"top-short": ["top-config"], "top-xcheck": ["top-config"],
           "top-xcheck-selftest": ["top-config"], "top-coverage": ["top-short"],
           "top-selftest": ["top-short"], "top-reset-selftest": ["top-short"]}
NEEDS = {"fit-A": ["synth-A"], "pnr-A": ["fit-A"]}

# A check's log names its cases in lines "PASS <case>" and "FAIL <case>", and
# a unit testbench ends with "<n> passed, <m> failed"
VERDICT = re.compile(r"^(PASS|FAIL) ([^\s:]+)", re.M)
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def known_misses():
    """Map (check, case) to a reason; case is None for a miss of the whole check."""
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
        check, _, case = name.partition(":")
        misses[(check, case or None)] = reason.strip()
    return misses


def judge(name, code, text, misses):
    """Return (state, problems) of one finished check against the known misses."""
    whole = misses.get((name, None))
    listed = {case for (check, case) in misses if check == name and case}
    verdicts = VERDICT.findall(text)
    failed = {case for verdict, case in verdicts if verdict == "FAIL"}
    passed = {case for verdict, case in verdicts if verdict == "PASS"}
    problems = [f"{name}:{case} passes but is listed as a known miss" for case in sorted(listed & passed)]

    if code == 0:
        if whole:
            problems.append(f"{name} passes but is listed as a known miss")
        problems += [f"{name}:{case} is listed as a known miss but did not fail"
                     for case in sorted(listed - failed - passed)]
        return "pass", problems

    state = f"FAIL ({code})"
    if whole:
        return state + f", known miss: {whole}", problems
    if not listed:
        return state, problems + [f"{name} failed, see build/checks/{name}.log"]

    # Every failure must be a listed case, every listed case must have failed,
    # and the log must account for every case it ran
    unlisted = sorted(failed - listed)
    absent = sorted(listed - failed - passed)
    summary = SUMMARY.findall(text)
    if code == "timeout":
        problems.append(f"{name} timed out, see build/checks/{name}.log")
    if unlisted:
        problems.append(f"{name} failed in cases not listed: {', '.join(unlisted)}")
    if absent:
        problems.append(f"{name} did not report listed cases: {', '.join(absent)}")
    if not summary:
        problems.append(f"{name} has no summary line 'N passed, M failed'")
    elif (int(summary[-1][0]), int(summary[-1][1])) != (len(passed), len(failed)):
        problems.append(f"{name} summary {summary[-1][0]} passed, {summary[-1][1]} failed "
                        f"does not match its {len(passed)} PASS and {len(failed)} FAIL lines")
    if problems:
        return state, problems
    return state + f", known misses: {', '.join(sorted(failed))}", problems


def run(check):
    name, command, limit = check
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
    return code, time.time() - start


def schedule(selected, jobs):
    """Run the selected checks, at most jobs at once, in list order as their predecessors end."""
    names = {c[0] for c in selected}
    results, running = {}, {}
    lock = threading.Condition()

    def worker(check):
        outcome = run(check)
        with lock:
            results[check[0]] = outcome
            del running[check[0]]
            lock.notify()

    pending = list(selected)
    with lock:
        while pending or running:
            for check in list(pending):
                name = check[0]
                waits = [n for n in FOLLOWS.get(name, []) + NEEDS.get(name, []) if n in names]
                if any(n not in results for n in waits):
                    continue
                failed = [n for n in NEEDS.get(name, []) if results.get(n, ("not run",))[0] != 0]
                if failed:
                    results[name] = ("not run, needs " + " and ".join(failed), 0.0)
                    pending.remove(check)
                    continue
                if len(running) >= jobs:
                    break
                pending.remove(check)
                running[name] = threading.Thread(target=worker, args=(check,))
                running[name].start()
            lock.wait(timeout=5)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="run only these checks")
    parser.add_argument("--skip", nargs="*", default=[], help="leave these checks out (said in the summary)")
    parser.add_argument("--jobs", type=int, default=5)
    args = parser.parse_args()

    misses = known_misses()
    names = {c[0] for c in CHECKS}
    for name in {check for check, _ in misses} | set(args.only or []) | set(args.skip):
        if name not in names:
            raise SystemExit(f"checks: unknown check '{name}'")
    selected = [c for c in CHECKS if (not args.only or c[0] in args.only) and c[0] not in args.skip]

    results = schedule(selected, args.jobs)

    passed = failed = 0
    problems = []
    for name, _, _ in selected:
        code, seconds = results[name]
        if isinstance(code, str) and code.startswith("not run"):
            state = code
            failed += 1
            if (name, None) in misses:
                state += f", known miss: {misses[(name, None)]}"
            else:
                problems.append(f"{name} {code}")
        else:
            log = LOGS / f"{name}.log"
            state, found = judge(name, code, log.read_text(errors="replace"), misses)
            problems += found
            if code == 0:
                passed += 1
            else:
                failed += 1
        print(f"{name:22s} {seconds:7.1f} s  {state}")
    for name in args.skip:
        print(f"{name:22s}            skipped on request")
    for line in problems:
        print(f"checks: {line}")
    print(f"checks: {passed} passed, {failed} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
