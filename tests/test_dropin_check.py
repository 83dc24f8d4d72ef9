import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "dropin"
ENVIRONMENT = {**os.environ, "PYTHONDONTWRITEBYTECODE": "1"}


def run(top="top.def", tile="tile.def", sources="sources.toml", moved=None):
    command = [sys.executable, str(ROOT / "checks" / "dropin_check.py"),
               "--top", str(CASES / top), str(CASES / "top.def"),
               "--tile", str(CASES / tile), str(CASES / "tile.def"),
               "--sources", str(CASES / sources), str(CASES / "sources.toml")]
    if moved:
        command += ["--moved-pins", str(CASES / moved)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=ENVIRONMENT)
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    return result.returncode, failed, result.stdout + result.stderr


def test_identical_inputs_pass():
    code, failed, output = run()
    assert code == 0, output
    assert not failed, output
    assert output.strip().splitlines()[-1] == "5 passed, 0 failed"
    assert "PASS die/top: (0 0) (100 80) um, as released" in output
    assert "PASS pins/tile: 3 pins at their released place, orient and layer shapes" in output
    assert "PASS bumps/top: VDD 3, VSS 3 points, as released" in output


def test_sources_within_a_nanometer_pass():
    code, _, output = run(sources="sources_within_nm.toml")
    assert code == 0, output


@pytest.mark.parametrize("inputs, item, text", [
    ({"top": "top_pin_moved.def"}, "pins/top", "1 of 3 pins differ, released > grade: pclk (10 79.958) N > (10.8 79.958) N"),
    ({"top": "top_die.def"}, "die/top", "(0 0) (100 90) um in the grade, (0 0) (100 80) um released"),
    ({"sources": "sources_point_moved.toml"}, "bumps/top",
     "VDD 3 points in the grade and 3 released, 1 only in the grade: M9 (23.08 7.305), 1 only released: M9 (23.08 3.305)"),
    ({"tile": "tile_along_edge.def"}, "pins/tile", "clk (3 0.042) N > (4 0.042) N"),
    ({"tile": "tile_off_edge.def", "moved": "moved_clk.pins"}, "pins/tile",
     "clk (3 0.042) N > (3 5) N, moved off its south edge"),
    ({"moved": "moved_clk.pins"}, "pins/tile", "clk (3 0.042) N > (3 0.042) N, listed as moved but not moved"),
])
def test_difference_fails(inputs, item, text):
    code, failed, output = run(**inputs)
    assert code == 1, output
    assert failed == {item}, output
    assert text in output
    assert output.strip().splitlines()[-1] == "4 passed, 1 failed"


def test_listed_move_along_edge_passes():
    code, failed, output = run(tile="tile_along_edge.def", moved="moved_clk.pins")
    assert code == 0, output
    assert "tile clk moved along the south edge, (3 0.042) N > (4 0.042) N: nearer the root of the faster clock tree" \
        in output
    assert "PASS pins/tile: 2 pins at their released place, orient and layer shapes, 1 moved along their edges as listed" \
        in output


@pytest.mark.parametrize("inputs, text", [
    ({"top": "missing.def"}, "cannot read DEF"),
    ({"tile": "tile_no_pins.def"}, "no pins"),
    ({"sources": "sources_without_sources.toml"}, "no [power] sources"),
    ({"sources": "missing.toml"}, "cannot read sources"),
    ({"tile": "tile_along_edge.def", "moved": "moved_without_reason.pins"}, "pin clk is listed without a reason"),
    ({"moved": "missing.pins"}, "cannot read moved-pins file"),
])
def test_unreadable_input_fails(inputs, text):
    code, failed, output = run(**inputs)
    assert code == 1, output
    assert failed == {"read"}, output
    assert text in output
    assert "PASS" not in output
