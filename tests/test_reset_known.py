import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "reset_known"
ENVIRONMENT = {**os.environ, "PYTHONDONTWRITEBYTECODE": "1"}
MODELS = ["fakeram_256x128.sv", "fakeram7_128x64.sv", "ICGx1_ASAP7_75t_R.sv", "AO22x1_ASAP7_75t_R.sv"]


def simulator():
    if os.environ.get("SIM_CHECK_COMMAND"):
        return os.environ["SIM_CHECK_COMMAND"]
    result = subprocess.run(["make", "-s", "-f", "tools/tools.mk", "-f", "tools/checks.mk", "--eval",
                             "show-simulator: ; @echo $(SIM_CHECK_COMMAND)", "show-simulator"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0 and "{top}" in result.stdout, result.stderr
    return result.stdout.strip()


def run(work, patch=None):
    arguments = [sys.executable, str(ROOT / "checks" / "reset_known.py"), "--design", "designs/fcam.json",
                 "--simulator", simulator(), "--work", str(work)]
    for model in MODELS:
        arguments += ["--model", f"tb/models/{model}"]
    if patch:
        arguments += ["--patch", str(patch)]
    result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=900, env=ENVIRONMENT)
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    return result.returncode, failed, result.stdout


def test_rtl_outputs_known_after_reset(tmp_path):
    code, failed, output = run(tmp_path)
    assert code == 0, output


@pytest.mark.parametrize("patch, output_name", [
    ("pslverr_without_reset.patch", "apb_pslverr"),
    ("queue_count_without_reset.patch", "result0_valid"),
])
def test_register_without_reset_fails(tmp_path, patch, output_name):
    code, failed, output = run(tmp_path, CASES / patch)
    assert code == 1, output
    assert "control/known" in failed, output
    assert f"{output_name}=x" in output


def test_patch_that_does_not_apply_fails(tmp_path):
    patch = tmp_path / "stale.patch"
    patch.write_text("--- a/rtl/top/fcam.sv\n+++ b/rtl/top/fcam.sv\n@@ -1,1 +1,1 @@\n-no such line\n+other line\n")
    code, failed, output = run(tmp_path, patch)
    assert code == 2, output
    assert failed == {"read"}, output
