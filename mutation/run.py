#!/usr/bin/env python3
"""Plant each open fault of the mutation table in a copy of the tree and require its check to fail."""

import argparse
import difflib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import FIRST_COMPLETED, ThreadPoolExecutor, wait
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import checks  # noqa: E402
import operators  # noqa: E402
import table  # noqa: E402

ROOT = checks.ROOT
SIMILARITY = 0.8
VERDICT = re.compile(r"^(PASS|FAIL):?\s+([^:(]+?)\s*(?:[:(]|$)")


# Anchors

def locate(tree, row):
    """Find the row's line in the copy: exact text first, then the most similar line."""
    path = tree / row["file"]
    if not path.is_file():
        return None, None, f"{row['file']} no longer exists"
    lines = path.read_text().splitlines(keepends=True)
    anchor = row["line"]
    drawn = row["drawn_at"] - 1

    exact = [i for i, line in enumerate(lines) if line.strip() == anchor]
    if exact:
        index = min(exact, key=lambda i: abs(i - drawn))
        note = "" if index == drawn else f"moved from line {drawn + 1} to {index + 1}"
        return lines, index, note

    best = None
    for i, line in enumerate(lines):
        text = line.strip()
        if not text:
            continue
        ratio = difflib.SequenceMatcher(None, anchor, text).ratio()
        if ratio >= SIMILARITY:
            key = (ratio, -abs(i - drawn))
            if best is None or key > best[0]:
                best = (key, i)
    if best is None:
        return None, None, f"no line of {row['file']} matches the anchor (ratio below {SIMILARITY})"
    index = best[1]
    return lines, index, (f"followed to line {index + 1}, ratio {best[0][0]:.2f}: "
                          f"{lines[index].strip()}")


# Runs

def run_command(command, cwd, env, timeout, log, places=()):
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            # The check's own children must go too, so the whole group is ended
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code, timed_out = -1, True
    text = Path(log).read_text(errors="replace")
    items, messages = {}, {}
    current = None
    for line in text.splitlines():
        match = VERDICT.match(line.strip())
        if match and not line[0].isspace():
            current = match.group(2)
            items[current] = match.group(1)
            messages[current] = []
        elif current and line[:1].isspace() and line.strip():
            # Indented lines under a failing case are its messages, without the time stamp
            message = re.sub(r"^\d+ ns ", "", line.strip())
            for place, label in places:
                message = message.replace(str(place), label)
            messages[current].append(message)
        else:
            current = None
    return {"code": code, "timed_out": timed_out, "items": items, "messages": messages,
            "seconds": round(time.time() - started, 1), "log": str(log)}


def fill(text, tree, out):
    return text.format(root=ROOT, tree=tree, out=out)


def copy_tree(check, tree):
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for part in check.copy:
        source = ROOT / part
        target = tree / part
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target, symlinks=True,
                            ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache", "build"))
        elif source.exists():
            shutil.copy2(source, target)


def run_check(check, work):
    tree, out = work / "tree", work / "out"
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    env.update({key: fill(value, tree, out) for key, value in check.env.items()})
    command = [fill(part, tree, out) for part in check.command]
    return run_command(command, fill(check.cwd, tree, out), env, check.timeout, work / "check.log",
                       ((tree, "<tree>"), (out, "<out>")))


