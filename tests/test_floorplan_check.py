import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"


def run(def_file, settings="settings.tcl"):
    command = [sys.executable, str(ROOT / "checks" / "floorplan_check.py"), "--def", str(CASES / def_file),
               "--lef", str(CASES / "cells.lef"), "--settings", str(CASES / settings), "--macro", "ram_small=2"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    return result.returncode, failed, result.stdout


def test_good_floorplan_passes():
    code, failed, output = run("good.def")
    assert code == 0, output
    assert not failed
    assert output.strip().splitlines()[-1] == "23 passed, 0 failed"


@pytest.mark.parametrize("def_file, item", [
    ("south_row_upright.def", "macros/orientation"),
    ("pin_on_east_edge.def", "pins/side"),
    ("chain_cut.def", "chains"),
    ("flop_in_keep_out.def", "halo/cells"),
    ("strap_on_m7.def", "layers"),
])
def test_bad_floorplan_fails(def_file, item):
    code, failed, output = run(def_file)
    assert code == 1, output
    assert failed == {item} | ({"chains/flops"} if item == "chains" else set()), output


def test_top_layer_setting_fails():
    code, failed, output = run("good.def", "settings_m7.tcl")
    assert code == 1, output
    assert failed == {"settings/top_layer"}, output


@pytest.mark.parametrize("def_file, settings", [
    ("truncated.def", "settings.tcl"),
    ("missing.def", "settings.tcl"),
    ("good.def", "missing.tcl"),
])
def test_unreadable_input_fails(def_file, settings):
    code, failed, output = run(def_file, settings)
    assert code == 2, output
    assert failed == {"read"}, output
