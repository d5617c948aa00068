#!/usr/bin/env python3
"""Which 10 um DRC windows an ECO's rerouted nets cross, and which of them
the given sign-off DRC draws checked.

Sign-off cuts the die into windows of about 10 um (22 by 14 here) and
leaves the clip of each that a draw checked in its drc folder
(windowN.gds). Vias are cut at the window's edge with a small halo, so a
clip's window is the one under the centre of its via layers' extent.
"""

import argparse
import glob
import math
import os
import sys

WINDOW = 10.0
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
HALO = 1.5


def route_points(tokens):
    """Points of a net's routing, each with the point before it on its path."""
    points = []
    if "ROUTED" not in tokens:
        return points
    index = tokens.index("ROUTED") + 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            last = None
            index += 1
        elif token == "RECT":
            index += 6
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            px = last[0] if x == "*" else float(x)
            py = last[1] if y == "*" else float(y)
            points.append((px, py, last))
            last = (px, py)
            index = close + 1
        elif token in ("+", ";"):
            break
        else:
            index += 1
    return points


def net_points(def_path, nets):
    """The die size and the routing points of the named nets, in DEF units."""
    units = None
    die = None
    points = {net: [] for net in nets}
    section = False
    statement = []
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = (float(words[6]), float(words[7]))
            elif words[0] == "NETS":
                section = True
            elif words[:2] == ["END", "NETS"]:
                break
            elif section:
                statement.extend(words)
                if statement[-1] == ";":
                    name = statement[1].replace("\\", "")
                    if name in points:
                        points[name] = route_points(statement)
                    statement = []
    if units is None or die is None:
        raise SystemExit(f"drc windows: no units or die area in {def_path}")
    missing = [net for net, found in points.items() if not found]
    if missing:
        raise SystemExit(f"drc windows: no wiring for {', '.join(missing)} in {def_path}")
    return units, (die[0] / units, die[1] / units), points


def grid_of(die):
    columns = math.ceil(die[0] / WINDOW - 1e-6)
    rows = math.ceil(die[1] / WINDOW - 1e-6)
    return die[0] / columns, die[1] / rows


def windows_crossed(units, size, points):
    crossed = set()
    for net_points_list in points.values():
        for x, y, last in net_points_list:
            start = last if last is not None else (x, y)
            steps = max(1, int(math.hypot(x - start[0], y - start[1]) / units / 1.0))
            for step in range(steps + 1):
                px = (start[0] + (x - start[0]) * step / steps) / units
                py = (start[1] + (y - start[1]) * step / steps) / units
                crossed.add((int(px // size[0]), int(py // size[1])))
    return crossed


def checked_windows(drc_folder, size):
    import klayout.db as db

    clips = sorted(glob.glob(os.path.join(drc_folder, "window*.gds")))
    if not clips:
        raise SystemExit(f"drc windows: no window clips in {drc_folder}")
    windows = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cells()
        if len(top) != 1:
            raise SystemExit(f"drc windows: {clip} has {len(top)} top cells")
        extent = None
        for number in VIA_LAYERS:
            layer = layout.find_layer(number, 0)
            if layer is None:
                continue
            box = db.Region(top[0].begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
            if box.empty() or box.width() > size[0] + 2 * HALO or box.height() > size[1] + 2 * HALO:
                continue
            extent = box if extent is None else extent + box
        if extent is None:
            raise SystemExit(f"drc windows: {clip} has no via cut at a window")
        box = extent
        windows.add((int(box.center().x // size[0]), int(box.center().y // size[1])))
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--nets", required=True, help="file with the rerouted nets, one a line")
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs")
    args = parser.parse_args()

    nets = [line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith("#")]
    if not nets:
        raise SystemExit("drc windows: no nets listed")
    units, die, points = net_points(args.def_file, nets)
    size = grid_of(die)
    crossed = windows_crossed(units, size, points)
    seen = {}
    for folder in args.drc:
        for window in checked_windows(folder, size):
            seen.setdefault(window, []).append(folder)
    for window in sorted(crossed):
        where = ", ".join(seen.get(window, [])) or "not checked"
        print(f"window {window[0]},{window[1]} (x {window[0] * size[0]:.1f}-{(window[0] + 1) * size[0]:.1f}, "
              f"y {window[1] * size[1]:.1f}-{(window[1] + 1) * size[1]:.1f} um): {where}")
    unchecked = [window for window in crossed if window not in seen]
    print(f"drc windows: {len(nets)} nets cross {len(crossed)} windows, {len(crossed) - len(unchecked)} checked "
          f"by {len(args.drc)} draws")
    return 1 if unchecked else 0


if __name__ == "__main__":
    sys.exit(main())
