#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TARGETS = {
    "utilization": 0.48,
    "aspect": 1.3,
    "top_layer": "M6",
    "supply_pin_layer": "M6",
    "chains": 4,
    "pin_side": "south",
    "macros": {"fakeram_256x128": 13, "fakeram7_128x64": 4},
}

SETTINGS = ("utilization", "max_aspect", "macro_halo", "bottom_layer", "top_layer",
            "supply_pin_layer", "pin_layer", "scan_chains", "scan_enable_port")

# rotations that leave a macro upright, and those that flip it about the x axis
UPRIGHT = {"N", "FN"}
FLIPPED = {"FS", "S"}
TURNED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# lef

def read_lef(paths):
    sites, macros, layers = {}, {}, []
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        macro = pin = site = layer = None
        properties = False
        for number, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            try:
                if properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None and site is None and layer is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        properties = True
                    elif words[0] == "MACRO":
                        macro = words[1]
                        macros[macro] = {"class": "", "size": None, "pins": {}}
                    elif words[0] == "SITE":
                        site = words[1]
                    elif words[0] == "LAYER" and ";" not in words:
                        layer = words[1]
                    continue
                if site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words == ["END", site]:
                        site = None
                    continue
                if layer is not None:
                    if words[:2] == ["TYPE", "ROUTING"] and layer not in layers:
                        layers.append(layer)
                    elif words == ["END", layer]:
                        layer = None
                    continue
                if pin is not None:
                    if words[0] in ("DIRECTION", "USE"):
                        macros[macro]["pins"][pin][words[0].lower()] = words[1]
                    elif words == ["END", pin]:
                        pin = None
                    continue
                if words[0] == "CLASS":
                    macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words == ["END", macro]:
                    macro = None
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        if macro or pin or site or layer:
            raise Unreadable(f"{path}: ends inside {macro or pin or site or layer}")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE")
    return sites, macros, layers


# def

def statements(tokens, start, section):
    """Statements of a DEF section, each a token list without its closing ';'."""
    found, current = [], []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == section and not current:
            return found, index + 2
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise Unreadable(f"DEF section {section} has no END")


def points(words):
    """The (x, y) pairs written as '( x y )' in a statement; '*' repeats the last coordinate."""
    found = []
    for at in [index for index, word in enumerate(words) if word == "("]:
        pair = words[at + 1:at + 3]
        last = found[-1] if found else (0, 0)
        try:
            found.append(tuple(last[axis] if value == "*" else int(value) for axis, value in enumerate(pair)))
        except ValueError:
            pass
    return found


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.split()
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set(), "wire_layers": set()}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        try:
            if token == "UNITS":
                design["units"] = int(tokens[index + 3])
                index += 5
            elif token == "DIEAREA":
                end = tokens.index(";", index)
                corners = points(tokens[index + 1:end])
                if len(corners) < 2:
                    raise Unreadable("DIEAREA has fewer than two points")
                xs, ys = [x for x, _ in corners], [y for _, y in corners]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
                index = end + 1
            elif token == "ROW":
                end = tokens.index(";", index)
                words = tokens[index:end]
                row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                       "count_x": 1, "count_y": 1, "step_x": 0, "step_y": 0}
                if "DO" in words:
                    at = words.index("DO")
                    row["count_x"], row["count_y"] = int(words[at + 1]), int(words[at + 3])
                    if "STEP" in words:
                        at = words.index("STEP")
                        row["step_x"], row["step_y"] = int(words[at + 1]), int(words[at + 2])
                design["rows"].append(row)
                index = end + 1
            elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[index + 2] == ";":
                found, index = statements(tokens, index + 3, token)
                for words in found:
                    if not words or words[0] != "-":
                        raise Unreadable(f"{token}: statement does not start with '-': {' '.join(words[:6])}")
                    {"COMPONENTS": component, "PINS": pin, "NETS": net, "SPECIALNETS": special}[token](design, words)
            else:
                index += 1
        except (IndexError, ValueError) as error:
            raise Unreadable(f"{path}: cannot parse near token {index} ('{token}'): {error}")
    for key in ("units", "die"):
        if design[key] is None:
            raise Unreadable(f"{path}: no {key.upper()} statement")
    if not design["rows"] or not design["components"] or not design["pins"]:
        raise Unreadable(f"{path}: ROW, COMPONENTS or PINS missing")
    return design


