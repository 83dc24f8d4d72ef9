import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan_shift"
ENVIRONMENT = {**os.environ, "PYTHONDONTWRITEBYTECODE": "1"}
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def simulator():
    if os.environ.get("SIM_CHECK_COMMAND"):
        return os.environ["SIM_CHECK_COMMAND"]
    result = subprocess.run(["make", "-s", "-f", "tools/tools.mk", "-f", "tools/checks.mk", "--eval",
                             "show-simulator: ; @echo $(SIM_CHECK_COMMAND)", "show-simulator"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0 and "{top}" in result.stdout, result.stderr
    return result.stdout.strip()


def run(def_file, work, command=None, timeout=300):
    arguments = [sys.executable, str(ROOT / "checks" / "scan_shift.py"), "--def", str(CASES / def_file),
                 "--models", str(KIT / "verilog" / "stdcell"), "--chains", "2", "--clock", "clk",
                 "--set", "scan_en=1", "--simulator", command or simulator(), "--work", str(work),
                 "--timeout", str(timeout)]
    for flavor in ("R", "L", "SL"):
        arguments += ["--lef", str(KIT / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")]
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=timeout + 60, env=ENVIRONMENT)
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    return result.returncode, failed, result.stdout


def test_good_chains_shift(tmp_path):
    code, failed, output = run("good.def", tmp_path)
    assert code == 0, output
    assert "PASS chain0/shift: 3 cycles, same polarity" in output
    assert "PASS chain1/shift: 3 cycles, inverted" in output


def test_clock_inverter_in_chain_inverts(tmp_path):
    code, failed, output = run("clock_inverter.def", tmp_path)
    assert code == 0, output
    assert "PASS chain1/shift: 3 cycles, inverted" in output


def test_cut_chain_fails(tmp_path):
    code, failed, output = run("chain_cut.def", tmp_path)
    assert code == 1, output
    assert failed == {"chain0/netlist", "chain0/shift"}, output


def test_missing_def_fails(tmp_path):
    code, failed, output = run("missing.def", tmp_path)
    assert code == 2, output
    assert failed == {"read"}, output


def test_truncated_def_fails(tmp_path):
    lines = (CASES / "good.def").read_text().splitlines(keepends=True)
    cut = next(index for index, line in enumerate(lines) if line.startswith("- link_3"))
    (tmp_path / "truncated.def").write_text("".join(lines[:cut] + lines[cut + 1:]))
    code, failed, output = run(tmp_path / "truncated.def", tmp_path)
    assert code == 2, output
    assert failed == {"read"}, output


@pytest.mark.parametrize("command", ["false {top} {files}", "no-such-simulator {files}"])
def test_simulator_failure_fails(tmp_path, command):
    code, failed, output = run("good.def", tmp_path, command)
    assert code == 2, output
    assert "simulation" in failed, output


def test_simulator_time_out_fails(tmp_path):
    command = f"{sys.executable} -c 'import time; time.sleep(60)' {{top}} {{files}}"
    code, failed, output = run("good.def", tmp_path, command, timeout=2)
    assert code == 2, output
    assert "time-out" in output, output


def test_net_named_like_another_port_shifts(tmp_path):
    # a repair can leave an inner net with the name of a port that has moved to another net
    code, failed, output = run("port_named_net.def", tmp_path)
    assert code == 0, output
    assert "PASS chain1/shift: 3 cycles, inverted" in output
