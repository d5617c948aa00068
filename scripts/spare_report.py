#!/usr/bin/env python3
"""Spare cell groups of a placed or routed DEF: count, mix, area, reach and ties.

With --nearest, lists the unused spares nearest to an instance instead.
"""

import argparse
import gzip
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_g(\d+)_([a-z_]+?)(\d*)$")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise SystemExit("spares: no cell sizes in the LEF files")
    return sizes


def read_def(path):
    units = None
    components = {}
    pins = defaultdict(dict)
    lengths = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
                continue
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
                name, master = statement[1], statement[2]
                placed = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        placed = (float(statement[index + 2]), float(statement[index + 3]), statement[index + 5])
                if placed is None:
                    raise SystemExit(f"spares: component {name} is not placed")
                components[name.replace("\\", "")] = (master, placed)
            elif section == "NETS" and statement[0] == "-":
                net = statement[1].replace("\\", "")
                index = 2
                while index < len(statement) and statement[index] == "(":
                    inst, pin = statement[index + 1], statement[index + 2]
                    pins[inst.replace("\\", "")][pin] = net
                    index += 4
                lengths[net] = wire_length(statement[index:])
            statement = []
    if units is None or not components:
        raise SystemExit(f"spares: {path} has no units or no components")
    return units, components, pins, lengths


def wire_length(words):
    """Length of a net's routed segments, in DEF units; vias and patches add none."""
    total = 0.0
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            point = None
        elif word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            x, y = words[index + 1], words[index + 2]
            if point is not None:
                x = point[0] if x == "*" else float(x)
                y = point[1] if y == "*" else float(y)
                total += abs(x - point[0]) + abs(y - point[1])
            else:
                x, y = float(x), float(y)
            point = (x, y)
            index += 3
        elif word == "RECT":
            index += 5
        index += 1
    return total


