#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the models and check that the testbenches catch it (Icarus)."""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
MODELS = HERE.parent
ROOT = MODELS.parent.parent
CLOCKS = ROOT / "rtl" / "top" / "clocks.sv"

# file, text, replacement, testbench that must fail
MUTANTS = [
    ("IDDRX2F.sv", "{Q0, Q1, Q2, Q3} <= samples;", "{Q3, Q2, Q1, Q0} <= samples;", "tb_gearing"),
    ("ODDRX2F.sv", "Q       <= word[0];", "Q       <= word[3];", "tb_gearing"),
    ("IDDRX1F.sv", "Q0          <= rise_sample;", "Q0          <= fall_sample;", "tb_ddr_x1"),
    ("ODDRX1F.sv", "      Q      <= D0;", "      Q      <= D1;", "tb_ddr_x1"),
    ("CLKDIVF.sv", "localparam integer HALF = DIV == \"4.0\" ? 2 : 1;",
     "localparam integer HALF = DIV == \"4.0\" ? 1 : 2;", "tb_gearing"),
    ("ECLKSYNCB.sv", "assign ECLKO = ECLKI & ~stopped;", "assign ECLKO = ECLKI;", "tb_gearing"),
    ("EHXPLLL.sv", "localparam integer HALF_TICKS = 2 * CLKFB_DIV * FEEDBACK_DIV;",
     "localparam integer HALF_TICKS = 2 * CLKFB_DIV * CLKOP_DIV;", "tb_pll"),
    ("EHXPLLL.sv", "if (owner == generation) unlock;", "if (owner == generation) ;", "tb_pll"),
    ("DELAYF.sv", "localparam real    STEP_NS  = 0.025;", "localparam real    STEP_NS  = 0.020;", "tb_io"),
    ("DELAYF.sv", "assign CFLAG = DIRECTION ? tap == 0 : tap == LAST_TAP;",
     "assign CFLAG = tap == LAST_TAP;", "tb_io"),
    ("BB.sv", "assign B = T ? 1'bz : I;", "assign B = I;", "tb_io"),
    ("clocks.sv", ".arst_n(lock_t && !tclk_lost && !soft_reset_exp)", ".arst_n(lock_t && !soft_reset_exp)",
     "tb_clocks"),
    ("clocks.sv", ".CLKI_DIV(5), .CLKFB_DIV(18)", ".CLKI_DIV(5), .CLKFB_DIV(20)", "tb_clocks"),
]


def main():
    caught = 0
    for file_name, text, replacement, bench in MUTANTS:
        with tempfile.TemporaryDirectory() as work:
            copy = Path(work) / "ecp5"
            shutil.copytree(MODELS, copy, ignore=shutil.ignore_patterns("__pycache__"))
            shutil.copy(CLOCKS, copy / "clocks.sv")
            target = copy / file_name
            source = target.read_text()
            if text not in source:
                print(f"FAIL mutant in {file_name}: text not found, the table is stale")
                continue
            target.write_text(source.replace(text, replacement, 1))
            image = Path(work) / f"{bench}.vvp"
            sources = [str(copy / "tests" / f"{bench}.sv")]
            if bench == "tb_clocks":
                sources.append(str(copy / "clocks.sv"))
            build = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-y", str(copy), "-Y", ".sv",
                                    *sources], capture_output=True, text=True)
            if build.returncode != 0:
                output = build.stdout + build.stderr
                killed = True
            else:
                run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
                output = run.stdout
                killed = run.returncode != 0 or f"PASS {bench}" not in output
            print(f"{'PASS' if killed else 'FAIL'} mutant {file_name}: {replacement.strip()} "
                  f"{'caught' if killed else 'missed'} by {bench}")
            caught += killed
    print(f"{caught} passed, {len(MUTANTS) - caught} failed")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
