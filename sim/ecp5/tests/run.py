#!/usr/bin/env python3
"""Build and run every model testbench in Verilator and Icarus."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
MODELS = HERE.parent
ROOT = MODELS.parent.parent

# Design sources that a testbench needs besides the models
EXTRA_SOURCES = {"tb_clocks": ["rtl/top/clocks.sv", "rtl/common/sync_bits.sv"]}


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode, Path(log).read_text()


def verdict(name, simulator, code, output):
    passed = code == 0 and f"PASS {name}" in output and "FAIL" not in output
    print(f"{'PASS' if passed else 'FAIL'} {name} {simulator}")
    if not passed:
        print("\n".join("    " + line for line in output.splitlines()[-15:]))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("SIM_BUILD", ROOT / "build" / "flow" / "sim_ecp5"))
    parser.add_argument("tests", nargs="*", help="testbench names, all by default")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    names = args.tests or sorted(p.stem for p in HERE.glob("tb_*.sv"))
    results = []

    for tool in ("verilator", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} is not installed")
            results.append(False)

    for name in names:
        sources = [str(HERE / f"{name}.sv")] + [str(ROOT / extra) for extra in EXTRA_SOURCES.get(name, [])]

        work = build / "verilator" / name
        # Verilator makes only the last level of --Mdir
        work.mkdir(parents=True, exist_ok=True)
        code, output = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                            "-j", "2", "--top-module", name, "-y", str(MODELS), *sources,
                            "--Mdir", str(work), "-o", name], build / f"{name}.verilator.build.log")
        if code == 0:
            code, output = run([str(work / name)], build / f"{name}.verilator.log")
        results.append(verdict(name, "verilator", code, output))

        image = build / f"{name}.vvp"
        code, output = run(["iverilog", "-g2012", "-o", str(image), "-y", str(MODELS), "-Y", ".sv",
                            *sources], build / f"{name}.icarus.build.log")
        if code == 0:
            code, output = run(["vvp", "-n", str(image)], build / f"{name}.icarus.log")
        results.append(verdict(name, "icarus", code, output))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) and results else 1


if __name__ == "__main__":
    sys.exit(main())
