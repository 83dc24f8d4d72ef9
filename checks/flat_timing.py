#!/usr/bin/env python3
import argparse
import math
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "flat_timing.tcl"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
CHECKS = ("setup", "hold")


class Unreadable(Exception):
    pass


# lines of the session's own output start with "flat", and every one of them must be understood
def parse(text, corner, mode):
    ends = {check: [] for check in CHECKS}
    tiles = None
    done = False
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] != "flat":
            continue
        if done:
            raise Unreadable(f"{corner} {mode}: line {number} follows the end of the report: {line}")
        if fields[1:2] == ["end"] and len(fields) == 8 and fields[2:4] == [corner, mode] and fields[4] in CHECKS:
            try:
                slack = float(fields[5])
            except ValueError:
                slack = math.nan
            if not math.isfinite(slack):
                raise Unreadable(f"{corner} {mode}: line {number} has no slack: {line}")
            ends[fields[4]].append((slack, fields[6], fields[7]))
        elif fields[1:2] == ["tiles"] and len(fields) == 5 and fields[2:4] == [corner, mode] and fields[4].isdigit():
            tiles = int(fields[4])
        elif fields == ["flat", "done", corner, mode]:
            done = True
        else:
            raise Unreadable(f"{corner} {mode}: line {number} not understood: {line}")
    if not done:
        raise Unreadable(f"{corner} {mode}: the report stops before its end")
    if not tiles:
        raise Unreadable(f"{corner} {mode}: no tile copy was read")
    for check in CHECKS:
        if not ends[check]:
            raise Unreadable(f"{corner} {mode}: no {check} result")
        ends[check].sort()
    return {"tiles": tiles, **ends}


def missing_inputs(tile, top, corners, modes, constraints):
    paths = [tile / "layout" / "final.v", top / "layout" / "final.v"]
    paths += [level / "parasitics" / f"{corner}.spef" for level in (tile, top) for corner in corners]
    paths += [ROOT / "constraints" / f"{constraints}_{mode}.sdc" for mode in modes]
    return [str(path) for path in paths if not path.is_file()]


def run_session(arguments, corner, mode):
    log = arguments.work / f"{corner}_{mode}.log"
    environment = {**os.environ, "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_ENDS": str(arguments.ends),
                   "FLAT_TILE_OUT": str(arguments.tile.resolve()), "FLAT_TOP_OUT": str(arguments.top.resolve()),
                   "FLAT_CONSTRAINTS": arguments.constraints}
    words = [word.replace("{script}", str(SCRIPT)) for word in shlex.split(arguments.command)]
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(words, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{corner} {mode}: the timing session did not finish ({error}), see {log}")
    text = log.read_text(errors="replace")
    if result.returncode:
        tail = "\n".join(text.splitlines()[-5:])
        raise Unreadable(f"{corner} {mode}: the timing session ended with code {result.returncode}, see {log}\n{tail}")
    return {**parse(text, corner, mode), "seconds": time.monotonic() - start}


def table(arguments, results, seconds):
    lines = ["# Flat timing", "",
             f"Tile layout {arguments.tile}, top layout {arguments.top}, slack in ps, {seconds:.0f} s in all.", "",
             "| Mode | Corner | Tiles | Setup | Setup endpoint | Hold | Hold endpoint | Run (s) |",
             "| --- | --- | --- | --- | --- | --- | --- | --- |"]
    for (corner, mode), result in results.items():
        setup, hold = result["setup"][0], result["hold"][0]
        lines.append(f"| {mode} | {corner} | {result['tiles']} | {setup[0]:.2f} | {setup[1]} | {hold[0]:.2f} | {hold[1]} "
                     f"| {result['seconds']:.0f} |")
    lines += ["", "## Worst ends", "", "| Mode | Corner | Check | Slack | Endpoint | Clock |", "| --- | --- | --- | --- | --- | --- |"]
    for (corner, mode), result in results.items():
        for check in CHECKS:
            for slack, endpoint, clock in result[check]:
                lines.append(f"| {mode} | {corner} | {check} | {slack:.2f} | {endpoint} | {clock} |")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every tile copy, by mode and corner.")
    parser.add_argument("--tile", type=Path, required=True, help="sign-off output folder of the tile")
    parser.add_argument("--top", type=Path, required=True, help="sign-off output folder of the top")
    parser.add_argument("--command", default=os.environ.get("FLAT_TIMING_COMMAND", ""),
                        help="timing session command, {script} standing for the session script")
    parser.add_argument("--work", type=Path, required=True, help="folder for the logs and the table")
    parser.add_argument("--constraints", default="fcam",
                        help="prefix of the top's mode constraints, fcam or the speed grade's fcam_1200")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--ends", type=int, default=3, help="worst ends reported for each check")
    parser.add_argument("--jobs", type=int, default=1, help="sessions run at once")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds allowed to one session")
    parser.add_argument("--min-setup", type=float, help="least setup slack in ps")
    parser.add_argument("--min-hold", type=float, help="least hold slack in ps")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        if not arguments.command.strip():
            raise Unreadable("no timing session command (--command or FLAT_TIMING_COMMAND)")
        missing = missing_inputs(arguments.tile, arguments.top, arguments.corners, arguments.modes, arguments.constraints)
        if missing:
            raise Unreadable("missing input " + ", ".join(missing))
        arguments.work.mkdir(parents=True, exist_ok=True)
        # every mode has a session of its own, since constraints read later add to the earlier ones
        sessions = [(corner, mode) for corner in arguments.corners for mode in arguments.modes]
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            outcomes = [pool.submit(run_session, arguments, corner, mode) for corner, mode in sessions]
            results = dict(zip(sessions, [outcome.result() for outcome in outcomes]))
    except Unreadable as error:
        print(f"FAIL flat timing: {error}")
        return 2

    report = table(arguments, results, time.monotonic() - start)
    (arguments.work / "flat_timing.md").write_text(report)
    print(report, end="")

    missed = []
    for (corner, mode), result in results.items():
        for check, bound in (("setup", arguments.min_setup), ("hold", arguments.min_hold)):
            if bound is not None and result[check][0][0] < bound:
                missed.append(f"{check} {result[check][0][0]:.2f} ps in {mode} at {corner}, below {bound:.2f} ps")
    for item in missed:
        print(f"FAIL flat timing: {item}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