def box_of(component, units, sizes):
    master, (x, y, orient) = component
    if master not in sizes:
        raise SystemExit(f"spares: no size for master {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / units, y / units
    return (left, bottom, left + width, bottom + height)


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-distance", type=float, default=20.0)
    parser.add_argument("--area-percent", type=float, nargs=2, default=(1.0, 1.5))
    parser.add_argument("--nearest", help="an instance: list the unused spares nearest to it")
    parser.add_argument("--kind", help="with --nearest, only spares of this kind (dff, nand, ...)")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--boxes", help="write each group's box, in um, to this file")
    parser.add_argument("--taken", help="write each spare taken, with its longest net, to this CSV file")
    parser.add_argument("--left", help="write each group's place and the spares left in it to this CSV file")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, components, pins, lengths = read_def(args.def_file)

    groups = defaultdict(list)
    others = []
    for name, component in components.items():
        master = component[0]
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))].append((match.group(2), name, component))
        elif master in sizes and not master.startswith(NOT_LOGIC) and sizes[master][1] < 1.0:
            others.append((name, component))
    if not groups:
        raise SystemExit("spares: no spare cells in the layout")

    # which spares a change has taken: an input off the group's tie or an output on a net
    tie_nets = {}
    for group, members in groups.items():
        tie = [name for kind, name, _ in members if kind == "tie_off"]
        if len(tie) != 1:
            raise SystemExit(f"spares: group {group} has {len(tie)} tie-off cells")
        tie_nets[group] = pins[tie[0]].get("L")
    used = []
    for group, members in groups.items():
        for kind, name, component in members:
            if kind in ("tie_off",):
                continue
            connected = pins.get(name, {})
            outputs = [pin for pin in connected if pin in ("Y", "QN", "GCLK", "H", "L", "CON", "SN")]
            inputs = [pin for pin in connected if pin not in outputs]
            if outputs or any(connected[pin] != tie_nets[group] for pin in inputs):
                used.append(name)

    if args.nearest:
        target = components.get(args.nearest.replace("\\", ""))
        if target is None:
            raise SystemExit(f"spares: no instance {args.nearest}")
        box = box_of(target, units, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        found = []
        for group, members in groups.items():
            for kind, name, component in members:
                if kind == "tie_off" or name in used or (args.kind and kind != args.kind):
                    continue
                spare_box = box_of(component, units, sizes)
                found.append((distance_to_box(x, y, spare_box), name, component[0]))
        if not found:
            raise SystemExit("spares: no unused spare of that kind")
        for distance, name, master in sorted(found)[: args.count]:
            print(f"{name} {master} {distance:.1f} um")
        return 0

    spare_area = 0.0
    mix = Counter()
    boxes = {}
    for group, members in groups.items():
        group_box = None
        for kind, name, component in members:
            box = box_of(component, units, sizes)
            spare_area += (box[2] - box[0]) * (box[3] - box[1])
            mix[(kind, component[0])] += 1
            group_box = box if group_box is None else (
                min(group_box[0], box[0]), min(group_box[1], box[1]), max(group_box[2], box[2]), max(group_box[3], box[3]))
        boxes[group] = group_box
    if args.boxes:
        with open(args.boxes, "w") as listing:
            for group, box in sorted(boxes.items()):
                listing.write(f"{group} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")
    other_area = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(box_of(c, units, sizes)) for _, c in others)

    farthest = (0.0, None, None)
    beyond = 0
    for name, component in others:
        box = box_of(component, units, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, group = min((distance_to_box(x, y, group_box), group) for group, group_box in boxes.items())
        if distance > farthest[0]:
            farthest = (distance, name, group)
        if distance > args.max_distance:
            beyond += 1

    cells = sum(len(members) for members in groups.values())
    percent = 100.0 * spare_area / other_area
    print(f"spares: {len(groups)} groups, {cells} cells, {spare_area:.1f} um2, "
          f"{percent:.2f}% of {other_area:.1f} um2 of the other standard cells")
    for (kind, master), count in sorted(mix.items()):
        print(f"spares: {kind} {master} {count}")
    print(f"spares: farthest cell {farthest[1]} at {farthest[0]:.1f} um from group {farthest[2]}; "
          f"{beyond} cells beyond {args.max_distance:.1f} um")
    print(f"spares: {len(used)} taken by a change" + (": " + " ".join(sorted(used)) if used else ""))
    if args.taken:
        with open(args.taken, "w") as listing:
            listing.write("group,cell,master,longest_net,routed_um\n")
            for name in sorted(used):
                group = int(SPARE.match(name).group(1))
                nets = [net for net in pins.get(name, {}).values() if net != tie_nets[group]]
                net = max(nets, key=lambda item: (lengths.get(item, 0.0), item))
                listing.write(f"{group},{name},{components[name][0]},{net},{lengths.get(net, 0.0) / units:.1f}\n")
    if args.left:
        kinds_all = sorted({kind for members in groups.values() for kind, _, _ in members if kind != "tie_off"})
        with open(args.left, "w") as listing:
            listing.write("group,x_um,y_um,taken,left," + ",".join(kinds_all) + "\n")
            for group, members in sorted(groups.items()):
                box = boxes[group]
                left = Counter(kind for kind, name, _ in members if kind != "tie_off" and name not in used)
                taken = sum(1 for _, name, _ in members if name in used)
                listing.write(f"{group},{(box[0] + box[2]) / 2:.1f},{(box[1] + box[3]) / 2:.1f},{taken},"
                              f"{sum(left.values())}," + ",".join(str(left[kind]) for kind in kinds_all) + "\n")

    failures = []
    if beyond:
        failures.append(f"{beyond} cells beyond {args.max_distance} um of a group")
    if not args.area_percent[0] <= percent <= args.area_percent[1]:
        failures.append(f"spare area {percent:.2f}% outside {args.area_percent[0]} to {args.area_percent[1]}%")
    kinds = {kind for group in groups.values() for kind, _, _ in group}
    for group, members in groups.items():
        if {kind for kind, _, _ in members} != kinds:
            failures.append(f"group {group} lacks kinds")
    if failures:
        print("spares: FAIL " + "; ".join(failures))
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
