"""Checks of the flow scripts, each also run on a bad input that it must reject."""

import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FLOW = ROOT / "flow"


def run(script, *args, cwd=ROOT, env=None):
    return subprocess.run([sys.executable, str(FLOW / script), *map(str, args)],
                          capture_output=True, text=True, cwd=cwd, env=env)


# Pin plan

@pytest.fixture
def pin_files(tmp_path):
    for name in ("pins.csv", "clocks.csv", "ocote_top.lpf"):
        shutil.copy(ROOT / "constraints" / name, tmp_path / name)
    shutil.copy(ROOT / "doc" / "pin_plan.rst", tmp_path / "pin_plan.rst")
    return tmp_path


def pinplan(files):
    return run("pinplan.py", "--pins", files / "pins.csv", "--clocks", files / "clocks.csv",
               "--lpf", files / "ocote_top.lpf", "--doc", files / "pin_plan.rst")


def test_pin_plan_is_current():
    result = run("pinplan.py", "--check")
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize("old, new, message", [
    ("lane_p[3],N1,6,LVDS", "lane_p[3],N2,6,LVDS", "A pin"),
    ("lane_p[3],N1,6,LVDS", "lane_p[3],P4,6,LVDS", "already used"),
    ("lane_p[9],K25,3,LVDS", "lane_p[9],K25,2,LVDS", "bank 3"),
    ("lane_p[9],K25,3,LVDS", "lane_p[9],J26,3,LVDS", "A pin"),
    ("out_dat_p[2],F22,2,LVDS", "out_dat_p[2],E8,2,LVDS", "bank 0"),
    ("tlink_clk_p,C2,7,LVDS", "tlink_clk_p,D4,7,LVDS", "ULC_GPLL0T_IN"),
    ("osc_25m,A24,1,LVCMOS33", "osc_25m,A23,1,LVCMOS33", "URC_GPLL1T_IN"),
    ("sdram_a[3],A9,0,LVCMOS33", "sdram_a[3],Z99,0,LVCMOS33", "not bonded"),
    ("sdram_dq[4],C13,1,LVCMOS33", "sdram_dq[4],C13,1,LVCMOS25", "bank 1"),
    ("phy_int_n,AB1,8,LVCMOS33", "phy_int_n,AD2,8,LVCMOS33", "configuration flash"),
    ("rgmii_rxc,AE25,4,LVCMOS25,,", "rgmii_rxc,AE25,4,LVDS,,", "LVDS on bank 4"),
    ("out_dat_p[0],D23,2,LVDS,,", "out_dat_p[0],D23,2,LVDS,,DIFFRESISTOR=100", "output"),
])
def test_pin_plan_rejects_bad_pin(pin_files, old, new, message):
    pins = pin_files / "pins.csv"
    text = pins.read_text()
    assert old in text
    pins.write_text(text.replace(old, new, 1))
    result = pinplan(pin_files)
    assert result.returncode != 0
    assert message in result.stderr


def test_pin_plan_rejects_stale_lpf(pin_files):
    lpf = pin_files / "ocote_top.lpf"
    lpf.write_text(lpf.read_text().replace('SITE "H3"', 'SITE "K2"'))
    result = run("pinplan.py", "--check", "--pins", pin_files / "pins.csv",
                 "--clocks", pin_files / "clocks.csv", "--lpf", lpf, "--doc", pin_files / "pin_plan.rst")
    assert result.returncode != 0
    assert "out of date" in result.stderr


# Report parser

GOOD_REPORT = {
    "fmax": {
        "$glbnet$clk_exp": {"achieved": 150.0, "constraint": 125.0},
        "$glbnet$clk_eng": {"achieved": 120.0, "constraint": 90.0},
    },
    "utilization": {key: {"used": 1, "available": 10}
                    for key in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO")},
    "critical_paths": [{
        "from": "posedge $glbnet$clk_exp", "to": "posedge $glbnet$clk_exp",
        "path": [{"delay": 1.0, "type": "clk-to-q",
                  "from": {"cell": "a", "port": "Q", "loc": [1, 1]},
                  "to": {"cell": "b", "port": "D", "loc": [1, 2]}}],
    }],
}
GOOD_LOG = ("Info: Max delay posedge $glbnet$clk_exp -> posedge $glbnet$clk_eng : 2.50 ns\n"
            "Info: Max delay posedge $glbnet$clk_eng -> posedge $glbnet$clk_exp : 3.00 ns\n")


def report(tmp_path, content, log=GOOD_LOG):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(content))
    log_path = tmp_path / "nextpnr.log"
    log_path.write_text(log)
    return run("report.py", path, log_path)


def test_report_passes(tmp_path):
    result = report(tmp_path, GOOD_REPORT)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "report: PASS" in result.stdout


def test_report_fails_on_missing_section(tmp_path):
    for section in ("fmax", "utilization", "critical_paths"):
        broken = {k: v for k, v in GOOD_REPORT.items() if k != section}
        result = report(tmp_path, broken)
        assert result.returncode != 0 and section in result.stderr


def test_report_fails_on_missing_utilization_entry(tmp_path):
    broken = json.loads(json.dumps(GOOD_REPORT))
    del broken["utilization"]["DP16KD"]
    assert report(tmp_path, broken).returncode != 0


def test_report_fails_on_slow_clock(tmp_path):
    broken = json.loads(json.dumps(GOOD_REPORT))
    broken["fmax"]["$glbnet$clk_exp"]["achieved"] = 120.0
    result = report(tmp_path, broken)
    assert result.returncode != 0 and "clk_exp" in result.stdout


