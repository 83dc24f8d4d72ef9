#!/usr/bin/env python3
import argparse
import math
import sys
import tomllib
from collections import Counter

from layout_data import Unreadable, read_def, read_text

SHOWN = 5

# a pin's shapes are given for orient N and turn with the pin
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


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


def microns(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def first(items):
    shown = ", ".join(items[:SHOWN])
    return shown + (", ..." if len(items) > SHOWN else "")


# inputs

def read_level(path):
    design = read_def(path)
    if not design.pins:
        raise Unreadable(f"{path}: no pins")
    scale = design.units
    pins = {}
    for name, pin in design.pins.items():
        location = None
        if pin["location"] is not None:
            if pin["orient"] not in TURNS:
                raise Unreadable(f"{path}: pin {name} has orient {pin['orient']}")
            location = (pin["location"][0] / scale, pin["location"][1] / scale)
        shapes = sorted((layer, low[0] / scale, low[1] / scale, high[0] / scale, high[1] / scale)
                        for layer, low, high in pin["shapes"])
        pins[name] = {"location": location, "orient": pin["orient"], "shapes": shapes}
    return tuple(value / scale for value in design.die), pins


def read_moved(path):
    moved = {}
    for number, line in enumerate(read_text(path, "moved-pins file").splitlines(), 1):
        words = line.split("#", 1)[0].split(maxsplit=1)
        if not words:
            continue
        if len(words) < 2:
            raise Unreadable(f"{path}:{number}: pin {words[0]} is listed without a reason")
        if words[0] in moved:
            raise Unreadable(f"{path}:{number}: pin {words[0]} is listed twice")
        moved[words[0]] = words[1].strip()
    return moved


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        raise Unreadable(f"cannot read sources {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    power = data.get("power")
    sources = power.get("sources") if isinstance(power, dict) else None
    if not isinstance(sources, dict) or not sources:
        raise Unreadable(f"{path}: no [power] sources")

    pattern = {}
    for key, points in sources.items():
        if not isinstance(points, list):
            raise Unreadable(f"{path}: sources.{key} is not a list of points")
        pattern[key] = Counter()
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)
                            for value in point[1:])):
                raise Unreadable(f"{path}: sources.{key} has {point!r}, not a [layer, x, y] point")
            pattern[key][(point[0], round(point[1] * 1000), round(point[2] * 1000))] += 1
    if not any(pattern.values()):
        raise Unreadable(f"{path}: [power] sources has no points")
    return pattern


# die

def die_text(die):
    return f"({microns(die[0])} {microns(die[1])}) ({microns(die[2])} {microns(die[3])})"


def check_die(report, level, grade, released):
    if grade == released:
        report.item(f"die/{level}", True, f"{die_text(grade)} um, as released")
    else:
        report.item(f"die/{level}", False, f"{die_text(grade)} um in the grade, {die_text(released)} um released")


# pins

def place(pin):
    if pin["location"] is None:
        return "unplaced"
    return f"({microns(pin['location'][0])} {microns(pin['location'][1])}) {pin['orient']}"


def change(name, old, new):
    text = f"{name} {place(old)} > {place(new)}"
    if old["shapes"] != new["shapes"]:
        text += " (layer shapes differ)"
    return text


# the edges a pin's shapes reach within the die's span, each with the pin's coordinate across that edge
def edges(pin, die):
    if pin["location"] is None:
        return {}
    x, y = pin["location"]
    turn = TURNS[pin["orient"]]
    corners = [turn(*corner) for _, x0, y0, x1, y1 in pin["shapes"] for corner in ((x0, y0), (x1, y1))] or [(0, 0)]
    along_x = die[0] <= x <= die[2]
    along_y = die[1] <= y <= die[3]
    found = {}
    if along_y and x + min(cx for cx, _ in corners) <= die[0]:
        found["west"] = x
    if along_y and x + max(cx for cx, _ in corners) >= die[2]:
        found["east"] = x
    if along_x and y + min(cy for _, cy in corners) <= die[1]:
        found["south"] = y
    if along_x and y + max(cy for _, cy in corners) >= die[3]:
        found["north"] = y
    return found


def kept_edges(old, new, old_die, new_die):
    before, after = edges(old, old_die), edges(new, new_die)
    return sorted(edge for edge, across in before.items() if after.get(edge) == across)


