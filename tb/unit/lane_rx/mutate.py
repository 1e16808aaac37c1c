#!/usr/bin/env python3
"""Runs a unit testbench against copies of the RTL with one planted fault each.

usage: tb/unit/lane_rx/mutate.py tb/unit/<unit> [--jobs N] [--only NAME ...]

The faults are listed in <unit>/mutants.txt as blocks of lines "mutant NAME",
"file PATH" (under rtl/), "case CASE", "from TEXT" and "to TEXT", where TEXT is
the rest of the line after one space. A "\\n" in TEXT stands for a line break,
for a line that is only unique together with the next one. A fault counts as
caught when its case fails with a failure message that the case does not print
on the unchanged RTL. Output goes to $BUILD_DIR/mutants/<unit> (default build/ut).
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def read_mutants(path):
    mutants = []
    current = None
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key == "mutant":
            current = {"name": value}
            mutants.append(current)
        elif key in ("file", "case") and current is not None:
            current[key] = value
        elif key in ("from", "to") and current is not None:
            current[key] = value.replace("\\n", "\n")
        else:
            sys.exit(f"{path}: cannot read line: {line}")
    for mutant in mutants:
        missing = {"file", "case", "from", "to"} - mutant.keys()
        if missing:
            sys.exit(f"{path}: mutant {mutant['name']} lacks {', '.join(sorted(missing))}")
    return mutants


def messages(log):
    found = []
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            if ": FAIL " in line:
                found.append(re.sub(r"^\d+ ns ", "", line.strip()))
    return found


def run_unit(unit, rtl, build, cases):
    env = dict(os.environ, RTL_DIR=str(rtl), BUILD_DIR=str(build), JOBS="1")
    if cases:
        env["CASES"] = " ".join(cases)
    result = subprocess.run(["bash", str(unit / "run.sh")], cwd=ROOT, env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def try_mutant(unit, mutant, out, baseline):
    work = out / mutant["name"]
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    target = work / "rtl" / mutant["file"]
    text = target.read_text()
    if text.count(mutant["from"]) != 1:
        return mutant, "not applied", f"'{mutant['from']}' found {text.count(mutant['from'])} times"
    target.write_text(text.replace(mutant["from"], mutant["to"]))
    status, output = run_unit(unit, work / "rtl", work / "build", [mutant["case"]])
    if "FAIL build" in output:
        return mutant, "does not build", ""
    log = work / "build" / unit.name / f"{mutant['case']}.log"
    known = set(baseline.get(mutant["case"], []))
    new = [message for message in messages(log) if message not in known]
    if status != 0 and new:
        return mutant, "caught", new[0]
    return mutant, "missed", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    unit = (ROOT / args.unit).resolve()
    mutants = read_mutants(unit / "mutants.txt")
    if args.only:
        mutants = [m for m in mutants if m["name"] in args.only]
    out = (ROOT / os.environ.get("BUILD_DIR", "build/ut")).resolve() / "mutants" / unit.name
    out.mkdir(parents=True, exist_ok=True)

    cases = sorted({m["case"] for m in mutants})
    status, output = run_unit(unit, ROOT / "rtl", out / "baseline", cases)
    if "FAIL build" in output:
        sys.exit("the unchanged RTL does not build")
    baseline = {case: messages(out / "baseline" / unit.name / f"{case}.log") for case in cases}

    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mutant, verdict, detail in pool.map(lambda m: try_mutant(unit, m, out, baseline), mutants):
            caught += verdict == "caught"
            print(f"{mutant['name']:28} {mutant['case']:18} {verdict:13} {detail}", flush=True)
    print(f"{caught} of {len(mutants)} faults caught")
    return 0 if caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
