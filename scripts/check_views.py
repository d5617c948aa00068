#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from pathlib import Path

TOP = "triangle_setup"
EDGES = ("west", "east", "south", "north")
SUPPLY_LAYERS = {"M9"}
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


# netlist

def read_netlist(path):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{TOP}\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {TOP} in {path}")
    header = [name.strip() for name in module[1].split(",") if name.strip()]
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module[2], re.M):
        msb = None if match[2] is None else int(match[2])
        lsb = None if match[3] is None else int(match[3])
        for name in match[4].split(","):
            name = name.strip()
            declared.add(name)
            for bit in bits(name, msb, lsb):
                ports[bit] = match[1]
    undeclared = [name for name in header if name not in declared]
    if undeclared:
        raise ValueError(f"ports without a direction in {path}: {', '.join(undeclared[:5])}")
    if not ports:
        raise ValueError(f"no ports in {path}")

    # escaped names may hold a port name, so they are dropped before the search
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", module[2], flags=re.M)
    body = re.sub(r"\\\S+", " ", body)
    used = set()
    for name, index in re.findall(r"(?<![\w$.])([A-Za-z_][\w$]*)(?:\s*\[(\d+)\])?", body):
        used.add(f"{name}[{index}]" if index else name)
    connected = {bit for bit in ports if bit in used or bit.partition("[")[0] in used}
    return ports, connected


# layout