def move_fault(old, new, old_die, new_die):
    if old == new:
        return "listed as moved but not moved"
    if (old["orient"], old["shapes"]) != (new["orient"], new["shapes"]):
        return "changed its orient or layer shapes, not only its place"
    before = edges(old, old_die)
    if not before:
        return "not on an edge of the released die"
    if not kept_edges(old, new, old_die, new_die):
        return f"moved off its {' and '.join(sorted(before))} edge"
    return None


def check_pins(report, level, grade, released, moved=None):
    (grade_die, grade_pins), (released_die, released_pins) = grade, released
    moved = moved or {}
    common = sorted(set(grade_pins) & set(released_pins))
    differing = []
    faults = []
    shifts = 0
    for name in common:
        old, new = released_pins[name], grade_pins[name]
        if name in moved:
            fault = move_fault(old, new, released_die, grade_die)
            if fault:
                faults.append(f"{change(name, old, new)}, {fault}")
            else:
                edge = " and ".join(kept_edges(old, new, released_die, grade_die))
                print(f"  {level} {name} moved along the {edge} edge, {place(old)} > {place(new)}: {moved[name]}")
                shifts += 1
        elif old != new:
            differing.append(change(name, old, new))
    faults += [f"{name} listed as moved is not a pin of both" for name in sorted(set(moved) - set(common))]

    only_grade = sorted(set(grade_pins) - set(released_pins))
    only_released = sorted(set(released_pins) - set(grade_pins))
    problems = []
    if differing:
        problems.append(f"{len(differing)} of {len(common)} pins differ, released > grade: {first(differing)}")
    if faults:
        problems.append(f"{len(faults)} of {len(moved)} listed moves fail: {first(faults)}")
    if only_grade:
        problems.append(f"{len(only_grade)} pins only in the grade: {first(only_grade)}")
    if only_released:
        problems.append(f"{len(only_released)} pins only released: {first(only_released)}")
    if problems:
        report.item(f"pins/{level}", False, "; ".join(problems))
    else:
        moves = f", {shifts} moved along their edges as listed" if shifts else ""
        report.item(f"pins/{level}", True,
                    f"{len(common) - shifts} pins at their released place, orient and layer shapes{moves}")


# bumps

def point_text(point):
    layer, x, y = point
    return f"{layer} ({microns(x / 1000)} {microns(y / 1000)})"


def check_bumps(report, grade, released):
    if set(grade) != set(released):
        report.item("bumps/top", False, f"sources {' '.join(sorted(grade))} in the grade, "
                                         f"{' '.join(sorted(released))} released")
        return

    problems = []
    for key in sorted(grade):
        only_grade = sorted((grade[key] - released[key]).elements())
        only_released = sorted((released[key] - grade[key]).elements())
        if only_grade or only_released:
            text = f"{key} {grade[key].total()} points in the grade and {released[key].total()} released"
            if only_grade:
                text += f", {len(only_grade)} only in the grade: {first([point_text(point) for point in only_grade])}"
            if only_released:
                text += f", {len(only_released)} only released: {first([point_text(point) for point in only_released])}"
            problems.append(text)
    if problems:
        report.item("bumps/top", False, "; ".join(problems))
    else:
        counts = ", ".join(f"{key} {grade[key].total()}" for key in sorted(grade))
        report.item("bumps/top", True, f"{counts} points, as released")


def main():
    parser = argparse.ArgumentParser(description="A speed grade's top and tile against the released build's.")
    parser.add_argument("--top", nargs=2, required=True, metavar=("GRADE", "RELEASED"), help="the top's final DEFs")
    parser.add_argument("--tile", nargs=2, required=True, metavar=("GRADE", "RELEASED"), help="the tile's final DEFs")
    parser.add_argument("--sources", nargs=2, required=True, metavar=("GRADE", "RELEASED"),
                        help="the top's power sources, as the flow writes them")
    parser.add_argument("--moved-pins", help="tile pins that may move along their edge, one 'pin reason' a line")
    arguments = parser.parse_args()

    report = Report()
    try:
        grade_sources, released_sources = (read_sources(path) for path in arguments.sources)
        moved = read_moved(arguments.moved_pins) if arguments.moved_pins else {}
        grade_tile, released_tile = (read_level(path) for path in arguments.tile)
        grade_top, released_top = (read_level(path) for path in arguments.top)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        return 1

    check_die(report, "top", grade_top[0], released_top[0])
    check_die(report, "tile", grade_tile[0], released_tile[0])
    check_pins(report, "top", grade_top, released_top)
    check_pins(report, "tile", grade_tile, released_tile, moved)
    check_bumps(report, grade_sources, released_sources)
    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
