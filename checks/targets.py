#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy

from layout_data import Unreadable, read_def, read_lef, read_text

SLVT_SHARE = 0.35
SPARE_SHARE = 0.03
SPARE_REACH = 30.0
SPARE_FLOPS = 2
LATENCY = 12
CHANNEL = 10.0
LAYERS = {"tile": (1, 6), "top": (1, 7)}
TILE_MASTER = "fcam_tile"

# pin sides of the top, first match wins
PIN_SIDES = [
    (r"^(search\d_|write_|clk$|rst_n$|scan_en$|test_mode$)", "west"),
    (r"^result\d_", "east"),
    (r"^(apb_|pclk$|presetn$)", "north"),
]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_(.+)$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def is_macro(cells, master):
    kind = cells[master]["class"] or ""
    return kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD")


def placed_cells(design, cells):
    found = {}
    for name, entry in design.components.items():
        master = entry["master"]
        if master not in cells:
            raise Unreadable(f"{design.name}: no LEF view of {master}")
        if PHYSICAL_ONLY.match(master) or is_macro(cells, master) or entry["status"] not in ("PLACED", "FIXED"):
            continue
        found[name] = entry
    return found


def area(cells, master):
    width, height = cells[master]["size"]
    return width * height


def outline(entry, cells, units):
    width, height = cells[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["location"]
    return x / units, y / units, x / units + width, y / units + height


# threshold voltage

def check_slvt(level, design, cells, report):
    placed = placed_cells(design, cells)
    slvt = sum(1 for entry in placed.values() if entry["master"].endswith("_SL"))
    share = slvt / len(placed) if placed else 1.0
    report.item(f"slvt/{level}", bool(placed) and share <= SLVT_SHARE,
                f"{slvt} of {len(placed)} placed cells, {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%)")


# spares

def check_spares(level, design, cells, report):
    units = design.units
    placed = placed_cells(design, cells)
    total = sum(area(cells, entry["master"]) for entry in placed.values())
    clusters = defaultdict(list)
    for name, entry in placed.items():
        match = SPARE.match(name)
        if match and not match.group(2).startswith("tie_"):
            clusters[int(match.group(1))].append(entry)
    spare = sum(area(cells, entry["master"]) for members in clusters.values() for entry in members)
    share = spare / total if total else 0.0
    report.item(f"spares/{level}/area", share >= SPARE_SHARE,
                f"{len(clusters)} clusters, {spare:.1f} of {total:.1f} um2 of cells, {100 * share:.2f}%"
                f" (at least {100 * SPARE_SHARE:.0f}%, tie cells left out)")

    # each cluster is as far from a site as the farther of two of its flops, by the Manhattan distance
    flops = []
    for members in clusters.values():
        inside = [entry["location"] for entry in members if "SI" in cells[entry["master"]]["pins"]]
        if len(inside) >= SPARE_FLOPS:
            flops.append(inside[:SPARE_FLOPS])
    if not flops:
        report.item(f"spares/{level}/reach", False, f"no cluster with {SPARE_FLOPS} flops")
        return
    flops = numpy.array(flops, dtype=float) / units
    blocked = [outline(entry, cells, units) for entry in design.components.values()
               if entry["master"] in cells and is_macro(cells, entry["master"])]
    worst = (0.0, None)
    sites = 0
    for row in design.rows:
        if not row["horizontal"]:
            raise Unreadable(f"{design.name}: a vertical row")
        y = row["y"] / units
        xs = (row["x"] + row["step"] * numpy.arange(row["count"])) / units
        keep = numpy.ones(len(xs), dtype=bool)
        for x0, y0, x1, y1 in blocked:
            if y0 <= y < y1:
                keep &= (xs < x0) | (xs >= x1)
        xs = xs[keep]
        if not len(xs):
            continue
        sites += len(xs)
        near = numpy.abs(flops[:, :, 1] - y).max(axis=1) <= SPARE_REACH + worst[0]
        candidates = flops[near] if near.any() else flops
        reach = numpy.full(len(xs), numpy.inf)
        for pair in candidates:
            distance = numpy.maximum(numpy.abs(xs - pair[0, 0]) + abs(y - pair[0, 1]),
                                     numpy.abs(xs - pair[1, 0]) + abs(y - pair[1, 1]))
            numpy.minimum(reach, distance, out=reach)
        index = int(reach.argmax())
        if reach[index] > worst[0]:
            worst = (float(reach[index]), (float(xs[index]), y))
    where = f" at ({worst[1][0]:.2f}, {worst[1][1]:.2f})" if worst[1] else ""
    report.item(f"spares/{level}/reach", sites > 0 and worst[0] <= SPARE_REACH,
                f"{sites} sites, the farthest {worst[0]:.1f} um from a cluster's {SPARE_FLOPS} flops{where}"
                f" (at most {SPARE_REACH:.0f} um)")


# latency

def check_latency(log, report):
    text = read_text(log, "workload log")
    figures = re.findall(r"^FIGURE latency_cycles (\S+)\s*$", text, re.MULTILINE)
    if len(figures) != 1 or not figures[0].isdigit():
        raise Unreadable(f"{log}: expected one integer FIGURE latency_cycles, found {figures}")
    verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
    passed = verdicts == ["BENCH PASS"]
    cycles = int(figures[0])
    # the testbench fails a run in which any result misses its due edge, so a passing run has a fixed latency
    report.item("latency", passed and cycles <= LATENCY,
                f"{cycles} cycles (at most {LATENCY}), the workload run "
                + ("passed, every result at its due edge" if passed else "did not pass"))


# top channels

def check_channels(design, cells, report):
    units = design.units
    die = [value / units for value in design.die]
    tiles = sorted((outline(entry, cells, units), name) for name, entry in design.components.items()
                   if entry["master"] == TILE_MASTER)
    if not tiles:
        raise Unreadable(f"{design.name}: no {TILE_MASTER} instance")
    middle = (die[1] + die[3]) / 2
    gaps = []
    for north in (True, False):
        row = sorted((box, name) for box, name in tiles if ((box[1] + box[3]) / 2 > middle) == north)
        if not row:
            continue
        gaps.append((row[0][0][0] - die[0], f"west edge to {row[0][1]}"))
        for (left, left_name), (right, right_name) in zip(row, row[1:]):
            gaps.append((right[0] - left[2], f"{left_name} to {right_name}"))
        gaps.append((die[2] - row[-1][0][2], f"{row[-1][1]} to east edge"))
        for box, name in row:
            if north:
                gaps.append((die[3] - box[3], f"{name} to north edge"))
            else:
                gaps.append((box[1] - die[1], f"south edge to {name}"))
    widest = max(gaps)
    narrowest = min(gaps)
    report.item("channels/top", widest[0] <= CHANNEL and narrowest[0] >= 0,
                f"{len(gaps)} gaps beside {len(tiles)} tiles, {narrowest[0]:.2f} to {widest[0]:.2f} um"
                f" (widest {widest[1]}, at most {CHANNEL:.0f} um; the spine between the rows is not a channel)")


# routing layers

def check_layers(level, design, report):
    low, high = LAYERS[level]
    pin_layers = {layer for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                  for layer, _, _ in pin["shapes"]}
    wire_layers = set(design.wire_layers)
    outside = []
    for layer in sorted(pin_layers | wire_layers):
        match = re.fullmatch(r"M(\d+)", layer)
        if not match or not low <= int(match.group(1)) <= high:
            outside.append(layer)
    detail = f"pins on {', '.join(sorted(pin_layers))}, "
    detail += f"signal wires on {', '.join(sorted(wire_layers))}" if wire_layers else "no signal wiring yet"
    detail += f", outside M{low} to M{high}: {', '.join(outside)}" if outside else f" (M{low} to M{high})"
    report.item(f"layers/{level}", not outside and bool(pin_layers), detail)


# pin sides

def side_of(design, pin):
    x, y = pin["location"]
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pin_sides(design, report):
    wrong = []
    counted = defaultdict(int)
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if want is None:
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        counted[want] += 1
        side = side_of(design, pin)
        if side != want:
            wrong.append(f"{name} on the {side} edge")
    report.item("pins/top", not wrong and all(counted[side] for _, side in PIN_SIDES),
                ", ".join(f"{counted[side]} {side}" for _, side in PIN_SIDES)
                + (f", wrong: {', '.join(wrong[:5])}" + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
                   if wrong else ", each on its edge"))


def main():
    parser = argparse.ArgumentParser(description="Targets of the specification that the sign-off command does not measure.")
    parser.add_argument("--tile", required=True, help="placed DEF of the tile")
    parser.add_argument("--top", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and tile LEF files")
    parser.add_argument("--workload-log", required=True, help="log of the testbench's workload run")
    arguments = parser.parse_args()

    report = Report()
    try:
        cells = read_lef(arguments.lef)
        levels = {"tile": read_def(arguments.tile), "top": read_def(arguments.top)}
        for level, design in levels.items():
            check_slvt(level, design, cells, report)
        for level, design in levels.items():
            check_spares(level, design, cells, report)
        check_latency(arguments.workload_log, report)
        check_channels(levels["top"], cells, report)
        for level, design in levels.items():
            check_layers(level, design, report)
        check_pin_sides(levels["top"], report)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        return 2
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
