import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parent.parent
ENVIRONMENT = {**os.environ, "PYTHONDONTWRITEBYTECODE": "1"}

LAYERS = [("well drawing", 1, 0), ("well pin", 1, 251), ("Dummy drawing", 8, 0), ("Gate drawing", 7, 0),
          ("V0 drawing", 18, 0), ("M1 drawing", 19, 0), ("V1 drawing", 21, 0), ("M2 drawing", 20, 0)]


def layer_map(folder, layers=LAYERS):
    entries = "".join(f" <properties>\n  <name>{number} / {datatype} {name}</name>\n"
                      f"  <source>{number}/{datatype}@1</source>\n </properties>\n"
                      for name, number, datatype in layers)
    path = folder / "layers.lyp"
    path.write_text(f'<?xml version="1.0" encoding="utf-8"?>\n<layer-properties>\n{entries}</layer-properties>\n')
    return path


# two placements of an inverter-like cell under the top, with a wire on M1 and M2
def write_gds(path, cell_at=(0, 0), wire=(0, 1000, 3000, 1036), label_at=(100, 100)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("top")
    inverter = layout.create_cell("inverter")
    inverter.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 864, 1080))
    inverter.shapes(layout.layer(7, 0)).insert(db.Box(200, 0, 264, 1080))
    inverter.shapes(layout.layer(18, 0)).insert(db.Box(300, 500, 372, 572))
    inverter.shapes(layout.layer(1, 251)).insert(db.Text("VDD", db.Trans(*label_at)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(*cell_at)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(4000, 0)))
    top.shapes(layout.layer(19, 0)).insert(db.Box(*wire))
    top.shapes(layout.layer(21, 0)).insert(db.Box(100, 1000, 136, 1036))
    top.shapes(layout.layer(20, 0)).insert(db.Box(100, 900, 136, 3000))
    layout.write(str(path))
    return path


def run(first, second, lyp, *extra):
    command = [sys.executable, str(ROOT / "checks" / "gds_xor.py"), "--a0", str(first), "--b1", str(second),
               "--layer-map", str(lyp), "--unused", "Dummy", "--threads", "2", "--tile", "0.5", *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, env=ENVIRONMENT)
    failed = {line.split(":")[0].split(" ", 1)[1] for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    return result.returncode, failed, result.stdout + result.stderr


def test_identical_pair_passes(tmp_path):
    first = write_gds(tmp_path / "a0.gds")
    second = write_gds(tmp_path / "b1.gds")
    code, failed, output = run(first, second, layer_map(tmp_path))
    assert code == 0, output
    assert "PASS xor/V0 drawing 18/0: A0 2, B1 2, XOR 0" in output
    assert "left out above V0: M1 V1 M2" in output
    assert output.strip().splitlines()[-1] == "5 passed, 0 failed"


def test_moved_instance_fails(tmp_path):
    first = write_gds(tmp_path / "a0.gds")
    second = write_gds(tmp_path / "b1.gds", cell_at=(54, 0))
    code, failed, output = run(first, second, layer_map(tmp_path))
    assert code == 1, output
    assert failed == {"xor/well drawing 1/0", "xor/well pin 1/251", "xor/Gate drawing 7/0", "xor/V0 drawing 18/0"}, output


def test_change_on_m1_only_passes(tmp_path):
    first = write_gds(tmp_path / "a0.gds")
    second = write_gds(tmp_path / "b1.gds", wire=(0, 1000, 5000, 1036))
    code, failed, output = run(first, second, layer_map(tmp_path))
    assert code == 0, output


def test_moved_label_fails(tmp_path):
    first = write_gds(tmp_path / "a0.gds")
    second = write_gds(tmp_path / "b1.gds", label_at=(100, 200))
    code, failed, output = run(first, second, layer_map(tmp_path))
    assert code == 1, output
    assert failed == {"xor/well pin 1/251"}, output


def test_layer_missing_from_both_fails(tmp_path):
    first = write_gds(tmp_path / "a0.gds")
    second = write_gds(tmp_path / "b1.gds")
    lyp = layer_map(tmp_path, LAYERS + [("LISD drawing", 17, 0)])
    code, failed, output = run(first, second, lyp)
    assert code == 1, output
    assert failed == {"layers"}, output
    assert "LISD drawing 17/0" in output


@pytest.mark.parametrize("broken", ["missing", "text", "map"])
def test_unreadable_input_fails(tmp_path, broken):
    first = write_gds(tmp_path / "a0.gds")
    second = tmp_path / "b1.gds"
    lyp = layer_map(tmp_path)
    if broken == "text":
        second.write_text("not a stream file\n")
    elif broken == "map":
        write_gds(second)
        lyp.write_text("<layer-properties>\n <properties>\n")
    code, failed, output = run(first, second, lyp)
    assert code == 2, output
    assert failed == {"read"}, output
