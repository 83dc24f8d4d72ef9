#!/usr/bin/env python3
"""Run the testbench once per run of the design description, in one or more simulators, and print a summary."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

MACRO_MODELS = [
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeram7_128x64.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
]

# lines that the simulators print themselves after $finish
TRAILER = re.compile(r"^- (.*Verilog \$finish|S i m u l a t i o n|Verilator:)")
ERROR = re.compile(r"%Error|\$error|[Aa]ssertion .*fail|failed assertion|^Error[: ]|: error:")


def load_design(path):
    with open(path) as handle:
        return json.load(handle)


def kit_cell_models(files):
    """Models from the process kit for the standard cells that the RTL instantiates and the bench does not model."""
    library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    modelled = {pathlib.Path(path).stem for path in MACRO_MODELS}
    cells = set()
    for path in files:
        cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_[RLS]L?)\s", pathlib.Path(path).read_text(), re.MULTILINE))
    models = []
    for cell in sorted(cells - modelled):
        found = [str(path) for path in sorted(library.glob("*.v")) if f"module {cell} " in path.read_text()]
        if not found:
            raise SystemExit(f"no model of kit cell {cell} in {library}")
        if found[0] not in models:
            models.append(found[0])
    return models


def defines_of(table):
    """Macro definitions of a design or bench table, given as a list of NAME=VALUE or as a table."""
    defines = table.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    return [f"+define+{define}" for define in defines]


def file_list(design):
    bench = design["bench"]
    include_dirs = [f"+incdir+{path}" for path in design["inc"] + bench["inc"]]
    return include_dirs + defines_of(design) + defines_of(bench) + MACRO_MODELS + kit_cell_models(design["files"]) + design["files"] + bench["files"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(output, returncode, timed_out):
    lines = [line for line in output.splitlines() if line.strip() and not TRAILER.match(line)]
    if timed_out:
        return "FAIL", "time-out"
    if returncode != 0:
        return "FAIL", f"exit code {returncode}"
    if any("BENCH FAIL" in line for line in lines):
        first = next(line for line in lines if "BENCH FAIL" in line)
        return "FAIL", first.strip()
    errors = [line for line in lines if ERROR.search(line)]
    if errors:
        return "FAIL", errors[0].strip()
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "FAIL", "last line is not BENCH PASS"
    return "PASS", ""


def figures(output):
    found = {}
    for line in output.splitlines():
        match = re.match(r"^FIGURE (\S+) (\S+)", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def run_one(label, command, plusargs, period, logs, timeout):
    name = run_name(plusargs)
    arguments = command + plusargs.split() + [f"+period_ns={period}"]
    log = logs / f"{label}_{name.replace(',', '_').replace('=', '')}.log"
    start = time.monotonic()
    timed_out = False
    try:
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output = result.stdout
        returncode = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        returncode = -1
        timed_out = True
    except OSError as error:
        output = f"cannot start {arguments[0]}: {error}"
        returncode = -1
    seconds = time.monotonic() - start
    log.write_text(output)
    verdict, reason = judge(output, returncode, timed_out)
    return label, name, verdict, reason, seconds, figures(output), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/fcam.json")
    sub = parser.add_subparsers(dest="action", required=True)
    sub.add_parser("files", help="print the file list of the bench")
    run = sub.add_parser("run", help="run every plusargs entry")
    run.add_argument("--sim", action="append", required=True, metavar="LABEL=COMMAND",
                     help="a simulator: its label and the command that the plusargs are appended to")
    run.add_argument("--logs", required=True)
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--timeout", type=float, default=600)
    run.add_argument("--only", default="", help="comma-separated run names to keep")
    arguments = parser.parse_args()

    design = load_design(arguments.design)
    if arguments.action == "files":
        print("\n".join(file_list(design)))
        return 0

    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if arguments.only:
        keep = set(arguments.only.split(","))
        runs = [entry for entry in runs if run_name(entry).replace("test=", "") in keep or run_name(entry) in keep]
    logs = pathlib.Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    simulators = []
    for entry in arguments.sim:
        label, _, command = entry.partition("=")
        simulators.append((label, shlex.split(command)))

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for label, command in simulators:
            for plusargs in runs:
                jobs.append(pool.submit(run_one, label, command, plusargs, period, logs, arguments.timeout))
        results = [job.result() for job in jobs]

    failed = 0
    totals = {}
    print(f"{'simulator':<10} {'run':<24} {'verdict':<7} {'seconds':>8}  note")
    for label, name, verdict, reason, seconds, found, log in results:
        note = reason if verdict == "FAIL" else " ".join(f"{key}={value}" for key, value in found.items())
        print(f"{label:<10} {name:<24} {verdict:<7} {seconds:8.1f}  {note}")
        totals[label] = totals.get(label, 0.0) + seconds
        if verdict != "PASS":
            failed += 1
            print(f"{'':<10} log: {log}")
    for label, seconds in totals.items():
        print(f"{label}: {seconds:.1f} s over {len(runs)} runs")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
