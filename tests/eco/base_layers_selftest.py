#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_base_layers.py"
TOP = "triangle_setup"
SITE = 0.054
ACTIVE = (11, 0)
FIN = (2, 0)
M3 = (30, 0)
UNMAPPED = (250, 0)
LAYER_LINE = re.compile(r"^(may change|base) \(|^    \d+/\d+ ")
METAL_AND_VIA = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def used_layers(layout, cell):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.bbox(index).empty()}


def die_centre(layout, top):
    box = top.bbox()
    return box.center().x, box.center().y


def rectangle(layout, cell, key, width, height):
    x, y = die_centre(layout, cell)
    half_width = round(width / layout.dbu / 2)
    half_height = round(height / layout.dbu / 2)
    cell.shapes(layout.layer(*key)).insert(db.Box(x - half_width, y - half_height, x + half_width, y + half_height))
    return f"{width} x {height} um on {key[0]}/{key[1]} at the die centre"


def first_standard_cell(layout, top):
    active = layout.find_layer(*ACTIVE)
    for instance in top.each_inst():
        if active is not None and not instance.cell.bbox(active).empty():
            return instance
    raise LookupError("no placed instance with active area")


# mutations of the base layout

def move_instance(layout, top):
    instance = first_standard_cell(layout, top)
    step = round(SITE / layout.dbu)
    before = instance.trans
    instance.transform(db.Trans(step, 0))
    return f"{instance.cell.name} moved from {before} by {step} database units in x"


def add_active(layout, top):
    return rectangle(layout, top, ACTIVE, 1.0, 0.5)


def add_metal(layout, top):
    return rectangle(layout, top, M3, 1.0, 0.5)


def add_via(layout, top):
    for cell in layout.each_cell():
        layers = used_layers(layout, cell)
        if cell.cell_index() != top.cell_index() and layers and all(layer in METAL_AND_VIA for layer, _ in layers):
            x, y = die_centre(layout, top)
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y)))
            return f"{cell.name} placed at the die centre"
    raise LookupError("no via cell in the layout")


def add_unmapped(layout, top):
    return rectangle(layout, top, UNMAPPED, 1.0, 0.5)


def change_cell(layout, top):
    cell = first_standard_cell(layout, top).cell
    box = cell.bbox()
    cell.shapes(layout.layer(*FIN)).insert(db.Box(box.left, box.bottom, box.left + 100, box.bottom + 100))
    return f"fin rectangle added to the definition of {cell.name}"


def rename_top(layout, top):
    top.name = TOP + "_renamed"
    return f"top cell renamed to {top.name}"


CASES = [
    ("same", "PASS", None),
    ("moved-instance", "FAIL", move_instance),
    ("active-rectangle", "FAIL", add_active),
    ("metal-rectangle", "PASS", add_metal),
    ("added-via", "PASS", add_via),
    ("unmapped-layer", "FAIL", add_unmapped),
    ("changed-cell", "FAIL", change_cell),
    ("no-top-cell", "FAIL", rename_top),
    ("missing-file", "FAIL", "missing"),
    ("unreadable-file", "FAIL", "unreadable"),
]


def build(base, work, name, mutation):
    eco = work / f"{name}.gds"
    if eco.exists():
        eco.unlink()
    if mutation is None:
        return base, "base against itself"
    if mutation == "missing":
        return eco, "ECO file does not exist"
    if mutation == "unreadable":
        eco.write_bytes(os.urandom(4096))
        return eco, "ECO file holds random bytes"
    layout = db.Layout()
    layout.read(str(base))
    note = mutation(layout, layout.cell(TOP))
    layout.write(str(eco))
    return eco, note


def main():
    parser = argparse.ArgumentParser(description="Self-test of the base-layer check on inputs built from a base GDS.")
    parser.add_argument("base", type=Path)
    parser.add_argument("--work", type=Path, default=Path("build/base-layers/selftest"))
    parser.add_argument("--extra-layer", action="append", default=[])
    arguments = parser.parse_args()
    if not arguments.base.is_file():
        print(f"base layers self-test: FAIL no base GDS {arguments.base}")
        return 1
    arguments.work.mkdir(parents=True, exist_ok=True)
    options = [item for layer in arguments.extra_layer for item in ("--extra-layer", layer)]

    wrong = []
    for name, expected, mutation in CASES:
        eco, note = build(arguments.base, arguments.work, name, mutation)
        result = subprocess.run([sys.executable, str(CHECK), str(arguments.base), str(eco), *options],
                                capture_output=True, text=True)
        (arguments.work / f"{name}.log").write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        last = lines[-1] if lines else ""
        got = "PASS" if result.returncode == 0 and last == "base layers: PASS" else "FAIL"
        if got == "FAIL" and not last.startswith("base layers: FAIL"):
            got = "CRASH"
        verdict = "ok" if got == expected else "WRONG"
        print(f"{name}: {note}")
        for line in lines:
            if not LAYER_LINE.match(line):
                print(f"    {line}")
        print(f"{name}: expected {expected}, got {got} (exit {result.returncode}) {verdict}")
        print()
        if verdict != "ok":
            wrong.append(name)
        elif eco != arguments.base and eco.exists():
            eco.unlink()

    if wrong:
        print(f"base layers self-test: FAIL {', '.join(wrong)}")
        return 1
    print(f"base layers self-test: PASS ({len(CASES)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