def read_die(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not area:
        raise ValueError(f"no UNITS or rectangular DIEAREA in {path}")
    left, bottom, right, top = (int(value) / int(units[1]) for value in area.groups())
    return right - left, top - bottom, 0.5 / int(units[1])


def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{TOP}\s*$(.*?)^\s*END\s+{TOP}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {TOP} in {path}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"no SIZE in MACRO {TOP} of {path}")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    if origin and (float(origin[1]) != 0 or float(origin[2]) != 0):
        raise ValueError(f"MACRO {TOP} has ORIGIN {origin[1]} {origin[2]}, not 0 0")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name = pin[1].replace("\\", "")
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin[2], re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin[2], re.M)
        shapes = []
        layer = None
        for line in pin[2].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise ValueError(f"pin {name} of {path}: cannot read '{line.strip()}'")
                shapes.append((layer, *(float(value) for value in words[-4:])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise ValueError(f"pin {name} of {path}: {words[0]} shapes are not read")
        pins[name] = {
            "direction": direction[1].lower() if direction else None,
            "use": use[1].upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        raise ValueError(f"no PIN in MACRO {TOP} of {path}")
    return float(size[1]), float(size[2]), pins


# integration notes

def read_pin_table(path):
    text = read_text(path)
    section = re.search(r"^Outline and pins\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.S | re.M)
    if not section:
        raise ValueError(f"no section 'Outline and pins' in {path}")
    table = re.search(r"^\.\. list-table::.*?\n((?:[ \t]+.*\n|\n)+)", section[1], re.M)
    if not table:
        raise ValueError(f"no list-table in section 'Outline and pins' of {path}")
    rows = []
    for line in table[1].splitlines():
        row = re.match(r"\s*\* - (.*)", line)
        cell = re.match(r"\s*- (.*)", line)
        if row:
            rows.append([row[1]])
        elif cell and rows:
            rows[-1].append(cell[1])
        elif line.strip() and rows:
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2:
        raise ValueError(f"the pin table of {path} has no rows")
    header = [cell.strip().lower() for cell in rows[0]]
    columns = {}
    for key, title in (("ports", "ports"), ("edge", "edge"), ("span", "span"), ("layers", "layers")):
        found = [index for index, cell in enumerate(header) if cell.startswith(title)]
        if not found:
            raise ValueError(f"the pin table of {path} has no column '{title}'")
        columns[key] = found[0]
    groups = []
    for cells in rows[1:]:
        if len(cells) != len(header):
            raise ValueError(f"pin table row '{cells[0]}' has {len(cells)} cells, not {len(header)}")
        names = re.findall(r"``([^`]+)``", cells[columns["ports"]])
        edge = cells[columns["edge"]].strip().lower()
        layers = re.findall(r"\bM\d+\b", cells[columns["layers"]])
        span = re.match(r"\s*([\d.]+) to ([\d.]+)", cells[columns["span"]])
        if not names or edge not in EDGES or not layers or not span:
            raise ValueError(f"cannot read pin table row {cells}")
        points = {name: float(at) for name, at in re.findall(r"``(\w+)`` at ([\d.]+)", cells[columns["span"]])}
        groups.append({
            "names": names,
            "edge": edge,
            "layers": set(layers),
            "span": (float(span[1]), float(span[2]), tolerance(span[1], span[2])),
            "span text": f"{span[1]} to {span[2]}",
            "points": {name: (at, tolerance(str(at))) for name, at in points.items()},
        })
    return groups


def tolerance(*figures):
    decimals = max(len(figure.partition(".")[2]) for figure in figures)
    return 0.5 * 10 ** -decimals + 1e-6


def group_of(port, groups):
    for group in groups:
        if port in group["names"]:
            return group
    best = None
    for group in groups:
        for prefix in group["names"]:
            if prefix.endswith("_") and port.startswith(prefix) and (best is None or len(prefix) > len(best[0])):
                best = (prefix, group)
    return best[1] if best else None


def edges_of(shape, width, height, slack):
    layer, left, bottom, right, top = shape
    touched = []
    if left <= slack:
        touched.append("west")
    if right >= width - slack:
        touched.append("east")
    if bottom <= slack:
        touched.append("south")
    if top >= height - slack:
        touched.append("north")
    return touched


def check_lef(lef_path, die, netlist, groups):
    die_width, die_height, slack = die
    width, height, pins = read_lef(lef_path)
    if abs(width - die_width) > 1e-3 or abs(height - die_height) > 1e-3:
        fail(f"lef: SIZE {width} BY {height} differs from the die, {die_width:.3f} x {die_height:.3f} um")
    else:
        print(f"lef: SIZE {width} x {height} um, as the die")

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(netlist) - set(signals))
    extra = sorted(set(signals) - set(netlist))
    turned = sorted(name for name in set(netlist) & set(signals) if signals[name]["direction"] != netlist[name])
    if missing:
        fail(f"lef: {plural(len(missing), 'netlist port')} without a pin: {', '.join(missing[:8])}")
    if extra:
        fail(f"lef: {plural(len(extra), 'signal pin')} not in the netlist: {', '.join(extra[:8])}")
    for name in turned[:8]:
        fail(f"lef: pin {name} is {signals[name]['direction']}, the netlist port is {netlist[name]}")
    if not missing and not extra and not turned:
        print(f"lef: {plural(len(signals), 'signal pin')}, exactly the netlist ports with their directions")

    slack = max(slack, 1e-3)
    misplaced = 0
    counts = {}
    for name in sorted(signals):
        group = group_of(name, groups)
        if group is None:
            fail(f"lef: pin {name} belongs to no group of the pin table")
            misplaced += 1
            continue
        label = ", ".join(group["names"])
        shapes = signals[name]["shapes"]
        if not shapes:
            fail(f"lef: pin {name} has no shape")
            misplaced += 1
            continue
        edge = group["edge"]
        low, high, margin = group["span"]
        wrong = []
        for shape in shapes:
            layer, left, bottom, right, top = shape
            along = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
            if layer not in group["layers"]:
                wrong.append(f"on {layer}, not {'/'.join(sorted(group['layers']))}")
            touched = edges_of(shape, width, height, slack)
            if edge not in touched:
                where = f"on the {'/'.join(touched)} edge" if touched else "inside the die"
                wrong.append(f"{where}, not on the {edge} edge")
            elif not low - margin <= along <= high + margin:
                wrong.append(f"at {along:.3f} um, outside {low} to {high}")
            if name in group["points"]:
                at, point_margin = group["points"][name]
                if abs(along - at) > point_margin:
                    wrong.append(f"at {along:.3f} um, not {at}")
            tally = counts.setdefault(label, {"pins": set(), "layers": {}, "low": along, "high": along})
            tally["pins"].add(name)
            tally["layers"][layer] = tally["layers"].get(layer, 0) + 1
            tally["low"] = min(tally["low"], along)
            tally["high"] = max(tally["high"], along)
        if wrong:
            misplaced += 1
            if misplaced <= 10:
                fail(f"lef: pin {name} ({label}) " + ", ".join(sorted(set(wrong))))
    if misplaced > 10:
        fail(f"lef: {misplaced} pins off their edge, layer or span in all")
    for group in groups:
        label = ", ".join(group["names"])
        tally = counts.get(label)
        if tally is None:
            fail(f"lef: no pin of group {label}")
            continue
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(tally["layers"].items()))
        print(f"lef: {label}: {plural(len(tally['pins']), 'pin')} on the {group['edge']} edge "
              f"({layers}) at {tally['low']:.3f} to {tally['high']:.3f} um, table {group['span text']}")
    if misplaced == 0:
        print(f"lef: {plural(len(signals), 'signal pin')}, all on the edges and layers of the pin table")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            fail(f"lef: no supply pin {name}")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if pin["use"] != use:
            fail(f"lef: pin {name} has USE {pin['use']}, not {use}")
        if not layers or set(layers) - SUPPLY_LAYERS:
            fail(f"lef: supply pin {name} is on {', '.join(layers) or 'no layer'}, not M9 only")
        else:
            print(f"lef: {name}: {plural(len(pin['shapes']), 'shape')} on M9")
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    others = [name for name in supplies if name not in ("VDD", "VSS")]
    if others:
        fail(f"lef: supply pins other than VDD and VSS: {', '.join(others)}")


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def get(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def parse_liberty(text):
    tokens = list(tokens_of(text))
    position = 0
    stack = [Group("file", [])]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced '}'")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end
        elif following == "(":
            end = position + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end == len(tokens):
                raise ValueError(f"unclosed '(' after {token}")
            args = [unquote(value) for value in tokens[position + 2:end] if value != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(token, []).append(args)
        else:
            raise ValueError(f"cannot read the statement at '{token}'")
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups are not closed")
    libraries = stack[0].children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def expand_pin_name(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match:
        return bits(match[1], int(match[2]), int(match[3]))
    return [name]


def liberty_ports(library, cell):
    types = {group.args[0]: group for group in library.children("type") + cell.children("type") if group.args}
    ports = {}
    arcs = {}

    def add(name, direction, timings):
        ports[name] = direction
        arcs.setdefault(name, []).extend(timings)

    for pin in cell.children("pin"):
        for name in expand_pin_name(pin.args[0]):
            add(name, pin.get("direction"), pin.children("timing"))
    for bus in cell.children("bus") + cell.children("bundle"):
        direction = bus.get("direction")
        shared = bus.children("timing")
        members = []
        if bus.kind == "bus":
            bus_type = types.get(bus.get("bus_type"))
            if bus_type is None or bus_type.get("bit_from") is None or bus_type.get("bit_to") is None:
                raise ValueError(f"bus {bus.args[0]} has no bus_type with bit_from and bit_to")
            members = bits(bus.args[0], int(float(bus_type.get("bit_from"))), int(float(bus_type.get("bit_to"))))
        else:
            members = (bus.complex.get("members") or [[]])[0]
        inner = {}
        for pin in bus.children("pin"):
            for name in expand_pin_name(pin.args[0]):
                inner[name] = pin
        for name in members:
            pin = inner.pop(name, None)
            if pin is None:
                add(name, direction, shared)
            else:
                add(name, pin.get("direction", direction), shared + pin.children("timing"))
        for name, pin in inner.items():
            add(name, pin.get("direction", direction), shared + pin.children("timing"))
    return ports, arcs


def read_kit_corner(paths):
    found = set()
    for path in paths:
        text = read_text(path)
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
        temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.M)
        if not voltage or not temperature:
            raise ValueError(f"no nom_voltage or nom_temperature in {path}")
        found.add((float(voltage[1]), float(temperature[1])))
    if len(found) != 1:
        raise ValueError(f"the kit libraries disagree on the corner: {sorted(found)}")
    return found.pop()


def read_constraints(path):
    clocks = {}
    port_clocks = {}
    constants = set()
    text = read_text(path).replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        targets = re.search(r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]\s*$", line)
        names = targets[1].strip("{}").split() if targets else []
        if words[0] == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            if not name or len(names) != 1:
                raise ValueError(f"cannot read '{line.strip()}' in {path}")
            clocks[name[1]] = names[0]
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?(\w+)\}?\]", line)
            if not clock or not names:
                raise ValueError(f"cannot read '{line.strip()}' in {path}")
            for name in names:
                port_clocks.setdefault(name, set()).add(clock[1])
        elif words[0] == "set_case_analysis":
            if not names:
                raise ValueError(f"cannot read '{line.strip()}' in {path}")
            constants.update(names)
    if not clocks or not port_clocks:
        raise ValueError(f"no clocks or no port delays in {path}")
    return clocks, port_clocks, constants


def check_liberty(label, path, corner, netlist, constraints, resets):
    ports_of_netlist, connected = netlist
    clocks, port_clocks, constants = constraints
    library = parse_liberty(read_text(path))
    cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == TOP]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells {TOP} in {path}")
    cell = cells[0]

    # corner
    voltage, temperature = corner
    for name, value in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        given = library.get(name)
        if given is None:
            fail(f"{label} lib: no {name}")
        elif abs(float(given) - value) > 1e-6:
            fail(f"{label} lib: {name} is {given}, the kit's corner has {value:g}")
    conditions = library.children("operating_conditions")
    default = library.get("default_operating_conditions")
    for group in conditions:
        if default and group.args[0] != default:
            continue
        for name, value in (("voltage", voltage), ("temperature", temperature)):
            given = group.get(name)
            if given is not None and abs(float(given) - value) > 1e-6:
                fail(f"{label} lib: operating_conditions {group.args[0]} has {name} {given}, "
                     f"the kit's corner has {value:g}")
    for supply, level in library.complex.get("voltage_map", []):
        if supply == "VDD" and abs(float(level) - voltage) > 1e-6:
            fail(f"{label} lib: voltage_map gives VDD {level} V, the kit's corner has {voltage:g}")
    print(f"{label} lib: nom_voltage {library.get('nom_voltage')}, nom_temperature {library.get('nom_temperature')}, "
          f"kit corner {voltage:g} V {temperature:g} C, {plural(len(conditions), 'operating_conditions group')}")

    # ports
    ports, arcs = liberty_ports(library, cell)
    missing = sorted(set(ports_of_netlist) - set(ports))
    extra = sorted(set(ports) - set(ports_of_netlist))
    turned = sorted(name for name in set(ports_of_netlist) & set(ports) if ports[name] != ports_of_netlist[name])
    if missing:
        fail(f"{label} lib: {plural(len(missing), 'netlist port')} missing: {', '.join(missing[:8])}")
    if extra:
        fail(f"{label} lib: {plural(len(extra), 'port')} not in the netlist: {', '.join(extra[:8])}")
    for name in turned[:8]:
        fail(f"{label} lib: port {name} is {ports[name]}, the netlist port is {ports_of_netlist[name]}")
    if not missing and not extra and not turned:
        print(f"{label} lib: {plural(len(ports), 'port')}, exactly the netlist ports with their directions")

    def kinds(name):
        return {(timing.get("related_pin"), timing.get("timing_type", "combinational"))
                for timing in arcs.get(name, [])}

    # clocks
    for clock, port in sorted(clocks.items()):
        pin = [group for group in cell.children("pin") if group.args == [port]]
        if not pin or pin[0].get("clock") != "true":
            fail(f"{label} lib: clock port {port} is not marked as a clock")

    # data ports
    bad = 0
    inputs = outputs = 0
    unloaded = []
    constant = []
    per_clock = {}
    for name in sorted(set(ports_of_netlist) & set(ports)):
        if name in clocks.values() or name in resets:
            continue
        found = kinds(name)
        if name in constants and not found:
            constant.append(name)
            continue
        if ports[name] == "input" and name not in connected and not found:
            unloaded.append(name)
            continue
        wanted = port_clocks.get(name)
        problem = None
        if not wanted:
            problem = "has no clock in the hand-off constraints"
        elif ports[name] == "input":
            lacking = [f"{check} arc to {clock}" for clock in sorted(wanted) for check in ("setup", "hold")
                       if not any(related == clock and kind.startswith(check + "_") for related, kind in found)]
            if lacking:
                problem = f"has no {' and no '.join(lacking)}"
        else:
            launched = sorted({related for related, kind in found if kind == "rising_edge"})
            if not set(wanted) & set(launched):
                problem = (f"has no rising_edge arc from {' or '.join(sorted(wanted))} "
                           f"(rising_edge from {', '.join(launched) or 'no clock'})")
        if problem:
            bad += 1
            if bad <= 10:
                fail(f"{label} lib: {ports[name]} {name} {problem}")
            continue
        if ports[name] == "input":
            inputs += 1
        else:
            outputs += 1
        for clock in wanted:
            per_clock[clock] = per_clock.get(clock, 0) + 1
    if bad > 10:
        fail(f"{label} lib: {bad} ports without their arcs in all")
    by_clock = " and ".join(f"{count} on {clock}" for clock, count in sorted(per_clock.items()))
    print(f"{label} lib: {plural(inputs, 'data input')} with setup and hold arcs and "
          f"{plural(outputs, 'output')} with rising_edge arcs, {by_clock}")
    if constant or unloaded:
        print(f"{label} lib: inputs without arcs: {', '.join(constant) or 'none'} held by case analysis, "
              f"{', '.join(unloaded[:8]) or 'none'} without a load")

    # resets
    for name, clock in sorted(resets.items()):
        found = kinds(name)
        if name not in ports_of_netlist:
            fail(f"{label} lib: no reset port {name} in the netlist")
            continue
        if not any(related == clock and kind.startswith("setup_") for related, kind in found):
            fail(f"{label} lib: reset {name} has no setup arc to {clock}")
        others = sorted(f"{kind} to {related}" for related, kind in found)
        print(f"{label} lib: reset {name}: {', '.join(others) or 'no arcs'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--notes", required=True, help="integration notes with the pin table")
    parser.add_argument("--slow-libs", nargs="+", required=True, help="standard cell libraries at SS")
    parser.add_argument("--fast-libs", nargs="+", required=True, help="standard cell libraries at FF")
    parser.add_argument("--resets", nargs="*", default=["rst_n=clk", "ring_rst_n=ring_clk"],
                        help="asynchronous reset ports and the clocks of their synchronizers")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    resets = dict(reset.split("=", 1) for reset in arguments.resets)

    try:
        netlist = read_netlist(views / f"{TOP}.v")
        directions = list(netlist[0].values())
        unloaded = [name for name, direction in netlist[0].items() if direction == "input" and name not in netlist[1]]
        print(f"netlist: {plural(len(directions), 'port')}, {directions.count('input')} inputs "
              f"({len(unloaded)} without a load), {directions.count('output')} outputs, "
              f"{directions.count('inout')} inout")
    except (OSError, ValueError) as error:
        fail(f"cannot read the netlist: {error}")
        netlist = None

    if netlist is not None:
        try:
            die = read_die(arguments.def_path)
            groups = read_pin_table(arguments.notes)
            check_lef(views / f"{TOP}.lef", die, netlist[0], groups)
        except (OSError, ValueError) as error:
            fail(f"cannot check the LEF: {error}")

        try:
            constraints = read_constraints(views / f"{TOP}.sdc")
            print(f"sdc: clocks {', '.join(sorted(constraints[0]))}, {plural(len(constraints[1]), 'port')} "
                  f"with delays, case analysis on {', '.join(sorted(constraints[2])) or 'none'}")
        except (OSError, ValueError) as error:
            fail(f"cannot read the port clocks: {error}")
            constraints = None

        for label, kit in (("ss", arguments.slow_libs), ("ff", arguments.fast_libs)):
            if constraints is None:
                break
            try:
                corner = read_kit_corner(kit)
                check_liberty(label, views / f"{TOP}_{label}.lib", corner, netlist, constraints, resets)
            except (OSError, ValueError, TypeError) as error:
                fail(f"cannot check the {label} Liberty: {error}")

    if failures:
        print(f"check_views: {plural(len(failures), 'failure')}")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
