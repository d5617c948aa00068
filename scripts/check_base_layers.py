#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

TOP = "triangle_setup"
ROUTING_NAME = re.compile(r"^[MV][1-9]$")
SHOWN = 10


def layer_key(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if not match:
        raise ValueError(f"not a layer/datatype: {text!r}")
    return int(match[1]), int(match[2])


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# layer table

def read_layer_table(technology, extra):
    root = ElementTree.parse(technology).getroot()
    names = {}

    properties_file = root.findtext("layer-properties_file")
    if not properties_file:
        raise ValueError(f"no layer properties file named in {technology}")
    properties_path = os.path.join(os.path.dirname(technology), properties_file)
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[(int(source[1]), int(source[2]))] = label or "unnamed"

    layer_map = root.findtext("reader-options/lefdef/layer-map") or ""
    mapped = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map)
    if not mapped:
        raise ValueError(f"no LEF/DEF layer map in {technology}")
    for name, layer, datatype in mapped:
        names[(int(layer), int(datatype))] = name

    for symbol in root.iter("symbols"):
        single = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", symbol.text or "")
        if single:
            names.setdefault((int(single[2]), int(single[3])), single[1])

    routing_numbers = {int(layer) for name, layer, datatype in mapped if ROUTING_NAME.match(name)}
    routing_found = {name for name, layer, datatype in mapped if ROUTING_NAME.match(name)}
    missing = sorted({f"{kind}{level}" for kind in "MV" for level in range(1, 10)} - routing_found)
    if missing:
        raise ValueError(f"layer map has no {', '.join(missing)}")

    may_change = {key: name for key, name in names.items() if key[0] in routing_numbers}
    base = {key: name for key, name in names.items() if key[0] not in routing_numbers}
    for key, name in extra.items():
        if key in may_change:
            raise ValueError(f"extra layer {layer_text(key)} {name} is a metal or via layer")
        base[key] = base.get(key, name)
    return may_change, base


def show_layers(title, layers):
    print(f"{title} ({len(layers)}):")
    for key in sorted(layers):
        print(f"    {layer_text(key):8} {layers[key]}")


# layouts

def load(path, top_name):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        raise LookupError(f"{path} has no cell {top_name}")
    top = layout.cell(top_name)
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        raise LookupError(f"{path} has top cells besides {top_name}: {', '.join(others[:5])}")
    return layout, top


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def routing_cells(layout, routing_indexes):
    # A cell whose whole tree lies on metal and via layers is routing (the
    # router's via cells), so its instances may come and go in an ECO.
    # Empty cells such as the memory abstracts are placed objects and are kept.
    used = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        layers = {layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            layers |= used[child]
        used[index] = layers
    return {index for index, layers in used.items() if layers and layers <= routing_indexes}


def orientation(trans):
    text = f"r{trans.angle:g}" + (" mirrored" if trans.is_mirror() else "")
    if abs(trans.mag - 1) > 1e-9:
        text += f" x{trans.mag:g}"
    return text


# part a: placement

def placements(layout, top, routing):
    placed = Counter()
    skipped = 0
    for instance in top.each_inst():
        if instance.cell_index in routing:
            skipped += instance.size()
            continue
        name = instance.cell.name
        for trans in instance.cell_inst.each_cplx_trans():
            placed[(name, trans.disp.x, trans.disp.y, round(trans.angle, 6), trans.is_mirror(), round(trans.mag, 9))] += 1
    return placed, skipped


def describe_placement(key, dbu):
    name, x, y, angle, mirror, magnification = key
    trans = db.ICplxTrans(magnification, angle, mirror, x, y)
    return f"{name} at ({x * dbu:.4f}, {y * dbu:.4f}) {orientation(trans)}"


def compare_placements(base, eco, base_routing, eco_routing, dbu):
    base_placed, base_skipped = placements(*base, base_routing)
    eco_placed, eco_skipped = placements(*eco, eco_routing)
    removed = base_placed - eco_placed
    added = eco_placed - base_placed
    base_count = sum(base_placed.values())
    eco_count = sum(eco_placed.values())
    summary = (f"instances: {base_count} in base, {eco_count} in ECO, {sum(removed.values())} removed or moved, "
               f"{sum(added.values())} added or moved ({base_skipped} and {eco_skipped} via instances not compared)")
    details = []
    for title, keys in (("only in base", removed), ("only in ECO", added)):
        details += [f"{title}: {describe_placement(key, dbu)}" for key in sorted(keys)[:SHOWN]]
        if len(keys) > SHOWN:
            details.append(f"{title}: {len(keys) - SHOWN} more")
    return not removed and not added, summary, details


# part b: geometry below the first metal

def texts(cell, index, depth=None):
    found = Counter()
    if index is None:
        return found
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    if depth is not None:
        iterator.max_depth = depth
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def region(cell, index, store=None):
    if index is None:
        return db.Region()
    if store is None:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.begin_shapes_rec(index), store)


