import re
from pathlib import Path


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path, kind):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {kind} {path}: {error}")


# def

class Design:
    def __init__(self):
        self.name = ""
        self.units = 0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.supply_nets = set()
        self.wire_layers = {}
        self.rows = []


def statements(tokens, path, section):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise Unreadable(f"{path}: {section} ends inside a statement")


def parse_point(words, index, path):
    try:
        if words[index] != "(" or words[index + 3] != ")":
            raise ValueError
        return int(words[index + 1]), int(words[index + 2])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}: expected a point at '{' '.join(words[index:index + 4])}'")


def read_components(design, body, path):
    for words in statements(body, path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component '{' '.join(words[:6])}'")
        entry = {"master": words[2], "status": None, "location": None, "orient": None}
        if "+" in words:
            index = words.index("+")
            while index < len(words):
                if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                    entry["status"] = words[index + 1]
                    entry["location"] = parse_point(words, index + 2, path)
                    entry["orient"] = words[index + 6]
                    index += 7
                else:
                    index += 1
        design.components[unescape(words[1])] = entry


def read_pins(design, body, path):
    for words in statements(body, path, "PINS"):
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: unparsed pin '{' '.join(words[:6])}'")
        pin = {"net": None, "direction": None, "use": None, "shapes": [], "location": None, "orient": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                low = parse_point(words, index + 2, path)
                high = parse_point(words, index + 6, path)
                pin["shapes"].append((words[index + 1], low, high))
                index += 10
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = parse_point(words, index + 1, path)
                pin["orient"] = words[index + 5]
                index += 6
                continue
            index += 1
        design.pins[unescape(words[1])] = pin


def read_nets(design, body, path):
    for words in statements(body, path, "NETS"):
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: unparsed net '{' '.join(words[:6])}'")
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise Unreadable(f"{path}: unparsed connection in net {words[1]}")
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        for position in range(index, len(words) - 1):
            if words[position] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and words[position - 1] in ("+", "NEW") \
                    or words[position] == "NEW":
                layer = words[position + 1]
                if layer not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    design.wire_layers[layer] = design.wire_layers.get(layer, 0) + 1
        if "USE" in words[index:]:
            use = words[words.index("USE", index) + 1]
            if use in ("POWER", "GROUND"):
                design.supply_nets.add(unescape(words[1]))
        design.nets[unescape(words[1])] = connections


SECTIONS = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}


def read_def(path):
    text = read_text(path, "DEF")
    design = Design()
    lines = text.splitlines()
    index = 0
    seen = set()
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "DESIGN":
            design.name = words[1]
        elif keyword == "UNITS":
            design.units = int(words[3])
        elif keyword == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[index - 1])
            if len(points) != 2:
                raise Unreadable(f"{path}: only a rectangular die area is read")
            (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
            design.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        elif keyword == "ROW":
            match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             lines[index - 1].strip())
            if not match:
                raise Unreadable(f"{path}:{index}: unparsed row")
            site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            design.rows.append({"site": site, "x": int(x), "y": int(y), "count": int(count_x) * int(count_y),
                                "step": int(step_x), "horizontal": int(count_y) == 1})
        elif keyword in SECTIONS:
            expected = int(words[1])
            end = index
            while end < len(lines) and lines[end].split()[:2] != ["END", keyword]:
                end += 1
            if end == len(lines):
                raise Unreadable(f"{path}: {keyword} has no END")
            body = " ".join(lines[index:end]).replace(";", " ; ").split()
            before = len(getattr(design, keyword.lower()))
            SECTIONS[keyword](design, body, path)
            found = len(getattr(design, keyword.lower())) - before
            if found != expected:
                raise Unreadable(f"{path}: {keyword} announces {expected} entries, {found} read")
            seen.add(keyword)
            index = end + 1
        elif keyword == "END" and words[1:] == ["DESIGN"]:
            seen.add("END")
    if design.units <= 0 or design.die is None or "END" not in seen or not {"COMPONENTS", "NETS"} <= seen:
        raise Unreadable(f"{path}: no units, die area, components, nets or END DESIGN")
    return design


# lef

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        depth = []
        properties = False
        for number, raw in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if properties or words[0] == "PROPERTYDEFINITIONS":
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": None, "size": None, "pins": {}}
                    depth = []
                continue
            entry = macros[macro]
            if words[0] == "END" and len(words) > 1 and words[1] == macro and not depth:
                macro = None
            elif words[0] == "CLASS" and not depth:
                entry["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and not depth:
                try:
                    entry["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed SIZE")
            elif words[0] == "PIN":
                depth.append(("PIN", words[1]))
                entry["pins"][words[1]] = None
            elif words[0] == "DIRECTION" and depth and depth[-1][0] == "PIN":
                entry["pins"][depth[-1][1]] = words[1]
            elif words[0] in ("PORT", "OBS"):
                depth.append((words[0], None))
            elif words[0] == "END" and depth:
                depth.pop()
        if macro is not None:
            raise Unreadable(f"{path}: MACRO {macro} has no END")
    return macros
