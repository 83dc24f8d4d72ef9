import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spare_use"
ENVIRONMENT = {**os.environ, "PYTHONDONTWRITEBYTECODE": "1"}


def run(tile_a0="tile_a0.def", tile_b1="tile_b1.def", top_a0="top_a0.def", top_b1="top_b1.def"):
    command = [sys.executable, str(ROOT / "checks" / "spare_use.py"),
               "--level", "fcam_tile", str(CASES / tile_a0), str(CASES / tile_b1),
               "--level", "fcam", str(CASES / top_a0), str(CASES / top_b1)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=ENVIRONMENT)
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    return result.returncode, failed, result.stdout


def test_good_eco_passes():
    code, failed, output = run()
    assert code == 0, output
    assert output.strip().splitlines()[-1] == "6 passed, 0 failed"
    assert "PASS spares/read_first: 1 gate (fcam_tile 1, fcam 0) of at most 30, 1 flop (fcam_tile 1, fcam 0)" in output
    assert "PASS spares/port_order: 2 gates (fcam_tile 1, fcam 1)" in output
    assert "| fcam_tile | spare_0_SDFHx1_0 | SDFHx1_ASAP7_75t_R | flop |" in output
    assert "| fcam | g_tile[1].u_tile | fcam_tile | in1 en > b1_port_order_enable_n |" in output
    assert "| fcam | spare_0_tie_1 | TIELOx1_ASAP7_75t_R | L spare_0_low_1 > b1_read_first_low |" in output


@pytest.mark.parametrize("inputs, item, text", [
    ({"tile_b1": "tile_b1_moved.def"}, "cells/fcam_tile", "moved FILLER_0_1: (2970 1080) N > (3024 1080) N"),
    ({"tile_b1": "tile_b1_resized.def"}, "cells/fcam_tile", "resized _102_: INVx1_ASAP7_75t_R > INVx2_ASAP7_75t_R"),
    ({"tile_b1": "tile_b1_added.def"}, "cells/fcam_tile", "added b1_read_first_buffer (BUFx2_ASAP7_75t_R)"),
    ({"tile_b1": "tile_b1_flops.def", "top_b1": "top_b1_flop.def"}, "spares/read_first", "3 flops (fcam_tile 2, fcam 1)"),
    ({"tile_a0": "tile_many_a0.def", "tile_b1": "tile_many_b1.def"}, "spares/port_order", "31 gates (fcam_tile 30, fcam 1)"),
    ({"tile_b1": "tile_b1_stray.def"}, "nets/changes", "b1_readfirst_gate"),
])
def test_eco_out_of_bounds_fails(inputs, item, text):
    code, failed, output = run(**inputs)
    assert code == 1, output
    assert item in failed, output
    assert text in output


def test_limits_met_exactly_pass():
    code, _, output = run(tile_b1="tile_b1_flops.def")
    assert code == 0, output
    code, _, output = run(tile_a0="tile_many_a0.def", tile_b1="tile_many_b1.def", top_b1="top_a0.def")
    assert code == 0, output
    assert "30 gates (fcam_tile 30, fcam 0)" in output


def test_unattributed_spare_fails():
    code, failed, output = run(tile_b1="tile_b1_unattributed.def")
    assert code == 1, output
    assert failed == {"spares/attributed"}, output
    assert "fcam_tile spare_0_NAND2x1_1: A spare_0_low_1 > in1" in output


@pytest.mark.parametrize("inputs, text", [
    ({"tile_b1": "tile_b1_broken.def"}, "unparsed placement of spare_0_NAND2x1_1"),
    ({"tile_b1": "tile_b1_empty.def"}, "no components"),
    ({"top_b1": "missing.def"}, "cannot read"),
    ({"top_b1": "tile_b1.def"}, "different designs"),
])
def test_unreadable_input_fails(inputs, text):
    code, failed, output = run(**inputs)
    assert code == 2, output
    assert failed == {"read"}, output
    assert text in output
