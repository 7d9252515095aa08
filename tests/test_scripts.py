"""The project's own checks, each run on its cases in tests/cases/ (good and bad inputs)."""
import json
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
RUNNERS = sorted((ROOT / "tests" / "cases").glob("*/run.sh"))


@pytest.mark.parametrize("runner", RUNNERS, ids=lambda path: path.parent.name)
def test_cases(runner, tmp_path):
    result = subprocess.run(["bash", str(runner), str(tmp_path)], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert " 0 failed" in result.stdout, result.stdout


def test_export_full_case_is_current(tmp_path):
    written = tmp_path / "export_full.txt"
    subprocess.run(["python3", str(ROOT / "tests" / "cases" / "make_export_full.py"), str(written)], check=True)
    assert written.read_text() == (ROOT / "tests" / "cases" / "export_full.txt").read_text(), \
        "export_full.txt differs from what make_export_full.py writes"


def grade_differences(base, grade):
    """Where the 1.2 GHz grade's design description differs from the 1.06 GHz one's."""
    differences = []
    for key in sorted(set(base) | set(grade)):
        if key == "clocks":
            continue
        if base.get(key) != grade.get(key):
            differences.append(key)
    base_clocks, grade_clocks = base.get("clocks", []), grade.get("clocks", [])
    if len(base_clocks) != len(grade_clocks):
        differences.append("clocks")
    for base_clock, grade_clock in zip(base_clocks, grade_clocks):
        if base_clock["port"] == "clk":
            if grade_clock != {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}:
                differences.append("clocks.clk")
        elif base_clock != grade_clock:
            differences.append(f"clocks.{base_clock['port']}")
    return differences


def test_grade_design_follows_the_base():
    base = json.loads((ROOT / "design.json").read_text())
    grade = json.loads((ROOT / "design_1g2.json").read_text())
    assert grade_differences(base, grade) == []


def test_grade_design_check_fails_on_a_drift():
    base = json.loads((ROOT / "design.json").read_text())
    drifted = json.loads((ROOT / "design_1g2.json").read_text())
    drifted["bench"]["plusargs"] = drifted["bench"]["plusargs"][:-1]
    drifted["clocks"][1]["period_ns"] = 20.0
    assert grade_differences(base, drifted) == ["bench", "clocks.pclk"]
