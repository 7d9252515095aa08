"""The project's own checks, each run on its cases in tests/cases/ (good and bad inputs)."""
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
