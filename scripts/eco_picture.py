#!/usr/bin/env python3
"""Picture of a metal change: the die, its macros, the spare groups, the
spares that the change took and the wiring of the nets that it touched.

Reads the changed DEF, the list of touched nets and the spare report's
list of spares taken, and writes a PNG: macros pale blue, spare groups grey
(orange where a spare is taken), taken spares red, and the touched nets'
wiring coloured by layer (M2 blue, M3 green, M4 red, M5 purple, M6 brown,
M7 pink).
"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

LAYER_COLOURS = {"M1": (120, 120, 120), "M2": (31, 119, 180), "M3": (44, 160, 44), "M4": (214, 39, 40),
                 "M5": (148, 103, 189), "M6": (140, 86, 75), "M7": (227, 119, 194)}
MACRO_SIZES = {}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


def read_def(path, nets_wanted):
    units = None
    die = None
    components = {}
    wires = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = numbers[:4]
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED"):
                        components[statement[1].replace("\\", "")] = (
                            statement[2], float(statement[index + 2]), float(statement[index + 3]))
            elif section == "NETS" and statement[0] == "-":
                name = statement[1].replace("\\", "")
                if name in nets_wanted:
                    wires[name] = segments(statement)
            statement = []
    if units is None or die is None:
        raise SystemExit(f"eco picture: {path} has no units or die area")
    return units, die, components, wires


def segments(words):
    found = []
    layer = None
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED"):
            layer = words[index + 1]
            point = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "(" and layer is not None:
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = point[0] if x == "*" else float(x)
            y = point[1] if y == "*" else float(y)
            if point is not None and (x, y) != point:
                found.append((layer, point, (x, y)))
            point = (x, y)
            index = close + 1
            continue
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--taken", required=True, help="the spare report's CSV of spares taken")
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the macros' sizes")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the part of the die to draw, in um")
    args = parser.parse_args()

    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                MACRO_SIZES[macro] = (float(words[1]), float(words[3]))
    nets = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    with open(args.taken) as table:
        taken = {row["cell"] for row in csv.DictReader(table)}
    if not nets or not taken:
        raise SystemExit("eco picture: no touched net or no spare taken")
    units, die, components, wires = read_def(args.def_file, nets)
    missing = sorted(name for name in taken if name not in components)
    if missing:
        raise SystemExit(f"eco picture: spares not in the DEF: {missing}")

    if args.window:
        die = [value * units for value in args.window]
    scale = args.scale / units
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.full((height, width, 3), 244, dtype=numpy.uint8)

    def px(x, y):
        return int((x - die[0]) * scale), int(height - 1 - (y - die[1]) * scale)

    def box(x0, y0, x1, y1, colour, fill=False, grow=0):
        left, top = px(x0, y1)
        right, bottom = px(x1, y0)
        left, top, right, bottom = left - grow, top - grow, right + grow, bottom + grow
        left, right = max(left, 0), min(right, width - 1)
        top, bottom = max(top, 0), min(bottom, height - 1)
        if left > right or top > bottom:
            return
        if fill:
            image[top:bottom + 1, left:right + 1] = colour
        else:
            image[top:top + 2, left:right + 1] = colour
            image[bottom - 1:bottom + 1, left:right + 1] = colour
            image[top:bottom + 1, left:left + 2] = colour
            image[top:bottom + 1, right - 1:right + 1] = colour

    for name, (master, x, y) in components.items():
        if master.startswith("fakeram"):
            size = MACRO_SIZES.get(master)
            if size:
                box(x, y, x + size[0] * units, y + size[1] * units, (200, 200, 215), fill=True)
    groups = {}
    for name, (master, x, y) in components.items():
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((x, y))
    for group, points in sorted(groups.items()):
        used = any(name.startswith(f"spare_g{group:02d}_") for name in taken)
        colour = (255, 150, 0) if used else (150, 150, 150)
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        box(min(xs), min(ys), max(xs) + 0.4 * units, max(ys) + 0.27 * units, colour, grow=4)
    for net, found in sorted(wires.items()):
        for layer, start, end in found:
            colour = LAYER_COLOURS.get(layer, (0, 0, 0))
            x0, y0 = px(*start)
            x1, y1 = px(*end)
            steps = max(abs(x1 - x0), abs(y1 - y0), 1)
            for step in range(steps + 1):
                x = x0 + (x1 - x0) * step // steps
                y = y0 + (y1 - y0) * step // steps
                if 0 <= x < width - 1 and 0 <= y < height - 1:
                    image[y:y + 2, x:x + 2] = colour
    for name in sorted(taken):
        master, x, y = components[name]
        box(x, y, x + 0.3 * units, y + 0.27 * units, (220, 0, 0), fill=True, grow=1)
    write_png(args.output, image)
    print(f"eco picture: {len(taken)} spares, {len(wires)} nets with wiring, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
