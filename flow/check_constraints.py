#!/usr/bin/env python3
"""Check the clock constraints against the specification, the pin standards against the bank plan,
and the synthesis and place-and-route options against the committed list."""

import argparse
import csv
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# Board clock inputs and the clock of the specification each one carries. The
# oscillator has no row of its own in the clock table, its frequency is read
# from the text.
PORT_CLOCKS = {"tlink_clk_p": "clk_exp", "rgmii_rxc": "clk_eth_rx", "osc_25m": "oscillator"}

# nextpnr options per make target. Device options come from the part number in
# the specification and are added to every target.
NEXTPNR_REQUIRED = {
    "pnr": ["--json", "--lpf constraints/ocote_top.lpf", "--placer static", "--seed $(SEED)", "--report"],
    "ooc": ["--json", "--out-of-context", "--freq $(FREQ)", "--placer static", "--seed $(SEED)", "--report"],
}
NEXTPNR_FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops",
                     "--ignore-rel-clk", "--no-tmdriv"]

# Yosys commands whose options are pinned. The shell netlist is reused by both
# variants, so shell, core and out-of-context runs must synthesize alike.
YOSYS_PINNED = {
    "flow/synth_shell.tcl": {"synth_ecp5": ["-nowidelut", "-top ocote_top"]},
    "flow/synth_core.tcl": {"synth_ecp5": ["-nowidelut", "-top ocote_core"]},
    "flow/synth_ooc.tcl": {"synth_ecp5": ["-nowidelut", "-top $::env(UNIT)"]},
    "flow/join.tcl": {"hierarchy": ["-check", "-top ocote_top"]},
}


def rst_table(text, heading):
    """Rows of the first simple table after a heading, continuation lines dropped."""
    match = re.search(rf"^{re.escape(heading)}\n[=\-~]+\n", text, re.MULTILINE)
    if not match:
        return None
    lines = text[match.end():].splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        return None
    return [line for line in lines[rules[1] + 1:rules[2]] if line and not line[0].isspace()]


def spec_clocks(spec, problems):
    text = spec.read_text()
    rows = rst_table(text, "Clocks")
    clocks = {}
    if not rows:
        problems.append(f"{spec}: no clock table under the Clocks heading")
        return clocks
    for row in rows:
        match = re.match(r"(\S+)\s+(\d+(?:\.\d+)?) MHz", row)
        if not match:
            problems.append(f"{spec}: clock row not understood: {row.strip()}")
            continue
        name, mhz = match.group(1), float(match.group(2))
        # sclk_l/r names two clocks that are one net
        if "/" in name:
            stem, other = name.split("/", 1)
            names = (stem, stem.rsplit("_", 1)[0] + "_" + other)
        else:
            names = (name,)
        for each in names:
            clocks[each] = (mhz, name)
    oscillator = re.search(r"(\d+) MHz oscillator", text)
    if oscillator:
        clocks["oscillator"] = (float(oscillator.group(1)), "oscillator")
    else:
        problems.append(f"{spec}: the oscillator frequency is not given")
    return clocks


def check_clocks(root, problems):
    clocks = spec_clocks(root / "doc" / "specification.rst", problems)
    if not clocks:
        return
    constrained = {}
    with open(root / "constraints" / "clocks.csv", newline="") as handle:
        for row in csv.reader(line for line in handle if line.strip() and not line.startswith("#")):
            kind, name, mhz = (field.strip() for field in row)
            constrained[(kind, name)] = float(mhz)
    lpf = {}
    for match in re.finditer(r'^FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHZ;',
                             (root / "constraints" / "ocote_top.lpf").read_text(), re.MULTILINE):
        lpf[(match.group(1), match.group(2))] = float(match.group(3))

    for source, table in (("constraints/clocks.csv", constrained), ("constraints/ocote_top.lpf", lpf)):
        covered = set()
        for (kind, name), mhz in table.items():
            clock = PORT_CLOCKS.get(name) if kind == "PORT" else name
            if clock not in clocks:
                problems.append(f"{source}: {kind} {name} is not a clock of the specification")
                continue
            expected, label = clocks[clock]
            covered.add(label)
            if mhz != expected:
                problems.append(f"{source}: {kind} {name} is {mhz:g} MHz, the specification gives "
                             f"{expected:g} MHz for {label}")
        for clock, (mhz, label) in sorted(clocks.items()):
            if label not in covered:
                problems.append(f"{source}: {label} ({mhz:g} MHz) has no FREQUENCY constraint")


def bank_voltages(document, problems):
    rows = rst_table(document.read_text(), "Banks")
    if not rows:
        problems.append(f"{document}: no bank table under the Banks heading")
        return {}
    banks = {}
    for row in rows:
        match = re.match(r"(\d+)\s+\w+\s+([\d.]+) V", row)
        if match:
            banks[int(match.group(1))] = float(match.group(2))
    return banks


