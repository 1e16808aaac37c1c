"""Units of the design, the files they own and the check that must catch a fault in them."""

from dataclasses import dataclass, field
from fnmatch import fnmatch
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Draw sources: every RTL file, the two constraint tables and the flow settings
SOURCES = ("rtl/**/*.sv", "constraints/clocks.csv", "constraints/pins.csv", "Makefile", "flow/*.tcl")


@dataclass(frozen=True)
class Check:
    name: str
    copy: tuple                  # paths copied into the mutant's tree
    command: tuple               # argv, with {root}, {tree} and {out} filled in
    env: dict = field(default_factory=dict)
    cwd: str = "{root}"
    timeout: int = 1200
    ci: bool = False             # fast enough for the CI subset
    design_free: str = ""        # verdicts that do not simulate the design, such as a checker self-test
    messages: bool = False       # the check prints each failing case's messages under it


CONSTRAINT_FILES = ("constraints", "doc/pin_plan.rst", "doc/specification.rst", "rtl/top/ocote_top.sv",
                    "flow/pinplan.py", "flow/check_constraints.py", "flow/synth_shell.tcl",
                    "flow/synth_core.tcl", "flow/synth_ooc.tcl", "flow/join.tcl", "Makefile")

FIXED_CHECKS = {
    # The common bench takes the cell folder itself
    "common": Check(
        "common", ("rtl",), ("bash", "{root}/tb/unit/common/run.sh"),
        env={"COMMON_RTL": "{tree}/rtl/common", "BUILD_DIR": "{out}"}, ci=True),
    # The LPF is written again from the mutated tables, as a designer would, so
    # the checks judge the fault itself and not a stale LPF.
    "constraints": Check(
        "constraints", CONSTRAINT_FILES,
        ("bash", "-c", "status=0; "
         "if python3 flow/pinplan.py; then echo 'PASS pinplan'; else echo 'FAIL pinplan'; status=1; fi; "
         "python3 flow/check_constraints.py || status=1; exit $status"),
        cwd="{tree}", timeout=300, ci=True),
    "flow": Check(
        "flow", CONSTRAINT_FILES, ("python3", "flow/check_constraints.py"),
        cwd="{tree}", timeout=300, ci=True),
    "top": Check(
        "top", ("rtl", "sim", "tb/top", "model", "tests/cases"),
        ("make", "-f", "tb/top/top.mk", "tb-top-short", "TB_TOP_JOBS=2"),
        cwd="{tree}", timeout=5400, design_free=r"check "),
}


def unit_bench(name):
    """A bench under tb/unit that takes RTL_DIR, BUILD_DIR and JOBS."""
    return Check(name, ("rtl",), ("bash", f"{{root}}/tb/unit/{name}/run.sh"),
                 env={"RTL_DIR": "{tree}/rtl", "BUILD_DIR": "{out}", "JOBS": "2"}, ci=True, messages=True)


def all_checks(root=ROOT):
    found = dict(FIXED_CHECKS)
    for script in sorted(root.glob("tb/unit/*/run.sh")):
        name = script.parent.name
        if name not in found:
            found[name] = unit_bench(name)
    return found


CHECKS = all_checks()


@dataclass(frozen=True)
class Unit:
    name: str
    files: tuple
    benches: tuple = ()          # bench folders under tb/unit, the first that exists is used
    check: str = ""              # fixed check, instead of a bench

    def resolve(self, available):
        if self.check:
            return self.check
        for bench in self.benches or (self.name,):
            if bench in available:
                return bench
        return "top"


# First match wins. A unit without a bench of its own falls back to the
# top-level testbench, which holds every unit.
UNITS = (
    Unit("common", ("rtl/common/*.sv",), check="common"),
    Unit("lane_rx", ("rtl/shell/lane_*.sv",)),
    Unit("timing_rx", ("rtl/shell/timing_rx.sv",)),
    Unit("t0_scheduler", ("rtl/shell/t0_scheduler.sv",)),
    Unit("window_builder", ("rtl/shell/window_*.sv", "rtl/shell/geometry_*.sv")),
    Unit("record_merger", ("rtl/shell/record_merger.sv", "rtl/shell/merger_*.sv")),
    Unit("output_framer", ("rtl/shell/output_framer.sv", "rtl/shell/framer_*.sv")),
    Unit("ethernet", ("rtl/shell/eth_*.sv", "rtl/shell/csr_*.sv"), ("ethernet", "eth_mac")),
    Unit("spy_buffer", ("rtl/shell/spy_*.sv", "rtl/shell/sdram_*.sv")),
    Unit("engine", ("rtl/core/ocote_core.sv", "rtl/core/dispatch.sv", "rtl/core/engine*.sv",
                    "rtl/core/hit_buffer.sv", "rtl/core/occupancy_map.sv"), ("engine", "ocote_core")),
    Unit("finder", ("rtl/core/finder.sv",)),
    Unit("circle_fit", ("rtl/core/circle_*.sv", "rtl/core/fit_*.sv")),
    Unit("phiz_fit", ("rtl/core/phiz_*.sv",)),
    Unit("top", ("rtl/top/*.sv", "rtl/**/*.sv"), check="top"),
    Unit("constraints", ("constraints/*.csv",), check="constraints"),
    Unit("flow", ("Makefile", "flow/*.tcl"), check="flow"),
)

CONSTRAINT_UNITS = ("constraints", "flow")


def unit_of(path):
    for unit in UNITS:
        if any(fnmatch(path, pattern) for pattern in unit.files):
            return unit
    return None


def check_for(path, available=None):
    return unit_of(path).resolve(CHECKS if available is None else available)


def source_files(root=ROOT):
    found = set()
    for pattern in SOURCES:
        for path in root.glob(pattern):
            if path.is_file():
                found.add(path.relative_to(root).as_posix())
    return sorted(found)
