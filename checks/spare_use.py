#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MAX_GATES = 30
MAX_FLOPS = 2
CHANGES = ["read_first", "port_order"]

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = re.compile(r"^spare_\d+_")

# escaped characters stay inside a name, so brackets, parentheses and semicolons in names survive
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[;()]|(?:\\.|[^\s;()"\\])+')


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Design:
    def __init__(self):
        self.name = None
        self.components = {}
        self.nets = set()
        self.net_of = {}


# with head_only, the lines of an entry after its first + outside parentheses are only searched for the
# entry's end, which skips the wiring of routed nets
def statements(lines, path, keyword, head_only=False):
    statement = []
    start = None
    head = True
    depth = 0
    for number, line in lines:
        if line.split()[:2] == ["END", keyword]:
            if statement:
                raise Unreadable(f"{path}:{number}: {keyword} ends inside the entry of line {start}")
            return
        if line.lstrip().startswith("#") or not head and ";" not in line:
            continue
        for token in TOKEN.findall(line):
            if token == ";":
                yield start, statement
                statement = []
                head = True
                depth = 0
            else:
                if not statement:
                    start = number
                statement.append(token)
                depth += {"(": 1, ")": -1}.get(token, 0)
                if head_only and token == "+" and depth == 0:
                    head = False
    raise Unreadable(f"{path}: {keyword} has no END {keyword}")


def announced(words, path, number):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise Unreadable(f"{path}:{number}: unparsed section start '{' '.join(words)}'")
    return int(words[1])


def parse_component(words, path, number):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{path}:{number}: unparsed component '{' '.join(words[:8])}'")
    entry = {"master": words[2], "location": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            raise Unreadable(f"{path}:{number}: unparsed component '{' '.join(words[:12])}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            point = words[index:index + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                raise Unreadable(f"{path}:{number}: unparsed placement of {words[1]}")
            try:
                entry["location"] = (int(point[1]), int(point[2]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed placement of {words[1]}")
            entry["orient"] = point[4]
            index += 5
        while index < len(words) and words[index] != "+":
            index += 1
    return unescape(words[1]), entry


def parse_net(words, path, number, design):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{path}:{number}: unparsed net '{' '.join(words[:8])}'")
    net = unescape(words[1])
    if net in design.nets:
        raise Unreadable(f"{path}:{number}: net {net} is given twice")
    design.nets.add(net)
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words):
            raise Unreadable(f"{path}:{number}: unparsed connection in net {net}")
        if words[index + 3] == ")":
            end = index + 3
        elif words[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            end = index + 5
        else:
            raise Unreadable(f"{path}:{number}: unparsed connection in net {net}")
        component, pin = unescape(words[index + 1]), unescape(words[index + 2])
        if component == "*":
            raise Unreadable(f"{path}:{number}: net {net} connects every component's {pin}, which is not read")
        key = ("PIN", pin) if component == "PIN" else (component, pin)
        if key in design.net_of:
            raise Unreadable(f"{path}:{number}: {' '.join(key)} is on nets {design.net_of[key]} and {net}")
        design.net_of[key] = net
        index = end + 1


def read_def(path):
    design = Design()
    found = {}
    try:
        handle = open(path, errors="strict")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    try:
        with handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    design.name = words[1]
                elif words[0] == "SPECIALNETS":
                    for number, line in lines:
                        if line.split()[:2] == ["END", "SPECIALNETS"]:
                            break
                    else:
                        raise Unreadable(f"{path}: SPECIALNETS has no END SPECIALNETS")
                elif words[0] in ("COMPONENTS", "NETS"):
                    keyword = words[0]
                    if keyword in found:
                        raise Unreadable(f"{path}:{number}: a second {keyword} section")
                    expected = announced(words, path, number)
                    count = 0
                    for start, statement in statements(lines, path, keyword, keyword == "NETS"):
                        if keyword == "COMPONENTS":
                            name, entry = parse_component(statement, path, start)
                            if name in design.components:
                                raise Unreadable(f"{path}:{start}: component {name} is given twice")
                            design.components[name] = entry
                        else:
                            parse_net(statement, path, start, design)
                        count += 1
                    if count != expected:
                        raise Unreadable(f"{path}: {keyword} announces {expected} entries, {count} were read")
                    found[keyword] = count
                elif words[:2] == ["END", "DESIGN"]:
                    found["END"] = True
    except UnicodeDecodeError as error:
        raise Unreadable(f"{path}: not a text file ({error.reason})")

    if design.name is None or "END" not in found:
        raise Unreadable(f"{path}: no DESIGN or END DESIGN, so it is not a whole DEF")
    if not found.get("COMPONENTS"):
        raise Unreadable(f"{path}: no components")
    if "NETS" not in found:
        raise Unreadable(f"{path}: no NETS section")
    unknown = sorted({component for component, _ in design.net_of} - set(design.components) - {"PIN"})
    if unknown:
        raise Unreadable(f"{path}: nets connect {len(unknown)} components that are not placed, such as {unknown[0]}")
    return design


# comparison

def pins_of(design):
    pins = defaultdict(dict)
    for (component, pin), net in design.net_of.items():
        pins[component][pin] = net
    return pins


def change_of(net, changes):
    for change in changes:
        if net.startswith(f"b1_{change}_"):
            return change
    return None


def changes_of(nets, changes):
    return {change_of(net, changes) for net in nets} - {None}


def describe(old, new):
    text = []
    for pin in sorted(set(old) | set(new)):
        if old.get(pin) != new.get(pin):
            text.append(f"{pin} {old.get(pin, '-')} > {new.get(pin, '-')}")
    return ", ".join(text)


def place(entry):
    if entry["location"] is None:
        return "unplaced"
    return f"({entry['location'][0]} {entry['location'][1]}) {entry['orient']}"


def compare(level, before, after, changes):
    result = {"cells": [], "spares": [], "ties": [], "others": [], "nets": defaultdict(int), "strays": []}
    for net in sorted(after.nets):
        if net.startswith("b1_"):
            change = change_of(net, changes)
            if change:
                result["nets"][change] += 1
            else:
                result["strays"].append(net)

    for name in sorted(set(before.components) - set(after.components)):
        result["cells"].append(f"removed {name} ({before.components[name]['master']})")
    for name in sorted(set(after.components) - set(before.components)):
        result["cells"].append(f"added {name} ({after.components[name]['master']})")
    for name in sorted(set(before.components) & set(after.components)):
        old, new = before.components[name], after.components[name]
        if old["master"] != new["master"]:
            result["cells"].append(f"resized {name}: {old['master']} > {new['master']}")
        if (old["location"], old["orient"]) != (new["location"], new["orient"]):
            result["cells"].append(f"moved {name}: {place(old)} > {place(new)}")

    pins_before = pins_of(before)
    pins_after = pins_of(after)
    for name in sorted(set(pins_before) | set(pins_after)):
        old, new = pins_before.get(name, {}), pins_after.get(name, {})
        if old == new:
            continue
        named = changes_of(set(old.values()) | set(new.values()), changes)
        if name == "PIN":
            master = "port"
        else:
            master = (after.components.get(name) or before.components[name])["master"]
        row = {"level": level, "cell": name, "master": master, "pins": describe(old, new), "changes": sorted(named)}
        if name != "PIN" and SPARE.match(name) and TIE.match(master):
            result["ties"].append(row)
        elif name != "PIN" and SPARE.match(name):
            row["kind"] = "flop" if FLOP.match(master) else "gate"
            result["spares"].append(row)
        else:
            result["others"].append(row)
    return result


# report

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


def table(rows, columns):
    if not rows:
        print("none")
        return
    print("| " + " | ".join(title for title, _ in columns) + " |")
    print("| " + " | ".join("---" for _ in columns) + " |")
    for row in rows:
        print("| " + " | ".join(str(row[key]) for _, key in columns) + " |")


def per_level(rows, kind, levels):
    return {level: sum(1 for row in rows if row["level"] == level and row["kind"] == kind) for level in levels}


def split(counts, noun):
    total = sum(counts.values())
    return f"{total} {noun if total != 1 else noun[:-1]} (" + ", ".join(f"{level} {count}" for level, count in counts.items()) + ")"


def main():
    parser = argparse.ArgumentParser(description="Cells and spares that a metal-only stepping changes, against its limits.")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "A0_DEF", "B1_DEF"),
                        help="one level's name and its DEF before and after the metal-only change")
    parser.add_argument("--change", action="append", help="change name in the b1_<change>_ nets (read_first, port_order)")
    parser.add_argument("--max-gates", type=int, default=MAX_GATES, help="spare gates a change may use, all levels")
    parser.add_argument("--max-flops", type=int, default=MAX_FLOPS, help="spare flops a change may use, all levels")
    arguments = parser.parse_args()
    changes = arguments.change or CHANGES
    levels = [level for level, _, _ in arguments.level]

    report = Report()
    results = {}
    try:
        if len(set(levels)) != len(levels):
            raise Unreadable(f"a level is given twice: {' '.join(levels)}")
        for level, first, second in arguments.level:
            before, after = read_def(first), read_def(second)
            if before.name != after.name:
                raise Unreadable(f"{level}: the DEFs are of different designs, {before.name} and {after.name}")
            print(f"{level}: {len(before.components)} components and {len(before.nets)} nets in A0, "
                  f"{len(after.components)} and {len(after.nets)} in B1")
            results[level] = compare(level, before, after, changes)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        return 2

    # placement
    for level, result in results.items():
        for line in result["cells"]:
            print(f"  {level} {line}")
        report.item(f"cells/{level}", not result["cells"],
                    f"{len(result['cells'])} cells added, removed, moved or resized" if result["cells"]
                    else "none added, removed, moved or resized")

    # attribution
    spares = [row for result in results.values() for row in result["spares"]]
    unattributed = [row for row in spares if not row["changes"]]
    for row in unattributed:
        print(f"  {row['level']} {row['cell']}: {row['pins']}")
    report.item("spares/attributed", not unattributed,
                f"{len(unattributed)} of {len(spares)} used spares have no b1_<change>_ net on their pins"
                if unattributed else f"every one of {len(spares)} used spares has a b1_<change>_ net")
    strays = [net for result in results.values() for net in result["strays"]]
    report.item("nets/changes", not strays,
                f"{len(strays)} b1_ nets name no known change ({', '.join(changes)}), such as {strays[0]}"
                if strays else f"every b1_ net names one of {', '.join(changes)}")

    # use by change
    for change in changes:
        used = [row for row in spares if change in row["changes"]]
        print(f"\nchange {change}, spares used\n")
        table(used, [("level", "level"), ("cell", "cell"), ("master", "master"), ("kind", "kind"),
                     ("pins, A0 > B1", "pins")])
        others = [row for result in results.values() for row in result["others"] if change in row["changes"]]
        print(f"\nchange {change}, cells reconnected\n")
        table(others, [("level", "level"), ("cell", "cell"), ("master", "master"), ("pins, A0 > B1", "pins")])
        print()
        gates = per_level(used, "gate", levels)
        flops = per_level(used, "flop", levels)
        nets = ", ".join(f"{level} {results[level]['nets'][change]}" for level in levels)
        print(f"b1_{change}_ nets: {nets}")
        report.item(f"spares/{change}", sum(gates.values()) <= arguments.max_gates
                    and sum(flops.values()) <= arguments.max_flops,
                    f"{split(gates, 'gates')} of at most {arguments.max_gates}, "
                    f"{split(flops, 'flops')} of at most {arguments.max_flops}")

    # listed only
    rest = [row for result in results.values() for row in result["others"] if not row["changes"]]
    if rest:
        print("\ncells reconnected on A0 nets only\n")
        table(rest, [("level", "level"), ("cell", "cell"), ("master", "master"), ("pins, A0 > B1", "pins")])
    ties = [row for result in results.values() for row in result["ties"]]
    if ties:
        print("\nspare tie cells reconnected, not counted\n")
        table(ties, [("level", "level"), ("cell", "cell"), ("master", "master"), ("pins, A0 > B1", "pins")])
    if rest or ties:
        print()

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