def component(design, words):
    name, master = unescape(words[1]), words[2]
    entry = {"master": master, "status": "UNPLACED", "at": None, "orient": "N", "halo": None}
    for at, word in enumerate(words):
        if word == "+" and words[at + 1] in ("PLACED", "FIXED", "COVER"):
            entry["status"] = words[at + 1]
            entry["at"] = (int(words[at + 3]), int(words[at + 4]))
            entry["orient"] = words[at + 6]
        elif word == "+" and words[at + 1] == "HALO":
            offset = 3 if words[at + 2] == "SOFT" else 2
            entry["halo"] = tuple(int(value) for value in words[at + offset:at + offset + 4])
    design["components"][name] = entry


def pin(design, words):
    name = unescape(words[1])
    entry = {"net": None, "direction": "", "use": "SIGNAL", "special": False, "layers": [], "at": None}
    for at, word in enumerate(words):
        if word != "+":
            continue
        key = words[at + 1]
        if key == "NET":
            entry["net"] = unescape(words[at + 2])
        elif key in ("DIRECTION", "USE"):
            entry[key.lower()] = words[at + 2]
        elif key == "SPECIAL":
            entry["special"] = True
        elif key == "LAYER":
            entry["layers"].append(words[at + 2])
        elif key in ("PLACED", "FIXED", "COVER") and entry["at"] is None:
            entry["at"] = (int(words[at + 3]), int(words[at + 4]))
    design["pins"][name] = entry


def net(design, words):
    name = unescape(words[1])
    connections = []
    at = 2
    while at < len(words) and words[at] == "(":
        connections.append((unescape(words[at + 1]), words[at + 2]))
        at = words.index(")", at) + 1
    design["nets"][name] = connections
    design["wire_layers"].update(routed_layers(words[at:]))


def special(design, words):
    design["special_layers"].update(routed_layers(words))


def routed_layers(words):
    found = set()
    for at, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            found.add(words[at + 1])
        elif word == "SHIELD" and at + 2 < len(words):
            found.add(words[at + 2])
    return found


# settings

