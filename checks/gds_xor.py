#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

try:
    import klayout.db as db
except ImportError:
    db = None

# layers of the metal stack above V0, by the layer map's names
ABOVE_V0 = re.compile(r"^[MV]([1-9]\d*)$")
SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")


class Unreadable(Exception):
    pass


class Layer:
    def __init__(self, number, datatype, name):
        self.number = number
        self.datatype = datatype
        self.text = f"{name} {number}/{datatype}" if name else f"{number}/{datatype}"
        words = name.split()
        self.stack = words[0] if words else ""
        self.drawing = words[1:] == ["drawing"]


def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the layer map {path}: {error}")

    # a technology file names its layer properties file, which holds the map
    if root.tag == "technology":
        properties = root.findtext("layer-properties_file")
        if not properties:
            raise Unreadable(f"{path} names no layer properties file")
        return read_layer_map(os.path.join(os.path.dirname(path), properties.strip()))
    if root.tag != "layer-properties":
        raise Unreadable(f"{path} is neither a technology nor a layer properties file")

    layers = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        if entry.find("group-members") is not None and "*" in source:
            continue
        match = SOURCE.match(source)
        if not match:
            raise Unreadable(f"{path}: unparsed layer source '{source}'")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        key = (int(match.group(1)), int(match.group(2)))
        layers.setdefault(key, Layer(key[0], key[1], name))
    if not layers:
        raise Unreadable(f"{path}: no layers")
    return layers


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path} has {len(tops)} top cells, so --top must name one")
        top = tops[0]
    if top.bbox().empty():
        raise Unreadable(f"{path}: cell {top.name} is empty")
    return layout, top


# each cell's shapes count as often as the cell is placed under the top, arrays included
def flat_counts(layout, top):
    calls = defaultdict(int)
    calls[top.cell_index()] = 1
    counts = Counter()
    for index in layout.each_cell_top_down():
        if not calls[index]:
            continue
        cell = layout.cell(index)
        for instance in cell.each_inst():
            calls[instance.cell_index] += calls[index] * instance.size()
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer).size()
            if shapes:
                info = layout.get_info(layer)
                counts[(info.layer, info.datatype)] += calls[index] * shapes
    return counts


# texts are no region's shapes, so they are compared by string and position
def flat_texts(layout, top, key):
    index = layout.find_layer(*key)
    texts = Counter()
    if index is None or not carries_texts(layout, key):
        return texts
    shapes = layout.begin_shapes(top, index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def carries_texts(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return False
    return any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None for cell in layout.each_cell())


def tiled_xor(first, second, keys, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = first[0].dbu
    results = {}
    for number, key in enumerate(keys):
        for name, (layout, top) in (("a", first), ("b", second)):
            index = layout.find_layer(*key)
            if index is None:
                index = layout.layer(db.LayerInfo(*key))
            processor.input(f"{name}{number}", layout.begin_shapes(top, index))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("xor")
    return results


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files on every layer through V0.")
    parser.add_argument("--a0", required=True, help="GDS of stepping A0")
    parser.add_argument("--b1", required=True, help="GDS of stepping B1")
    parser.add_argument("--layer-map", required=True, help="the kit's layer properties (.lyp) or technology (.lyt) file")
    parser.add_argument("--top", help="top cell, if a file has several")
    parser.add_argument("--unused", action="append", default=[],
                        help="drawing layer of the map that the cells do not draw, by name (Dummy)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        if db is None:
            raise Unreadable("the klayout Python module is not installed")
        layers = read_layer_map(arguments.layer_map)
        first = read_gds(arguments.a0, arguments.top)
        second = read_gds(arguments.b1, arguments.top)
        if abs(first[0].dbu - second[0].dbu) > 1e-12:
            raise Unreadable(f"database units differ: {first[0].dbu} um in A0, {second[0].dbu} um in B1")
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 2
    print(f"read: A0 {first[1].name} and B1 {second[1].name} in {time.monotonic() - start:.1f} s")

    # layers to compare
    in_files = set()
    for layout, _ in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            in_files.add((info.layer, info.datatype))
    left_out = [layer for layer in layers.values() if ABOVE_V0.match(layer.stack)]
    compared = sorted(key for key in set(layers) | in_files if key not in {(layer.number, layer.datatype) for layer in left_out})
    for key in in_files - set(layers):
        layers[key] = Layer(*key, "")
        layers[key].text += " (not in the layer map)"
    names = []
    for layer in left_out:
        if layer.stack not in names:
            names.append(layer.stack)
    print(f"left out above V0: {' '.join(names)} ({len(left_out)} layers of the map)")

    failed = 0
    passed = 0
    counts = [flat_counts(*first), flat_counts(*second)]
    present = [key for key in compared if counts[0][key] or counts[1][key]]
    absent = [layers[key] for key in compared if key not in present]
    unused = set(arguments.unused)
    missing = [layer for layer in absent if layer.drawing and layer.stack not in unused]
    other = [layer for layer in absent if layer not in missing]
    if other:
        print(f"empty in both, not compared: {', '.join(layer.text for layer in other)}")
    if missing:
        print(f"FAIL layers: drawing layers through V0 empty in both files: {', '.join(layer.text for layer in missing)}")
        failed += 1
    else:
        print(f"PASS layers: every drawing layer through V0 has shapes, {len(present)} layers compared")
        passed += 1

    xor_start = time.monotonic()
    threads = max(1, arguments.threads)
    results = tiled_xor(first, second, present, threads, arguments.tile)
    for key in present:
        texts = [flat_texts(*first, key), flat_texts(*second, key)]
        differences = results[key].merged().count() + sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        verdict = "PASS" if not differences else "FAIL"
        print(f"{verdict} xor/{layers[key].text}: A0 {counts[0][key]}, B1 {counts[1][key]}, XOR {differences}")
        if differences:
            failed += 1
        else:
            passed += 1
    print(f"xor: {len(present)} layers on {threads} threads with {arguments.tile:g} um tiles "
          f"in {time.monotonic() - xor_start:.1f} s, {time.monotonic() - start:.1f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