def compare_geometry(base, eco, base_layers, eco_layers, checked, threads, dbu):
    store = db.DeepShapeStore()
    store.threads = threads
    differing = []
    for key in checked:
        base_index = base_layers.get(key)
        eco_index = eco_layers.get(key)
        difference = region(base[1], base_index, store) ^ region(eco[1], eco_index, store)
        if not difference.is_empty():
            box = difference.bbox()
            count = difference.count()
            differing.append(f"{layer_text(key)}: {count} differing polygon{'' if count == 1 else 's'} within "
                             f"({box.left * dbu:.4f}, {box.bottom * dbu:.4f}; {box.right * dbu:.4f}, {box.top * dbu:.4f})")

        # labels in cells are compared with the cell definitions
        base_texts = texts(base[1], base_index, 0)
        eco_texts = texts(eco[1], eco_index, 0)
        if base_texts != eco_texts:
            changed = (base_texts - eco_texts) + (eco_texts - base_texts)
            differing.append(f"{layer_text(key)}: {sum(changed.values())} top-level labels differ")

    summary = f"base geometry: {len(checked)} layers compared flat, {len(differing)} differences"
    return not differing, summary, differing[:SHOWN]


def compare_cells(base, eco, base_layers, eco_layers, base_routing, eco_routing, checked):
    def referenced(layout, top, routing):
        return {layout.cell(index).name: layout.cell(index) for index in top.called_cells() if index not in routing}

    base_cells = referenced(*base, base_routing)
    eco_cells = referenced(*eco, eco_routing)
    problems = [f"only in base: {name}" for name in sorted(set(base_cells) - set(eco_cells))]
    problems += [f"only in ECO: {name}" for name in sorted(set(eco_cells) - set(base_cells))]
    common = sorted(set(base_cells) & set(eco_cells))
    for name in common:
        for key in checked:
            base_index = base_layers.get(key)
            eco_index = eco_layers.get(key)
            if not (region(base_cells[name], base_index) ^ region(eco_cells[name], eco_index)).is_empty():
                problems.append(f"{name} differs on {layer_text(key)}")
            elif texts(base_cells[name], base_index) != texts(eco_cells[name], eco_index):
                problems.append(f"{name} has other labels on {layer_text(key)}")

    summary = f"cell definitions: {len(common)} compared on {len(checked)} layers, {len(problems)} differences"
    return not problems, summary, problems[:SHOWN]


def check(arguments):
    started = time.time()
    extra = {}
    for item in arguments.extra_layer:
        key, _, name = item.partition("=")
        extra[layer_key(key)] = name or "extra"
    if not arguments.technology:
        raise ValueError("no technology file: set FLOW_HOME or give --technology")
    may_change, base_table = read_layer_table(arguments.technology, extra)
    show_layers("may change (metal and via from M1 and V1 up)", may_change)
    show_layers("base (must be equal)", base_table)

    base = load(arguments.base, arguments.top)
    eco = load(arguments.eco, arguments.top)
    print(f"loaded in {time.time() - started:.1f} s")
    if abs(base[0].dbu - eco[0].dbu) > 1e-12:
        raise ValueError(f"database units differ: {base[0].dbu} and {eco[0].dbu}")
    dbu = base[0].dbu

    # layer classes
    base_layers = layers_of(base[0])
    eco_layers = layers_of(eco[0])
    present = set(base_layers) | set(eco_layers)
    unknown = sorted(present - set(may_change) - set(base_table))
    checked = sorted(present & set(base_table))
    print(f"layers: {len(base_layers)} in base, {len(eco_layers)} in ECO, {len(checked)} base layers to compare, "
          f"{len(present & set(may_change))} may change, {len(unknown)} unknown"
          + (f" ({', '.join(layer_text(key) for key in unknown)})" if unknown else ""))
    verdicts = {"layers": not unknown}

    base_routing = routing_cells(base[0], {index for key, index in base_layers.items() if key in may_change})
    eco_routing = routing_cells(eco[0], {index for key, index in eco_layers.items() if key in may_change})

    parts = {
        "instances": lambda: compare_placements(base, eco, base_routing, eco_routing, dbu),
        "base geometry": lambda: compare_geometry(base, eco, base_layers, eco_layers, checked, arguments.threads, dbu),
        "cell definitions": lambda: compare_cells(base, eco, base_layers, eco_layers, base_routing, eco_routing, checked),
    }
    for part, compare in parts.items():
        step = time.time()
        verdicts[part], summary, details = compare()
        print(f"{summary} ({time.time() - step:.1f} s)")
        for line in details:
            print(f"    {line}")

    print(f"time: {time.time() - started:.1f} s")
    failed = [part for part, passed in verdicts.items() if not passed]
    if failed:
        print(f"base layers: FAIL {', '.join(failed)}")
        return 1
    print("base layers: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO GDS with its base below the first metal.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top", default=TOP)
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--technology", default=flow_home and os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--extra-layer", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="a layer the flow writes outside the layer map, compared as a base layer")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except Exception as error:
        print(f"base layers: FAIL {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
