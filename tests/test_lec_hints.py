import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "lec_hints"
ENVIRONMENT = {**os.environ, "PYTHONDONTWRITEBYTECODE": "1"}


def run(tmp_path, ladder="b1_ladder.txt", base="a0_ladder.txt", netlist="netlist.v"):
    target = tmp_path / "ladder.txt"
    shutil.copy(CASES / ladder, target)
    command = [sys.executable, str(ROOT / "tools" / "lec_hints.py"), "--ladder", str(target),
               "--base", str(CASES / base), "--netlist", str(CASES / netlist)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, env=ENVIRONMENT)
    return result.returncode, result.stdout + result.stderr, target.read_text()


def test_kept_register_takes_the_a0_instance(tmp_path):
    code, output, ladder = run(tmp_path)
    assert code == 0, output
    assert "renamed u_ctl.order: u_ctl.order$_SDFF_PP0_ -> u_ctl.order$_SDFFE_PP0P_" in output
    assert "new in B1, left to the search: u_ctl.first" in output
    assert output.strip().splitlines()[-1] == "PASS 4 registers, 1 renamed, 1 new"
    assert "u_ctl.order\tkept\tu_ctl.order$_SDFFE_PP0P_\tQN\tinverted\t-\n" in ladder
    assert "u_ctl.first\tkept\tu_ctl.first$_DFF_P_\tQN\tinverted\t-\n" in ladder
    assert ladder.startswith("stage\tread\tread.v\tdemo\n")


@pytest.mark.parametrize("inputs, text", [
    ({"ladder": "b1_ladder_short.txt"}, "unparsed line"),
    ({"netlist": "netlist_missing.v"}, "1 kept registers of both maps have no instance in the netlist: u_ctl.order"),
    ({"netlist": "empty.v"}, "no instances"),
    ({"base": "netlist.v"}, "unparsed line"),
    ({"netlist": "absent.v"}, "No such file"),
])
def test_bad_inputs_fail(tmp_path, inputs, text):
    code, output, ladder = run(tmp_path, **inputs)
    assert code == 1
    assert text in output
    assert "PASS" not in output
