#!/usr/bin/env python3
"""Draws the global route's overflowed gcells over the macro outlines as a PNG."""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (16, 16, 24)
MACRO = (48, 56, 88)
OUTLINE = (150, 150, 170)


def read_die_and_macros(def_path, sizes):
    die = None
    macros = []
    units = 1000.0
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                fields = line.split()
                master = fields[2]
                if master not in sizes:
                    continue
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not placed:
                    continue
                x = float(placed.group(1)) / units
                y = float(placed.group(2)) / units
                width, height = sizes[master]
                if placed.group(3) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"congestion map: no DIEAREA in {def_path}")
    return die, macros


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif name and fields[:1] == ["CLASS"] and fields[1] != "BLOCK":
                    sizes.pop(name, None)
                    name = None
    return sizes


def read_overflow(report_path):
    cells = {}
    usage = None
    with open(report_path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("comment:"):
                found = re.search(r"capacity:(\d+) usage:(\d+)", line)
                if not found:
                    sys.exit(f"congestion map: unparsed line in {report_path}: {line}")
                capacity, used = int(found.group(1)), int(found.group(2))
                usage = used / max(capacity, 1)
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                if usage is None or len(numbers) < 4:
                    sys.exit(f"congestion map: unparsed line in {report_path}: {line}")
                key = tuple(numbers[:4])
                cells[key] = max(cells.get(key, 0.0), usage)
                usage = None
    return cells


def heat(usage):
    # yellow at full use, red at one and a half times
    share = min(max((usage - 1.0) / 0.5, 0.0), 1.0)
    return (255, int(230 * (1.0 - share)), 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    arguments = parser.parse_args()

    sizes = read_macro_sizes(arguments.lef)
    die, macros = read_die_and_macros(arguments.def_path, sizes)
    cells = read_overflow(arguments.report)

    scale = arguments.width / (die[2] - die[0])
    width = arguments.width + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        left = max(int((box[0] - die[0]) * scale), 0)
        right = min(int((box[2] - die[0]) * scale), width - 1)
        bottom = max(int((box[1] - die[1]) * scale), 0)
        top = min(int((box[3] - die[1]) * scale), height - 1)
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width
            for x in range(left, right + 1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for box in macros:
        fill(box, MACRO)
    for box, usage in cells.items():
        fill(box, heat(usage))
    for box in macros:
        for edge in ((box[0], box[1], box[2], box[1]), (box[0], box[3], box[2], box[3]),
                     (box[0], box[1], box[0], box[3]), (box[2], box[1], box[2], box[3])):
            fill(edge, OUTLINE)

    write_png(arguments.out, width, height, pixels)
    print(f"congestion map: {len(cells)} gcells over capacity, {len(macros)} macros, {arguments.out}")


if __name__ == "__main__":
    main()