def build_probe(tree, path):
    """Elaborate one RTL file against the copy, errors only. Returns the error text or ''."""
    rtl = tree / "rtl"
    packages = sorted(str(p) for p in rtl.glob("common/*_pkg.sv"))
    text = (tree / path).read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps"]
    for folder in ("common", "shell", "core", "top"):
        command += ["-y", str(rtl / folder)]
    command += ["-y", str(ROOT / "sim" / "ecp5")]
    # Files with several modules cannot be found through -y, so they are named
    files = packages + sorted(str(p) for p in rtl.glob("top/*.sv"))
    if str(tree / path) not in files:
        files.append(str(tree / path))
    if module:
        command += ["--top-module", module.group(1)]
    try:
        result = subprocess.run(command + files, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"probe could not run: {error}"
    if result.returncode == 0:
        return ""
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%Error")]
    return "\n".join(errors[:5]) or "verilator failed"


def prepare(row, work):
    """Copy the tree, follow the anchor and plant the fault. Returns (notes, problem)."""
    check = checks.CHECKS[row["check"]]
    tree = work / "tree"
    copy_tree(check, tree)
    lines, index, note = locate(tree, row)
    if lines is None:
        return [], ("anchor lost", note)
    notes = [note] if note else []

    raw = [line.rstrip("\r\n") for line in lines]
    mutated = operators.apply(row["operator"], row["file"], raw, index, row["occurrence"])
    if mutated is None:
        return notes, ("operator no longer applies",
                       f"{row['operator']} has no occurrence {row['occurrence']} in line {index + 1}")
    ending = lines[index][len(raw[index]):]
    before_probe = build_probe(tree, row["file"]) if row["file"].endswith(".sv") else ""
    lines[index] = mutated + ending
    (tree / row["file"]).write_text("".join(lines))
    (work / "fault.diff").write_text(
        "".join(difflib.unified_diff([raw[index] + "\n"], [mutated + "\n"],
                                     f"a/{row['file']}", f"b/{row['file']}", lineterm="\n")))
    notes.append(f"{row['file']}:{index + 1}: {raw[index].strip()}  ->  {mutated.strip()}")

    if row["file"].endswith(".sv"):
        if before_probe:
            notes.append("build probe skipped, the unmutated file does not elaborate on its own")
        else:
            after = build_probe(tree, row["file"])
            if after:
                return notes, ("does not build", after)
    return notes, None


def judging_items(check, items):
    """Verdicts that depend on the design, without a check's self-tests."""
    if not check.design_free:
        return items
    return {name: verdict for name, verdict in items.items() if not re.match(check.design_free, name)}


def judge(check, baseline, result):
    """Caught, survived or not judged, with the evidence."""
    if result["timed_out"]:
        return "caught", "check timed out"
    if baseline["timed_out"]:
        return "not judged", "the check timed out without the fault"
    if result["items"].get("build") == "FAIL" and baseline["items"].get("build") != "FAIL":
        return "does not build", "the check's build failed"
    if baseline["code"] == 0:
        if result["code"] != 0:
            failing = sorted(name for name, verdict in result["items"].items() if verdict == "FAIL")
            return "caught", ", ".join(failing[:8]) or f"exit code {result['code']}"
        return "survived", "the check passes with the fault"

    # A case that fails without the fault cannot catch it by failing, so only
    # cases that pass on the unmutated tree count. Where the check prints its
    # failure messages, a message that the unmutated tree does not print also
    # counts, because the simulation is the same but for the fault.
    items = judging_items(check, baseline["items"])
    good = sorted(name for name, verdict in items.items() if verdict == "PASS")
    lost = [name for name in good if result["items"].get(name) != "PASS"]
    if lost:
        return "caught", ", ".join(lost[:8])
    if check.messages:
        for name, verdict in sorted(items.items()):
            fresh = set(result["messages"].get(name, [])) - set(baseline["messages"].get(name, []))
            if verdict == "FAIL" and fresh:
                return "caught", f"a new failure message in {name}: {sorted(fresh)[0]}"
    if not good and not (check.messages and items):
        return "not judged", "the check fails without the fault and no case of it passes"
    return "survived", (f"every case that passes without the fault ({len(good)}) still passes"
                        + (", and no failing case prints a new message" if check.messages else ""))


def judgeable(check, baseline):
    items = judging_items(check, baseline["items"])
    return baseline["code"] == 0 or "PASS" in items.values() or (check.messages and bool(items))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ids", nargs="*", help="rows to run, default every open row")
    parser.add_argument("--ci", action="store_true", help="only the rows marked for CI, four at once")
    parser.add_argument("--jobs", type=int, help="checks run at once (at most 4)")
    parser.add_argument("--table", type=Path, default=table.TABLE)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "mutation")
    args = parser.parse_args()
    jobs = min(4, args.jobs or (4 if args.ci else 2))

    try:
        rows = table.read(args.table)
    except table.TableError as error:
        print(f"FAIL mutation table: {error}")
        print("0 passed, 1 failed")
        return 1
    selected = rows
    if args.ids:
        unknown = set(args.ids) - {row["id"] for row in rows}
        if unknown:
            print(f"FAIL unknown ids: {', '.join(sorted(unknown))}")
            print("0 passed, 1 failed")
            return 1
        selected = [row for row in rows if row["id"] in args.ids]
    if args.ci:
        selected = [row for row in selected if row["ci"] == "yes"]
    for row in selected:
        if row["status"] != "open":
            print(f"skip {row['id']}: {row['status']}" + (f" ({row['reason']})" if row["reason"] else ""))
    selected = [row for row in selected if row["status"] == "open"]
    if not selected:
        print("FAIL no open row selected")
        print("0 passed, 1 failed")
        return 1
    if args.ci:
        kinds = {row["unit"] for row in selected}
        if len(selected) < 3 or not kinds & set(checks.CONSTRAINT_UNITS):
            print("FAIL the CI rows need at least three faults, one of them in constraints or flow")
            print("0 passed, 1 failed")
            return 1

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Every fault is planted first, so that a broken anchor shows before any long run
    outcomes = {}
    runnable = []
    for row in selected:
        folder = work / row["id"]
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        if row["check"] not in checks.CHECKS:
            outcomes[row["id"]] = {"row": row, "notes": [], "verdict": "not judged",
                                   "evidence": f"its check {row['check']} does not exist"}
            continue
        notes, problem = prepare(row, folder)
        closer = checks.check_for(row["file"])
        if closer != row["check"]:
            notes.append(f"the mapping now gives {closer}, the row still names {row['check']}")
        outcomes[row["id"]] = {"row": row, "notes": notes}
        if problem:
            outcomes[row["id"]].update(verdict=problem[0], evidence=problem[1])
        else:
            runnable.append(row)
        for note in notes:
            print(f"  {row['id']} {note}")

    # The unmutated tree, once per check
    names = sorted({row["check"] for row in runnable})
    baselines = {}

    def baseline(name):
        folder = work / "baseline" / name
        if folder.exists():
            shutil.rmtree(folder)
        copy_tree(checks.CHECKS[name], folder / "tree")
        return "baseline", name, run_check(checks.CHECKS[name], folder)

    def mutant(row):
        return "mutant", row["id"], run_check(checks.CHECKS[row["check"]], work / row["id"])

    # A check's mutants start once its baseline shows that some case of it
    # passes, so a check that cannot judge costs one run only
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        pending = {pool.submit(baseline, name) for name in names}
        while pending:
            done, pending = wait(pending, return_when=FIRST_COMPLETED)
            for future in done:
                kind, key, result = future.result()
                if kind == "baseline":
                    baselines[key] = result
                    items = judging_items(checks.CHECKS[key], result["items"])
                    passing = sum(1 for verdict in items.values() if verdict == "PASS")
                    state = ("passes" if result["code"] == 0
                             else f"fails, {passing} of {len(items)} cases pass")
                    print(f"baseline {key}: {state} in {result['seconds']} s", flush=True)
                    for row in runnable:
                        if row["check"] != key:
                            continue
                        if judgeable(checks.CHECKS[key], result):
                            pending.add(pool.submit(mutant, row))
                        else:
                            outcomes[row["id"]].update(
                                verdict="not judged",
                                evidence=f"{key} fails without the fault and no case of it passes")
                else:
                    outcome = outcomes[key]
                    outcome["result"] = result
                    name = outcome["row"]["check"]
                    verdict, evidence = judge(checks.CHECKS[name], baselines[name], result)
                    outcome.update(verdict=verdict, evidence=evidence)
                    print(f"  {key} {verdict} in {result['seconds']} s", flush=True)

    # Report
    passed = failed = 0
    for row in selected:
        outcome = outcomes[row["id"]]
        verdict = outcome["verdict"]
        seconds = outcome.get("result", {}).get("seconds")
        timing = f" in {seconds} s" if seconds is not None else ""
        label = f"{row['id']} {row['operator']} in {row['file']} ({row['check']})"
        if verdict == "caught":
            passed += 1
            print(f"PASS {label}: caught{timing} by {outcome['evidence']}")
        else:
            failed += 1
            print(f"FAIL {label}: {verdict}{timing}, {outcome['evidence']}")
    survivors = [i for i, o in outcomes.items() if o["verdict"] == "survived"]
    if survivors:
        print(f"survivors: {' '.join(survivors)}")
    for identity, outcome in outcomes.items():
        if outcome["verdict"] == "does not build":
            print(f"{identity} does not build: set its status to 'removed: does not build' by hand, "
                  "with the reason")

    record = {"seconds": round(time.time() - started, 1), "baselines": baselines,
              "rows": {i: {k: v for k, v in o.items() if k != "row"} for i, o in outcomes.items()}}
    (work / ("results-ci.json" if args.ci else "results.json")).write_text(json.dumps(record, indent=2))
    print(f"mutation: {len(selected)} rows in {record['seconds']:.0f} s, results in {work}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
