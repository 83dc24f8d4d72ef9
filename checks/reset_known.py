#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from layout_data import Unreadable
from simulation import read_log, simulate

BENCH = Path(__file__).resolve().parent / "reset_known_bench.sv"
SUMMARY = re.compile(r"^KNOWN checked (\d+) unknown (\d+) results (\d+) hits (\d+) transfers (\d+) refused (\d+) "
                     r"stalls (\d+) status 0x([0-9a-fxz]+)$")

# the bench's traffic: five APB transfers of which the write to ID is refused, five searches, one of them a hit
TRANSFERS = 5
REFUSED = 1
RESULTS = 5
HITS = 1
LEAST_CYCLES = 600


def sources(design_file, root, work, patch):
    try:
        design = json.loads(Path(design_file).read_text())
        files = [Path(name) for name in design["files"]]
        top = design["top"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"cannot read the design description {design_file}: {error}")
    for name in files:
        if not (root / name).is_file():
            raise Unreadable(f"no source {root / name}")
    if patch is None:
        return [root / name for name in files], top

    # a patched copy, so the checkout stays as it is
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / name, copy / name)
    try:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(copy), "-i", str(Path(patch).resolve())],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"cannot apply {patch}: {error}")
    if result.returncode != 0:
        raise Unreadable(f"cannot apply {patch}: {result.stdout.strip()}")
    return [copy / name for name in files], top


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top: no control output unknown after reset.")
    parser.add_argument("--design", required=True, help="design description (JSON) with the top and its sources")
    parser.add_argument("--root", default=".", help="folder that the description's paths start from")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or an instantiated cell")
    parser.add_argument("--patch", help="patch applied to a copy of the sources")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {files} for the top module and the file list")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        files, top = sources(arguments.design, Path(arguments.root), work, arguments.patch)
        if top != "fcam":
            raise Unreadable(f"the bench drives fcam, not {top}")
        for path in arguments.model:
            if not Path(path).is_file():
                raise Unreadable(f"no model {path}")
    except Unreadable as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 2
    listing = work / "files.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in arguments.model + files + [BENCH]))

    log = work / "simulation.log"
    code = simulate(arguments.simulator, "reset_known_bench", listing, log, arguments.timeout)
    output = read_log(log)
    summary = None
    for line in output.splitlines():
        match = SUMMARY.match(line.strip())
        if match:
            summary = match.groups()
    if code != 0 or summary is None:
        print(f"FAIL simulation: exit {code}, {'a' if summary else 'no'} summary line, see {log}")
        print("0 passed, 1 failed")
        return 2

    checked, unknown, results, hits, transfers, refused, stalls = (int(value) for value in summary[:7])
    status = summary[7]
    items = []
    first = [line.split(None, 1)[1] for line in output.splitlines() if line.startswith("UNKNOWN ")][:3]
    items.append(("control/known", unknown == 0 and checked >= LEAST_CYCLES,
                  f"{unknown} unknown values of ready, valid, hit, pready and pslverr in {checked} cycles"
                  + (f", first at {'; '.join(first)} ps" if first else "")))
    initialized = re.fullmatch(r"[0-9a-f]+", status) is not None and int(status, 16) & 1 == 1
    items.append(("init/done", initialized, f"STATUS reads 0x{status} after the idle cycles"))
    good = transfers == TRANSFERS and refused == REFUSED and results == RESULTS and hits == HITS and not stalls
    items.append(("traffic", good, f"{transfers} APB transfers ({refused} refused), {results} results, {hits} hits,"
                  f" {stalls} handshakes given up, expected {TRANSFERS} ({REFUSED}), {RESULTS}, {HITS}, 0"))
    failed = 0
    for name, good, detail in items:
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        failed += not good
    print(f"{len(items) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
