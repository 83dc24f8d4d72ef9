import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "targets"
ENVIRONMENT = {**os.environ, "PYTHONDONTWRITEBYTECODE": "1"}


def run(tile="tile.def", top="top.def", log="workload.log"):
    command = [sys.executable, str(ROOT / "checks" / "targets.py"), "--tile", str(CASES / tile),
               "--top", str(CASES / top), "--lef", str(CASES / "cells.lef"), "--workload-log", str(CASES / log)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=ENVIRONMENT)
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    return result.returncode, failed, result.stdout


def test_good_layout_passes():
    code, failed, output = run()
    assert code == 0, output
    assert output.strip().splitlines()[-1] == "11 passed, 0 failed"


@pytest.mark.parametrize("inputs, item", [
    ({"tile": "tile_slvt.def"}, "slvt/tile"),
    ({"tile": "tile_spare_far.def"}, "spares/tile/reach"),
    ({"log": "workload_latency.log"}, "latency"),
    ({"top": "top_wide_channel.def"}, "channels/top"),
    ({"tile": "tile_wire_m7.def"}, "layers/tile"),
    ({"top": "top_result_west.def"}, "pins/top"),
])
def test_missed_target_fails(inputs, item):
    code, failed, output = run(**inputs)
    assert code == 1, output
    assert failed == {item}, output


@pytest.mark.parametrize("inputs", [{"log": "missing.log"}, {"top": "missing.def"}, {"log": "top.def"}])
def test_unreadable_input_fails(inputs):
    code, failed, output = run(**inputs)
    assert code == 2, output
    assert failed == {"read"}, output
