import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "drop_share"


def run(tile, top):
    return subprocess.run([sys.executable, str(ROOT / "checks" / "drop_share.py"), "--tile", str(CASES / tile),
                           "--top", str(CASES / top)], capture_output=True, text=True)


def test_within_shares():
    result = run("tile_good.json", "top_good.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS drop/tile" in result.stdout
    assert "PASS drop/top" in result.stdout
    assert "PASS drop/total" in result.stdout


def test_tile_over_share():
    result = run("tile_high.json", "top_low.json")
    assert result.returncode == 1
    assert "FAIL drop/tile" in result.stdout
    assert "PASS drop/total" in result.stdout


def test_top_over_share():
    result = run("tile_good.json", "top_high.json")
    assert result.returncode == 1
    assert "FAIL drop/top" in result.stdout
    assert "PASS drop/total" in result.stdout


def test_over_total():
    result = run("tile_high.json", "top_at_share.json")
    assert result.returncode == 1
    assert "PASS drop/top" in result.stdout
    assert "FAIL drop/total" in result.stdout


def test_analysis_not_run():
    result = run("tile_good.json", "top_not_run.json")
    assert result.returncode != 0
    assert "did not run" in result.stderr


def test_unreadable_figure():
    result = run("tile_good.json", "top_text.json")
    assert result.returncode != 0


def test_missing_report():
    result = run("tile_good.json", "absent.json")
    assert result.returncode != 0