def test_report_fails_on_long_crossing(tmp_path):
    log = GOOD_LOG.replace("2.50 ns", "8.50 ns")
    result = report(tmp_path, GOOD_REPORT, log)
    assert result.returncode != 0 and "crossing clk_exp -> clk_eng" in result.stdout


def test_report_fails_without_crossing_table(tmp_path):
    assert report(tmp_path, GOOD_REPORT, log="Info: nothing\n").returncode != 0


# Shell comparison

def netlist(path, shell_names, core_names):
    cells = {name: {"type": "TRELLIS_FF", "parameters": {}} for name in shell_names}
    cells.update({f"core.{name}": {"type": "LUT4", "parameters": {}} for name in core_names})
    path.write_text(json.dumps({"modules": {"ocote_top": {"cells": cells}}}))
    return path


def test_shell_diff(tmp_path):
    first = netlist(tmp_path / "a.json", ["x", "y"], ["p"])
    same = netlist(tmp_path / "b.json", ["x", "y"], ["q", "r"])
    renamed = netlist(tmp_path / "c.json", ["x", "z"], ["p"])
    assert run("shell_diff.py", first, same).returncode == 0
    result = run("shell_diff.py", first, renamed)
    assert result.returncode != 0 and "only in first: y" in result.stdout


# Staged builds

def test_stage_follows_content_not_dates(tmp_path):
    source = tmp_path / "input.txt"
    output = tmp_path / "output.txt"
    source.write_text("one\n")
    env = dict(os.environ, FLOW_STAMPS=str(tmp_path / "stamps"))
    command = ["stage.py", "copy", "--in", source, "--out", output, "--", "cp", source, output]

    assert "running" in run(*command, env=env).stdout
    assert "up to date" in run(*command, env=env).stdout

    time.sleep(0.01)
    source.touch()
    assert "up to date" in run(*command, env=env).stdout

    source.write_text("two\n")
    assert "running" in run(*command, env=env).stdout
    assert output.read_text() == "two\n"


def test_stage_reports_failure(tmp_path):
    env = dict(os.environ, FLOW_STAMPS=str(tmp_path / "stamps"))
    result = run("stage.py", "broken", "--", "false", env=env)
    assert result.returncode != 0
    assert not (tmp_path / "stamps" / "broken.sha256").exists()


# Shell placement lock

def routed(path, sites):
    cells = {name: {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": bel}} for name, bel in sites.items()}
    path.write_text(json.dumps({"modules": {"ocote_top": {"attributes": {"top": "1"}, "cells": cells}}}))
    return path


def test_shell_lock_writes_shell_cells_only(tmp_path):
    source = routed(tmp_path / "a.json", {"lane.x": "X2/Y40/SLICEA", "core.e.y": "X50/Y30/SLICEB"})
    lock = tmp_path / "lock.json"
    result = run("shell_lock.py", "write", source, lock)
    assert result.returncode == 0, result.stdout + result.stderr
    assert json.loads(lock.read_text())["cells"] == {"lane.x": "X2/Y40/SLICEA"}


def test_shell_lock_compare(tmp_path):
    first = routed(tmp_path / "a.json", {"lane.x": "X2/Y40/SLICEA", "core.e.y": "X50/Y30/SLICEB"})
    same = routed(tmp_path / "b.json", {"lane.x": "X2/Y40/SLICEA", "core.e.y": "X60/Y31/SLICEC"})
    moved = routed(tmp_path / "c.json", {"lane.x": "X3/Y40/SLICEA", "core.e.y": "X50/Y30/SLICEB"})
    assert run("shell_lock.py", "compare", first, same).returncode == 0
    result = run("shell_lock.py", "compare", first, moved)
    assert result.returncode != 0 and "moved lane.x" in result.stdout


# Seeds side by side

def seed_folder(tmp_path, seed, exp_mhz):
    folder = tmp_path / f"seed{seed}"
    folder.mkdir()
    content = json.loads(json.dumps(GOOD_REPORT))
    content["fmax"]["$glbnet$clk_exp"]["achieved"] = exp_mhz
    (folder / "report.json").write_text(json.dumps(content))
    (folder / "nextpnr.log").write_text(GOOD_LOG)
    return folder


def test_seeds_report_needs_committed_and_one_more(tmp_path):
    folders = [seed_folder(tmp_path, 1, 130.0), seed_folder(tmp_path, 2, 120.0), seed_folder(tmp_path, 3, 126.0)]
    out = tmp_path / "seeds.md"
    result = run("seeds_report.py", "--variant", "A", "--committed", "1", "--out", out, *folders)
    text = out.read_text()
    assert "| clk_exp | 125 | 130.00 | 120.00 | 126.00 | yes |" in text
    # hold is never reported by this nextpnr, so the rule can never pass in full
    assert result.returncode != 0 and "hold slack is not reported" in text


def test_seeds_report_fails_on_missing_seed(tmp_path):
    folders = [seed_folder(tmp_path, 1, 130.0), tmp_path / "seed2"]
    out = tmp_path / "seeds.md"
    result = run("seeds_report.py", "--variant", "A", "--committed", "2", "--out", out, *folders)
    text = out.read_text()
    assert result.returncode != 0
    assert "seed 2: no usable report" in text and "committed seed 2 has no report" in text
    assert "clk_exp meets on seeds [1]" in text
