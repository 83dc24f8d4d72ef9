import argparse
import gzip
import re
import sys
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PROCESSES = {"typical": "TT", "slow": "SS"}
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_leakage(folder, process):
    leakage = {}
    for path in sorted(Path(folder).glob(f"asap7sc7p5t_*_{process}_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if not unit or unit.group(1) != "pW":
            raise SystemExit(f"FAIL read: {path} gives no leakage unit of 1pW")
        for cell in re.finditer(r"\n  cell \((\S+)\) \{(.*?)\n  \}", text, re.S):
            # the leakage without a 'when' is the cell's average over its states
            values = re.findall(r"leakage_power \(\) \{\s*value : ([-0-9.eE]+);\s*related_pg_pin : VDD;", cell.group(2))
            if values:
                leakage[cell.group(1)] = float(values[0])
    if not leakage:
        raise SystemExit(f"FAIL read: no {process} cell library in {folder}")
    return leakage


def read_masters(path):
    text = Path(path).read_text()
    match = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not match:
        raise SystemExit(f"FAIL read: {path} has no components")
    masters = re.findall(r"^\s*- \S+ (\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise SystemExit(f"FAIL read: {path} announces {match.group(1)} components, {len(masters)} read")
    return [master for master in masters if not SKIPPED.match(master)]


def main():
    parser = argparse.ArgumentParser(description="Placed cells and their leakage by threshold flavor.")
    parser.add_argument("--def", dest="layouts", action="append", required=True, help="LEVEL=DEF of a final layout")
    parser.add_argument("--libs", required=True, help="folder of the cell libraries")
    arguments = parser.parse_args()

    leakage = {name: read_leakage(arguments.libs, process) for name, process in PROCESSES.items()}
    print("| level | flavor | cells | share | leakage TT, mW | leakage SS, mW |")
    print("| --- | --- | --- | --- | --- | --- |")
    for entry in arguments.layouts:
        level, _, path = entry.partition("=")
        counts = {flavor: 0 for flavor in FLAVORS}
        sums = {(flavor, corner): 0.0 for flavor in FLAVORS for corner in PROCESSES}
        for master in read_masters(path):
            flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not flavor:
                continue
            counts[flavor.group(1)] += 1
            for corner in PROCESSES:
                if master not in leakage[corner]:
                    raise SystemExit(f"FAIL read: no {corner} leakage for {master}")
                sums[(flavor.group(1), corner)] += leakage[corner][master]
        total = sum(counts.values())
        for flavor, name in FLAVORS.items():
            print(f"| {level} | {name} | {counts[flavor]} | {100 * counts[flavor] / total:.1f}% | "
                  f"{sums[(flavor, 'typical')] * 1e-9:.4f} | {sums[(flavor, 'slow')] * 1e-9:.4f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