def top_ports(path, problems):
    text = re.sub(r"//.*", "", path.read_text())
    start = re.search(r"\bmodule\s+ocote_top\b", text)
    if not start:
        problems.append(f"{path}: module ocote_top not found")
        return set()

    def group(position):
        """Text inside the parenthesised group that opens at or after position, and its end."""
        opening = text.index("(", position)
        depth = 0
        for index in range(opening, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                return text[opening + 1:index], index + 1
        raise ValueError(f"{path}: unbalanced parentheses after module ocote_top")

    position = start.end()
    if text[position:].lstrip().startswith("#"):
        _, position = group(position)
    header, _ = group(position)
    ports = set()
    for match in re.finditer(r"\b(?:input|output|inout)\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             header):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            ports.update(f"{name}[{i}]" for i in range(int(low), int(high) + 1))
    return ports


def check_pins(root, problems):
    banks = bank_voltages(root / "doc" / "pin_plan.rst", problems)
    listed = set()
    with open(root / "constraints" / "pins.csv", newline="") as handle:
        for row in csv.reader(line for line in handle if line.strip() and not line.startswith("#")):
            port, pin, bank, standard = (field.strip() for field in row[:4])
            listed.add(port)
            base = port.split("[", 1)[0]
            # The _p suffix marks the true leg of a pair
            if base.endswith("_p") and standard != "LVDS":
                problems.append(f"pins.csv: {port} ({pin}) is a differential pair but uses {standard}")
            if standard not in VOLTAGE:
                problems.append(f"pins.csv: {port} ({pin}) has unknown standard {standard}")
            elif int(bank) not in banks:
                problems.append(f"pins.csv: {port} ({pin}) is in bank {bank}, which the bank plan does not list")
            elif VOLTAGE[standard] != banks[int(bank)]:
                problems.append(f"pins.csv: {port} ({pin}) uses {standard} in bank {bank}, which the bank "
                             f"plan sets to {banks[int(bank)]:g} V")
    ports = top_ports(root / "rtl" / "top" / "ocote_top.sv", problems)
    for port in sorted(ports - listed):
        problems.append(f"pins.csv: top port {port} has no pin")
    for port in sorted(listed - ports) if ports else []:
        problems.append(f"pins.csv: {port} is not a port of ocote_top")


def make_recipes(makefile):
    """Variables and the joined recipe commands of each target of a plain Makefile."""
    variables, recipes = {}, {}
    target = None
    lines = makefile.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        while line.endswith("\\") and index + 1 < len(lines):
            index += 1
            line = line[:-1] + " " + lines[index].strip()
        index += 1
        if line.startswith("\t"):
            if target:
                recipes[target].append(line.strip())
            continue
        code = line.split("#", 1)[0]
        assignment = re.match(r"^(\w+)\s*[:?]?=\s*(.*)$", code)
        if assignment:
            variables[assignment.group(1)] = assignment.group(2).strip()
            target = None
            continue
        rule = re.match(r"^([\w.\-]+)\s*:(?!=)", code)
        target = rule.group(1) if rule else None
        if target:
            recipes.setdefault(target, [])
    return variables, recipes


def expand(text, variables):
    for _ in range(4):
        text = re.sub(r"\$\((DEVICE|LPF)\)", lambda m: variables.get(m.group(1), m.group(0)), text)
    return re.sub(r"\s+", " ", text)


def device_options(spec, problems):
    match = re.search(r"LFE5U-(\d+)F-(\d)BG(\d+)", spec.read_text())
    if not match:
        problems.append(f"{spec}: part number not found")
        return []
    size, speed, balls = match.groups()
    return [f"--{size}k", f"--package CABGA{balls}", f"--speed {speed}"]


def has_option(command, option):
    return re.search(rf"(^|\s){re.escape(option)}(\s|$)", command) is not None


def check_nextpnr(root, problems):
    device = device_options(root / "doc" / "specification.rst", problems)
    variables, recipes = make_recipes(root / "Makefile")
    for target, required in NEXTPNR_REQUIRED.items():
        commands = [expand(c, variables) for c in recipes.get(target, []) if "$(NEXTPNR)" in c]
        if not commands:
            problems.append(f"Makefile: target {target} runs no $(NEXTPNR)")
            continue
        for command in commands:
            for option in device + required:
                if not has_option(command, option):
                    problems.append(f"Makefile: nextpnr in target {target} lacks {option}")
            for option in NEXTPNR_FORBIDDEN:
                if has_option(command, option):
                    problems.append(f"Makefile: nextpnr in target {target} uses {option}")
    for target, commands in recipes.items():
        for command in commands:
            for option in NEXTPNR_FORBIDDEN:
                if "$(NEXTPNR)" in command and has_option(command, option) and target not in NEXTPNR_REQUIRED:
                    problems.append(f"Makefile: nextpnr in target {target} uses {option}")


def check_yosys(root, problems):
    for script, pinned in YOSYS_PINNED.items():
        path = root / script
        if not path.is_file():
            problems.append(f"{script} not found")
            continue
        lines = [line.split("#", 1)[0].strip() for line in path.read_text().splitlines()]
        for command, options in pinned.items():
            calls = [line for line in lines if line.split(" ", 1)[0] == command]
            if len(calls) != 1:
                problems.append(f"{script}: expected one {command}, found {len(calls)}")
                continue
            expected = " ".join([command] + options)
            if re.sub(r"\s+", " ", calls[0]) != expected:
                problems.append(f"{script}: '{calls[0]}' differs from the pinned '{expected}'")


GROUPS = (("clocks", check_clocks), ("pins", check_pins), ("nextpnr", check_nextpnr),
          ("yosys", check_yosys))


def check(root):
    failed = 0
    for name, function in GROUPS:
        problems = []
        try:
            function(root, problems)
        except (OSError, ValueError) as error:
            problems.append(f"could not run: {error}")
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems:
                print(f"  {problem}")
        else:
            print(f"PASS {name}")
    print(f"{len(GROUPS) - failed} passed, {failed} failed")
    return failed


# Self-test: each corruption must fail its own group, the clean copy must pass
CORRUPTIONS = (
    ("clock halved", "clocks", "constraints/ocote_top.lpf", 'FREQUENCY NET "clk_eng" 90 MHZ;',
     'FREQUENCY NET "clk_eng" 45 MHZ;'),
    ("output pair single-ended", "pins", "constraints/pins.csv", "out_clk_p,F25,2,LVDS",
     "out_clk_p,F25,2,LVCMOS25"),
    ("SDRAM pin at 2.5 V", "pins", "constraints/pins.csv", "sdram_a[0],A5,0,LVCMOS33",
     "sdram_a[0],A5,0,LVCMOS25"),
    ("port without pin", "pins", "constraints/pins.csv", "mdc,AB26,4,LVCMOS25,,SLEWRATE=SLOW\n", ""),
    ("placer removed", "nextpnr", "Makefile", "--placer static --seed $(SEED) --report $(PNR_DIR)",
     "--seed $(SEED) --report $(PNR_DIR)"),
    ("allow-fail added", "nextpnr", "Makefile", "--write $(PNR_DIR)/routed.json",
     "--timing-allow-fail --write $(PNR_DIR)/routed.json"),
    ("wide LUTs allowed", "yosys", "flow/synth_core.tcl", "synth_ecp5 -nowidelut", "synth_ecp5"),
    ("join unchecked", "yosys", "flow/join.tcl", "hierarchy -check", "hierarchy"),
)
FILES = ("constraints", "doc/specification.rst", "doc/pin_plan.rst", "rtl/top/ocote_top.sv",
         "Makefile", "flow")


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for index, (name, group, file, text, replacement) in enumerate(
                (("clean", None, None, None, None),) + CORRUPTIONS):
            copy = Path(work) / f"case{index}"
            for part in FILES:
                source, target = ROOT / part, copy / part
                target.parent.mkdir(parents=True, exist_ok=True)
                if source.is_dir():
                    shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
                else:
                    shutil.copy2(source, target)
            if file:
                path = copy / file
                original = path.read_text()
                if text not in original:
                    print(f"FAIL self-test {name}: text to corrupt not found in {file}")
                    failures += 1
                    continue
                path.write_text(original.replace(text, replacement, 1))
            result = subprocess.run([sys.executable, str(Path(__file__).resolve()), "--root", str(copy)],
                                    capture_output=True, text=True)
            failed = {line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL ")}
            if group is None:
                good = result.returncode == 0 and not failed
            else:
                good = result.returncode != 0 and failed == {group}
            if good:
                print(f"PASS self-test {name}")
            else:
                failures += 1
                print(f"FAIL self-test {name}: exit code {result.returncode}, groups failed: "
                      f"{', '.join(sorted(failed)) or 'none'}")
                print(result.stdout)
    total = len(CORRUPTIONS) + 1
    print(f"{total - failures} passed, {failures} failed")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--self-test", action="store_true",
                        help="corrupt copies of the inputs and require each to fail")
    args = parser.parse_args()
    if args.self_test:
        return 1 if self_test() else 0
    return 1 if check(args.root.resolve()) else 0


if __name__ == "__main__":
    sys.exit(main())