def read_settings(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read settings {path}: {error}")
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([^\s{}\[\]$]+)\s*$", line)
        if match:
            found[match[1]] = match[2]
    missing = [key for key in SETTINGS if key not in found]
    if missing:
        raise Unreadable(f"{path}: no plain 'set' line for {', '.join(missing)}")
    try:
        for key in ("utilization", "max_aspect", "macro_halo"):
            found[key] = float(found[key])
        found["scan_chains"] = int(found["scan_chains"])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    return found


# geometry

def box_of(entry, size, dbu):
    width, height = (round(value * dbu) for value in size)
    if entry["orient"] in TURNED:
        width, height = height, width
    x, y = entry["at"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 0 and height > 0


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def clip(box, bound):
    return (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))


def layer_rank(layers, name):
    if name not in layers:
        raise Unreadable(f"layer {name} is not a routing layer of the LEF")
    return layers.index(name)


# the check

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

    @staticmethod
    def some(names, count=5):
        names = sorted(names)
        return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def check(design, lef, settings, targets, report):
    sites, masters, layers = lef
    dbu = design["units"]
    die = design["die"]

    missing = sorted({entry["master"] for entry in design["components"].values()} - set(masters))
    if missing:
        raise Unreadable(f"DEF masters without a LEF macro: {Report.some(missing)}")

    # core from the rows
    row_boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise Unreadable(f"row site {row['site']} is not in the LEF")
        site_width, site_height = (round(value * dbu) for value in sites[row["site"]])
        width = site_width + row["step_x"] * (row["count_x"] - 1) if row["count_x"] > 1 else site_width
        height = site_height + row["step_y"] * (row["count_y"] - 1) if row["count_y"] > 1 else site_height
        row_boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))

    # instances
    unplaced = [name for name, entry in design["components"].items() if entry["at"] is None]
    report.item("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced"
                + (f" ({Report.some(unplaced)})" if unplaced else ""))
    macros, cells = {}, {}
    for name, entry in design["components"].items():
        if entry["at"] is None:
            continue
        master = masters[entry["master"]]
        target = macros if master["class"].startswith("BLOCK") else cells
        target[name] = (entry, master, box_of(entry, master["size"], dbu))

    # utilization: cells, taps, spares, tree and repair over the core that the macros leave; fill and decap left out
    counted = [box for entry, master, box in cells.values() if not master["class"].startswith("CORE SPACER")]
    cell_area = sum(area(box) for box in counted) / dbu ** 2
    macro_area = sum(area(clip(box, core)) for _, _, box in macros.values()) / dbu ** 2
    free_area = area(core) / dbu ** 2 - macro_area
    if free_area <= 0:
        raise Unreadable("the macros cover the whole core")
    utilization = cell_area / free_area
    least = max(targets["utilization"], settings["utilization"])
    report.item("utilization", utilization >= least,
                f"{100 * utilization:.1f}% ({cell_area:.1f} um2 of cells in {free_area:.1f} um2 free of macros), at least {100 * least:.0f}%")
    report.item("settings/utilization", settings["utilization"] >= targets["utilization"],
                f"the flow sizes the core for {100 * settings['utilization']:.0f}%, at least {100 * targets['utilization']:.0f}%")

    # outline
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    aspect = max(width, height) / min(width, height)
    most = min(targets["aspect"], settings["max_aspect"])
    report.item("aspect", aspect <= most, f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, at most {most}")
    report.item("settings/aspect", settings["max_aspect"] <= targets["aspect"],
                f"the flow allows {settings['max_aspect']}, at most {targets['aspect']}")

    # macros: count, inside the core, apart, upright in the north row and flipped in the south row
    counts = {}
    for entry, _, _ in macros.values():
        counts[entry["master"]] = counts.get(entry["master"], 0) + 1
    for master, count in targets["macros"].items():
        report.item(f"macros/{master}", counts.get(master, 0) == count, f"{counts.get(master, 0)} placed, {count} expected")
    outside = [name for name, (_, _, box) in macros.items() if clip(box, core) != box]
    report.item("macros/inside", not outside, f"{len(outside)} macros reach outside the core" + (f" ({Report.some(outside)})" if outside else ""))
    names = sorted(macros)
    touching = [f"{first}/{second}" for at, first in enumerate(names) for second in names[at + 1:]
                if overlap(macros[first][2], macros[second][2])]
    report.item("macros/apart", not touching, f"{len(touching)} overlapping pairs" + (f" ({Report.some(touching)})" if touching else ""))
    middle = (core[1] + core[3]) / 2
    wrong = []
    for name, (entry, _, box) in macros.items():
        north = (box[1] + box[3]) / 2 > middle
        if entry["orient"] not in (UPRIGHT if north else FLIPPED):
            wrong.append(f"{name} {entry['orient']} in the {'north' if north else 'south'} row")
    report.item("macros/orientation", not wrong and bool(macros),
                f"{len(wrong)} of {len(macros)} macros wrongly turned (north row N or FN, south row FS or S)"
                + (f": {Report.some(wrong, 3)}" if wrong else ""))

    # keep-outs around the macros, for rows and cells alike
    halo = round(settings["macro_halo"] * dbu)
    report.item("settings/halo", halo > 0, f"macro halo {settings['macro_halo']} um")
    zones = {}
    for name, (entry, _, box) in macros.items():
        left, bottom, right, top = entry["halo"] or (halo, halo, halo, halo)
        left, bottom, right, top = (max(value, halo) for value in (left, bottom, right, top))
        zones[name] = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
    rows_in = {f"row at y {box[1] / dbu:.3f}" for box in row_boxes for zone in zones.values() if overlap(box, zone)}
    report.item("halo/rows", not rows_in, f"{len(rows_in)} rows reach into a macro keep-out" + (f" ({Report.some(rows_in, 3)})" if rows_in else ""))
    cells_in = [name for name, (_, _, box) in cells.items() if any(overlap(box, zone) for zone in zones.values())]
    report.item("halo/cells", not cells_in, f"{len(cells_in)} cells inside a macro keep-out" + (f" ({Report.some(cells_in)})" if cells_in else ""))

    # pins
    tolerance = round(0.5 * dbu)
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    unplaced_pins = [name for name, pin in signal_pins.items() if pin["at"] is None]
    report.item("pins/placed", not unplaced_pins, f"{len(unplaced_pins)} of {len(signal_pins)} signal pins unplaced"
                + (f" ({Report.some(unplaced_pins)})" if unplaced_pins else ""))
    edges = {"south": lambda x, y: abs(y - die[1]), "north": lambda x, y: abs(y - die[3]),
             "west": lambda x, y: abs(x - die[0]), "east": lambda x, y: abs(x - die[2])}
    astray = [name for name, pin in signal_pins.items()
              if pin["at"] is not None and edges[targets["pin_side"]](*pin["at"]) > tolerance]
    report.item("pins/side", not astray and bool(signal_pins),
                f"{len(astray)} of {len(signal_pins)} signal pins off the {targets['pin_side']} edge" + (f" ({Report.some(astray)})" if astray else ""))

    # layers
    top = layer_rank(layers, targets["top_layer"])
    report.item("settings/top_layer", layer_rank(layers, settings["top_layer"]) <= top
                and layer_rank(layers, settings["bottom_layer"]) <= layer_rank(layers, settings["top_layer"]),
                f"the flow routes {settings['bottom_layer']} to {settings['top_layer']}, at most {targets['top_layer']}")
    report.item("settings/supply_pin_layer", settings["supply_pin_layer"] == targets["supply_pin_layer"],
                f"supply pins on {settings['supply_pin_layer']}, expected {targets['supply_pin_layer']}")
    report.item("settings/pin_layer", layer_rank(layers, settings["pin_layer"]) <= top, f"signal pins on {settings['pin_layer']}")
    used = set(design["wire_layers"]) | design["special_layers"] | {layer for pin in design["pins"].values() for layer in pin["layers"]}
    unknown = sorted(layer for layer in used if layer not in layers)
    if unknown:
        raise Unreadable(f"DEF wires or pins on layers that the LEF does not route: {', '.join(unknown)}")
    above = sorted(layer for layer in used if layers.index(layer) > top)
    report.item("layers", not above, f"wires and pins on {', '.join(sorted(used, key=layers.index)) or 'no layer'}, at most {targets['top_layer']}")

    # scan chains
    check_chains(design, masters, settings, targets, report)


def pins_of(masters, master, direction):
    return [name for name, pin in masters[master]["pins"].items() if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def check_chains(design, masters, settings, targets, report):
    components = design["components"]
    sinks = {}
    drivers = {}
    for name, connections in design["nets"].items():
        for instance, pin_name in connections:
            if instance == "PIN":
                direction = design["pins"].get(pin_name, {}).get("direction", "")
                (drivers if direction == "INPUT" else sinks).setdefault(name, []).append(("PIN", pin_name))
                continue
            if instance not in components:
                raise Unreadable(f"net {name} names an unknown instance {instance}")
            pin = masters[components[instance]["master"]]["pins"].get(pin_name)
            if pin is None:
                raise Unreadable(f"net {name}: {components[instance]['master']} has no pin {pin_name}")
            (drivers if pin["direction"] == "OUTPUT" else sinks).setdefault(name, []).append((instance, pin_name))
    net_of = {}
    for name, connections in design["nets"].items():
        for instance, pin_name in connections:
            net_of[(instance, pin_name)] = name

    def is_scan(instance):
        pins = masters[components[instance]["master"]]["pins"]
        return "SI" in pins and "SE" in pins

    def is_repeater(instance):
        master = components[instance]["master"]
        return (len(pins_of(masters, master, "INPUT")) == 1 and len(pins_of(masters, master, "OUTPUT")) == 1
                and not is_scan(instance) and re.match(r"(BUF|INV|HB)", master))

    scan_flops = {name for name in components if is_scan(name)}
    plain_flops = {name for name, entry in components.items() if not is_scan(name)
                   and {"CLK", "D"} <= set(masters[entry["master"]]["pins"]) and pins_of(masters, entry["master"], "OUTPUT")
                   and not masters[entry["master"]]["class"].startswith("BLOCK")}

    def next_scan_inputs(net_name):
        """Scan flops whose SI the net reaches, directly or through buffers and inverters that repair added."""
        found, queue, seen = [], [net_name], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin_name in sinks.get(current, []):
                if instance == "PIN":
                    continue
                if pin_name == "SI" and is_scan(instance):
                    found.append(instance)
                elif is_repeater(instance):
                    output = net_of.get((instance, pins_of(masters, components[instance]["master"], "OUTPUT")[0]))
                    if output is not None:
                        queue.append(output)
        return found

    def reaches_end(net_name, end):
        queue, seen = [net_name], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin_name in sinks.get(current, []):
                if (instance, pin_name) == ("PIN", end):
                    return True
                if instance != "PIN" and is_repeater(instance):
                    output = net_of.get((instance, pins_of(masters, components[instance]["master"], "OUTPUT")[0]))
                    if output is not None:
                        queue.append(output)
        return False

    chains, problems, on_chain = [], [], set()
    inputs = sorted((name for name, pin in design["pins"].items() if re.fullmatch(r"scan_in(\[\d+\])?", name)), key=lambda text: [int(part) for part in re.findall(r"\d+", text)])
    for port in inputs:
        end = port.replace("scan_in", "scan_out")
        net_name = design["pins"][port]["net"]
        members = []
        seen = set()
        while True:
            if net_name is None or net_name in seen:
                problems.append(f"{port}: chain breaks after {len(members)} flops")
                break
            seen.add(net_name)
            if reaches_end(net_name, end):
                chains.append((port, members))
                break
            following = next_scan_inputs(net_name)
            if len(following) != 1:
                problems.append(f"{port}: net {net_name} leads to {len(following)} scan inputs after {len(members)} flops")
                break
            instance = following[0]
            members.append(instance)
            net_name = net_of.get((instance, pins_of(masters, components[instance]["master"], "OUTPUT")[0]))
        on_chain.update(members)

    report.item("settings/chains", settings["scan_chains"] == targets["chains"],
                f"the flow stitches {settings['scan_chains']} chains, {targets['chains']} expected")
    lengths = ", ".join(f"{port} {len(members)}" for port, members in chains)
    report.item("chains", len(chains) == targets["chains"] and not problems and all(members for _, members in chains),
                f"{len(chains)} chains from scan_in to scan_out ({lengths or 'none'}), {targets['chains']} expected"
                + (f"; {'; '.join(problems[:4])}" if problems else ""))
    off = sorted(scan_flops - on_chain)
    report.item("chains/flops", not off and bool(scan_flops), f"{len(scan_flops) - len(off)} of {len(scan_flops)} scan flops on a chain"
                + (f" ({Report.some(off)})" if off else ""))
    report.item("chains/plain_flops", not plain_flops, f"{len(plain_flops)} flops have no scan input"
                + (f" ({Report.some(plain_flops)})" if plain_flops else ""))

    # every scan enable pin reaches the scan enable port through buffers or pairs of inverters
    enable_port = settings["scan_enable_port"]
    stray = []
    for instance in scan_flops:
        net_name = net_of.get((instance, "SE"))
        inverted = False
        for _ in range(64):
            source = drivers.get(net_name, []) if net_name is not None else []
            if ("PIN", enable_port) in source:
                break
            if len(source) != 1 or source[0][0] == "PIN" or not is_repeater(source[0][0]):
                net_name = None
                break
            repeater = source[0][0]
            inverted ^= components[repeater]["master"].startswith("INV")
            net_name = net_of.get((repeater, pins_of(masters, components[repeater]["master"], "INPUT")[0]))
        if net_name is None or inverted or ("PIN", enable_port) not in drivers.get(net_name, []):
            stray.append(instance)
    report.item("chains/enable", not stray, f"{len(stray)} scan flops whose SE does not come from {enable_port}" + (f" ({Report.some(stray)})" if stray else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed tile to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER=COUNT",
                        help="expected macro count, in place of the tile's 13 banks and 4 small SRAMs")
    parser.add_argument("--chains", type=int, help="expected chain count, in place of 4")
    arguments = parser.parse_args()

    targets = dict(TARGETS)
    if arguments.macro:
        targets["macros"] = {}
        for text in arguments.macro:
            master, _, count = text.partition("=")
            targets["macros"][master] = int(count)
    if arguments.chains is not None:
        targets["chains"] = arguments.chains

    report = Report()
    try:
        lef = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        settings = read_settings(arguments.settings)
        check(design, lef, settings, targets, report)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        return 2
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
