import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flat_timing"
ENVIRONMENT = {**os.environ, "PYTHONDONTWRITEBYTECODE": "1"}


def layout(folder, corners=("SS", "TT", "FF")):
    (folder / "layout").mkdir(parents=True)
    (folder / "parasitics").mkdir()
    (folder / "layout" / "final.v").write_text("")
    for corner in corners:
        (folder / "parasitics" / f"{corner}.spef").write_text("")
    return folder


# the session command only prints a stored report, so the check's reading of it is tested without the timing engine
def run(tmp_path, report="good.log", corner="TT", options=(), tile_corners=("SS", "TT", "FF")):
    tile = layout(tmp_path / "tile", tile_corners)
    top = layout(tmp_path / "top")
    command = [sys.executable, str(ROOT / "checks" / "flat_timing.py"), "--tile", str(tile), "--top", str(top),
               "--command", f"cat {CASES / report}", "--work", str(tmp_path / "work"),
               "--corners", corner, "--modes", "func", *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, env=ENVIRONMENT)
    return result.returncode, result.stdout


def test_good_report_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "| func | TT | 6 | 143.29 | g_ingress[3].u_ingress.fresh_candidates[26]$_DFF_P_/D | 11.99 |" in output
    assert (tmp_path / "work" / "flat_timing.md").read_text() == output


def test_missed_bound_fails(tmp_path):
    code, output = run(tmp_path, options=("--min-hold", "20"))
    assert code == 1, output
    assert "FAIL flat timing: hold 11.99 ps in func at TT" in output


@pytest.mark.parametrize("report", ["truncated.log", "bad_slack.log", "no_hold.log", "after_end.log"])
def test_bad_report_fails(tmp_path, report):
    code, output = run(tmp_path, report=report)
    assert code == 2, output
    assert output.startswith("FAIL flat timing: TT func"), output


def test_report_of_another_corner_fails(tmp_path):
    code, output = run(tmp_path, corner="SS")
    assert code == 2, output
    assert "not understood" in output


def test_missing_parasitics_fail(tmp_path):
    code, output = run(tmp_path, tile_corners=("SS", "FF"))
    assert code == 2, output
    assert "missing input" in output and str(tmp_path / "tile" / "parasitics" / "TT.spef") in output


def test_failed_session_fails(tmp_path):
    code, output = run(tmp_path, report="absent.log")
    assert code == 2, output
    assert "ended with code" in output


def test_grade_constraints_are_read(tmp_path):
    code, output = run(tmp_path, options=("--constraints", "fcam_1200"))
    assert code == 0, output


def test_missing_constraints_fail(tmp_path):
    code, output = run(tmp_path, options=("--constraints", "fcam_2400"))
    assert code == 2, output
    assert "missing input" in output and "fcam_2400_func.sdc" in output
