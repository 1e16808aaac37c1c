"""Judging a check's log against the known misses (tools/checks.py)."""

import importlib.util
from pathlib import Path

SPEC = importlib.util.spec_from_file_location(
    "checks", Path(__file__).resolve().parents[2] / "tools" / "checks.py")
checks = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(checks)

MISSES = {("unit-engine", "rated_single"): "cycle budget", ("fit-A", None): "does not fit"}
LOG = "PASS aborts\nFAIL rated_single (log in x)\n  FAIL inner line\nPASS shared\n2 passed, 1 failed\n"


def test_listed_case_alone_is_a_known_miss():
    state, problems = checks.judge("unit-engine", 1, LOG, MISSES)
    assert problems == [] and "known misses: rated_single" in state


def test_new_failing_case_fails():
    log = LOG.replace("PASS shared", "FAIL shared").replace("2 passed, 1 failed", "1 passed, 2 failed")
    _, problems = checks.judge("unit-engine", 1, log, MISSES)
    assert any("not listed: shared" in line for line in problems)


def test_listed_case_that_passes_fails():
    log = "PASS aborts\nPASS rated_single\n2 passed, 0 failed\n"
    _, problems = checks.judge("unit-engine", 0, log, MISSES)
    assert any("rated_single passes" in line for line in problems)


def test_failure_without_a_case_line_fails():
    log = LOG + "FAIL coverage: below target\n"
    _, problems = checks.judge("unit-engine", 1, log, MISSES)
    assert any("coverage" in line for line in problems)


def test_missing_or_wrong_summary_fails():
    _, problems = checks.judge("unit-engine", 1, LOG.replace("2 passed, 1 failed\n", ""), MISSES)
    assert any("no summary" in line for line in problems)
    _, problems = checks.judge("unit-engine", 1, LOG.replace("2 passed", "3 passed"), MISSES)
    assert any("does not match" in line for line in problems)


def test_crash_after_the_listed_case_fails():
    log = "FAIL rated_single\n"
    _, problems = checks.judge("unit-engine", 139, log, MISSES)
    assert problems


def test_timeout_fails_even_with_listed_cases():
    _, problems = checks.judge("unit-engine", "timeout", LOG, MISSES)
    assert any("timed out" in line for line in problems)


def test_unlisted_check_failure_fails_and_whole_miss_is_excused():
    _, problems = checks.judge("unit-spy_buffer", 1, "FAIL x\n0 passed, 1 failed\n", MISSES)
    assert problems
    state, problems = checks.judge("fit-A", 1, "", MISSES)
    assert problems == [] and "known miss" in state
    _, problems = checks.judge("fit-A", 0, "", MISSES)
    assert problems


def test_known_misses_file_parses():
    misses = checks.known_misses()
    names = {name for name, _, _ in checks.CHECKS}
    assert misses and all(check in names for check, _ in misses)
