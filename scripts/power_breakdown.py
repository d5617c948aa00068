#!/usr/bin/env python3
"""Power of a sign-off run by unit, by kind of cell, and clock against data.

The per-instance power of sign-off's TT run is split with the routed netlist
and the TT Liberty files. The totals are held to the report's power_mw, and
any missing file, column or unparsed line fails the run.
"""

import argparse
import collections
import csv
import functools
import gzip
import itertools
import json
import re
import sys
import tomllib

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

UNIT_ORDER = [
    "u_command_queue", "u_vertex_store", "u_plane_buffer", "u_multiply_add_array",
    "u_multiply_add_array.u_operand_store", "u_multiply_add_array.u_operand_crossbar",
    *[f"u_multiply_add_array.multiplier[{index}]" for index in range(16)],
    *[f"u_multiply_add_array.adder[{index}]" for index in range(16)],
    "u_multiply_add_array.u_reciprocal", "u_multiply_add_array.u_classifier",
    "u_ring_node", "u_scheduler", "u_reset_control",
]
CLOCK_TREE = "clock tree"
OTHER = "other (unattributed)"
PHYSICAL = "fill, tap and decap"

HOLD_PATTERN = re.compile(r"^(ring_in_|scan_in_|snapshot_)?hold")


class BreakdownError(Exception):
    pass


# instances.tsv

def read_instances(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != INSTANCE_COLUMNS:
                raise BreakdownError(f"{path}: columns {header}, expected {INSTANCE_COLUMNS}")
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(INSTANCE_COLUMNS):
                    raise BreakdownError(f"{path}:{number}: {len(fields)} fields, expected {len(INSTANCE_COLUMNS)}")
                try:
                    internal, switching, leakage, total = (float(value) for value in fields[2:])
                except ValueError:
                    raise BreakdownError(f"{path}:{number}: a power is not a number: {fields[2:]}")
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    raise BreakdownError(f"{path}:{number}: total is not the sum of its parts")
                rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


# activity.tcl: toggles per second and duty of each pin, named inst.pin

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                line = line.rstrip("\n")
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY_LINE.match(line)
                if not match:
                    raise BreakdownError(f"{path}:{number}: line not understood: {line[:120]}")
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise BreakdownError(f"{path}:{number}: activity is not a number: {line[:120]}")
                activity[match.group(1).replace("\\", "")] = (density, duty)
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    if not activity:
        raise BreakdownError(f"{path}: no activities")
    return activity


# Liberty: only the cells that the netlist uses are parsed in full

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|\\\s*\n|\n|[{}();:,]|[^\s{}();:,"\\]+|\\')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.MULTILINE)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(text, source):
    # a simple attribute ends at its semicolon or at the end of its line
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("\\")]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                break
            stack.pop()
            position += 1
            continue
        if token in (";", "\n"):
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in (";", "}", "\n"):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1].attributes[name] = " ".join(value)
            continue
        if following == "(":
            args = []
            position += 2
            while position < count and tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < count and tokens[position] == "\n" and "{" in tokens[position + 1:position + 2]:
                position += 1
            if position < count and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = args
            continue
        raise BreakdownError(f"{source}: Liberty text not understood near '{' '.join(tokens[position:position + 6])}'")
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.replace("\\", " ").strip()) if value]


class Library:
    def __init__(self, path, text):
        self.path = path
        header = text[:CELL_START.search(text).start()] if CELL_START.search(text) else text
        time_match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', header)
        voltage_match = re.search(r'voltage_unit\s*:\s*"1(m?V)"', header)
        capacitance_match = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", header, re.IGNORECASE)
        if not (time_match and voltage_match and capacitance_match):
            raise BreakdownError(f"{path}: time, voltage or capacitance unit not found")
        self.time_ps = {"ps": 1.0, "ns": 1000.0}[time_match.group(1)]
        self.energy_j = {"ff": 1e-15, "pf": 1e-12}[capacitance_match.group(1).lower()] \
            * {"V": 1.0, "mV": 1e-3}[voltage_match.group(1)]
        self.templates = {}
        for match in re.finditer(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", header):
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(2))
            if index:
                self.templates[match.group(1)] = numbers(index.group(1))
        self.cell_text = {}
        starts = list(CELL_START.finditer(text))
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            self.cell_text[match.group(1)] = text[match.start():end]


class Cell:
    def __init__(self, name, library, group):
        self.name = name
        self.library = library
        self.directions = {}
        self.functions = {}
        self.clock_pins = []
        self.power_groups = {}
        for pin in group.children("pin") + [pin for bus in group.children("bus") for pin in bus.children("pin")]:
            for pin_name in pin.args:
                self.directions[pin_name] = pin.attributes.get("direction", "")
                if "function" in pin.attributes:
                    self.functions[pin_name] = pin.attributes["function"]
                if pin.attributes.get("clock") == "true":
                    self.clock_pins.append(pin_name)
                    self.power_groups[pin_name] = pin.children("internal_power")
        for bus in group.children("bus"):
            for pin_name in bus.args:
                self.directions[pin_name] = bus.attributes.get("direction", "")
        self.sequential = bool(group.children("ff") or group.children("latch") or group.children("statetable")
                               or group.children("ff_bank") or group.children("latch_bank"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.memory = bool(group.children("memory"))
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        self.buffer_input = None
        if not self.sequential and not self.clock_gate and len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
            if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
                self.buffer_input = inputs[0]

    def direction(self, pin):
        base = pin.split("[")[0]
        return self.directions.get(pin) or self.directions.get(base)

    def table_value(self, table, slew_ps):
        values = table.attributes.get("values", ["0"])
        values = numbers(" ".join(values) if isinstance(values, list) else values)
        if len(values) == 1:
            return values[0]
        index = table.attributes.get("index_1")
        index = numbers(index[0]) if index else self.library.templates.get(table.args[0] if table.args else "")
        if not index or len(index) != len(values):
            raise BreakdownError(f"{self.library.path}: {self.name}: power table without a matching index_1")
        slew = slew_ps / self.library.time_ps
        if slew <= index[0]:
            low = 0
        elif slew >= index[-1]:
            low = len(index) - 2
        else:
            low = max(number for number in range(len(index) - 1) if index[number] <= slew)
        span = index[low + 1] - index[low]
        return values[low] + (values[low + 1] - values[low]) * (slew - index[low]) / span


def read_libraries(paths, used_cells):
    libraries = []
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                libraries.append(Library(path, handle.read()))
        except OSError as error:
            raise BreakdownError(f"{path}: {error.strerror or error}")
    cells = {}
    for name in used_cells:
        library = next((library for library in libraries if name in library.cell_text), None)
        if library is None:
            raise BreakdownError(f"cell {name} of the netlist is in none of the Liberty files")
        root = parse_groups(library.cell_text[name], library.path)
        groups = root.children("cell")
        if not groups:
            raise BreakdownError(f"{library.path}: cell {name} not parsed")
        cells[name] = Cell(name, library, groups[0])
    return cells


# Liberty 'when' expressions: chance that they hold, with each pin high for its duty independently

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!()*&|+^']|1|0)")


@functools.lru_cache(maxsize=None)
def when_terms(expression):
    """Names of a condition and the assignments of them under which it holds."""
    tokens = WHEN_TOKEN.findall(expression)
    if "".join(tokens).replace(" ", "") != expression.replace(" ", ""):
        raise BreakdownError(f"when expression not understood: {expression}")
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})

    def evaluate(values):
        position = 0

        def primary():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "!":
                value = not primary()
            elif token == "(":
                value = disjunction()
                position += 1
            elif token in ("1", "0"):
                value = token == "1"
            else:
                value = values[token]
            while position < len(tokens) and tokens[position] == "'":
                position += 1
                value = not value
            return value

        def conjunction():
            nonlocal position
            value = primary()
            while position < len(tokens) and tokens[position] in ("*", "&"):
                position += 1
                value = primary() and value
            return value

        def exclusive():
            nonlocal position
            value = conjunction()
            while position < len(tokens) and tokens[position] == "^":
                position += 1
                value = conjunction() != value
            return value

        def disjunction():
            nonlocal position
            value = exclusive()
            while position < len(tokens) and tokens[position] in ("+", "|"):
                position += 1
                value = exclusive() or value
            return value

        return disjunction()

    terms = [states for states in itertools.product((False, True), repeat=len(names))
             if evaluate(dict(zip(names, states)))]
    return names, terms


def when_probability(expression, duties):
    names, terms = when_terms(expression)
    probability = 0.0
    for states in terms:
        weight = 1.0
        for name, state in zip(names, states):
            weight *= duties[name] if state else 1.0 - duties[name]
        probability += weight
    return probability


# routed netlist

ESCAPED = r"\\\S+\s"
PLAIN = r"[A-Za-z_][\w$]*(?:\s*\[\d+\])?"
CONNECTION_START = re.compile(r"\.(\w+)\s*\(")
ELEMENT = re.compile(r"\s*(" + ESCAPED + r"|" + PLAIN + r"|\d+'[bBhHdD][0-9a-fA-FxXzZ]+)\s*$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def split_outside_escapes(text, separator):
    parts = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            escaped = not character.isspace()
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == separator:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


def parse_connections(body, where):
    """Pin to net of one instance; a concatenation gives its bits from the highest down."""
    connections = {}
    position = 0
    length = len(body)
    while True:
        while position < length and (body[position].isspace() or body[position] == ","):
            position += 1
        if position >= length:
            return connections
        match = CONNECTION_START.match(body, position)
        if not match:
            raise BreakdownError(f"{where}: connection not understood: {body[position:position + 60]}")
        pin = match.group(1)
        position = match.end()
        start = position
        escaped = False
        while position < length:
            character = body[position]
            if escaped:
                escaped = not character.isspace()
            elif character == "\\":
                escaped = True
            elif character == ")":
                break
            position += 1
        if position >= length:
            raise BreakdownError(f"{where}: connection of {pin} not closed")
        content = body[start:position].strip()
        position += 1
        if not content:
            continue
        if content.startswith("{") and content.endswith("}"):
            elements = split_outside_escapes(content[1:-1], ",")
            bits = [f"{pin}[{len(elements) - 1 - index}]" for index in range(len(elements))]
        else:
            elements = [content]
            bits = [pin]
        for bit, element in zip(bits, elements):
            element_match = ELEMENT.match(element + " ")
            if not element_match:
                raise BreakdownError(f"{where}: net of {bit} not understood: {element.strip()[:60]}")
            if not re.match(r"\d+'", element_match.group(1)):
                connections[bit] = net_name(element_match.group(1))


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    instances = {}
    aliases = []
    inputs = []
    outputs = []
    for number, statement in enumerate(re.split(r";", text)):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        head = statement.split(None, 1)[0]
        if head == "module":
            continue
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)$", statement)
            if not match:
                raise BreakdownError(f"{path}: declaration not understood: {statement[:120]}")
            name = net_name(match.group(5))
            bits = [name]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            if head == "input":
                inputs.extend(bits)
            elif head == "output":
                outputs.extend(bits)
            continue
        if head == "assign":
            match = re.match(r"assign\s+(" + ESCAPED + "|" + PLAIN + r")\s*=\s*(" + ESCAPED + "|" + PLAIN + r")\s*$",
                             statement + " ")
            if not match:
                raise BreakdownError(f"{path}: assignment not understood: {statement[:120]}")
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            raise BreakdownError(f"{path}: statement not understood: {statement[:120]}")
        name = net_name(match.group(2))
        instances[name] = (match.group(1), parse_connections(match.group(3), f"{path}: {name}"))
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances, aliases, inputs, outputs


class Nets:
    """Connectivity with the netlist's assignments folded in."""

    def __init__(self, instances, aliases, cells):
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                parent[name] = parent.get(parent[name], parent[name])
                name = parent[name]
            return name

        for left, right in aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.inputs_of = collections.defaultdict(list)
        self.outputs_of = collections.defaultdict(list)
        for name, (cell_name, connections) in instances.items():
            cell = cells[cell_name]
            for pin, net in connections.items():
                net = find(net)
                direction = cell.direction(pin)
                if direction == "output":
                    self.drivers[net].append((name, pin))
                    self.outputs_of[name].append(net)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                    self.inputs_of[name].append((pin, net))
                elif direction != "inout":
                    raise BreakdownError(f"pin {pin} of {cell_name} ({name}) has no direction in Liberty")


def unit_of_name(name):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    if not parts or not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_multiply_add_array":
        if len(parts) > 2 and (parts[1].startswith("u_") or parts[1].startswith(("multiplier[", "adder["))):
            return f"u_multiply_add_array.{parts[1]}"
        return "u_multiply_add_array"
    return parts[0]


def trace_clock_network(ports, instances, cells, nets):
    """Cells that carry a clock onward (buffers, inverters, clock gates) and the pins the clocks end at."""
    network = set()
    sinks = []
    queue = collections.deque(nets.find(port) for port in ports)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for name, pin in nets.loads[net]:
            cell = cells[instances[name][0]]
            through = (cell.buffer_input == pin) or (cell.clock_gate and pin in cell.clock_pins)
            if not through:
                sinks.append((name, pin))
                continue
            network.add(name)
            for output in nets.outputs_of[name]:
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return network, sinks


def attribute_units(instances, nets, known, skip):
    """Unit of each unnamed cell.

    Each one goes to the unit of the nearest named cell in its fan-out (the
    flip-flops, memories and clock gates that its logic feeds), counted in
    cells passed through; where several units are equally near, the one
    with most connections at that distance wins, then the first by name.
    Cells whose fan-out reaches no named cell (port and scan outputs) go by
    the nearest in their fan-in in the same way.
    """
    units = dict(known)

    def spread(frontier, neighbours):
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in neighbours(name):
                    if other not in units and other not in skip and other in instances:
                        votes[other][units[name]] += 1
            for other, counter in votes.items():
                units[other] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
            frontier = list(votes)

    def fan_in(name):
        for _, net in nets.inputs_of[name]:
            for driver, _ in nets.drivers[net]:
                yield driver

    def fan_out(name):
        for net in nets.outputs_of[name]:
            for load, _ in nets.loads[net]:
                yield load

    spread(sorted(known), fan_in)
    by_fan_out = len(units) - len(known)
    spread(sorted(units), fan_out)
    return units, by_fan_out, len(units) - len(known) - by_fan_out


def clock_pin_energies(cell, pin, slew_ps):
    """(condition, joules) of each internal_power group of a clock pin, averaged over rise and fall."""
    key = (cell.name, pin, slew_ps)
    if key not in ENERGY_CACHE:
        energies = []
        for group in cell.power_groups[pin]:
            if "related_pin" in group.attributes:
                continue
            energy = 0.0
            for kind in ("rise_power", "fall_power"):
                tables = group.children(kind)
                if tables:
                    energy += cell.table_value(tables[0], slew_ps)
            energies.append((group.attributes.get("when"), energy / 2.0 * cell.library.energy_j))
        ENERGY_CACHE[key] = energies
    return ENERGY_CACHE[key]


ENERGY_CACHE = {}


def clock_pin_power(name, cell, activity, slew_ps):
    """Internal power that the clock pins of one cell draw, in watts."""
    total = 0.0
    for pin in cell.clock_pins:
        key = f"{name}.{pin}"
        if key not in activity:
            raise BreakdownError(f"no activity for clock pin {key}")
        density = activity[key][0]
        for when, energy in clock_pin_energies(cell, pin, slew_ps):
            duty = 1.0
            if when:
                names, _ = when_terms(when)
                duties = {}
                for other in names:
                    if f"{name}.{other}" not in activity:
                        raise BreakdownError(f"no activity for pin {name}.{other} in the condition '{when}'")
                    duties[other] = activity[f"{name}.{other}"][1]
                duty = when_probability(when, duties)
            total += energy * duty * density
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--netlist", required=True, help="routed netlist (6_final.v)")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the TT corner")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"], help="clock ports")
    parser.add_argument("--clock-slew-ps", type=float, default=24.0,
                        help="slew at which the clock pins' energy is read from Liberty")
    parser.add_argument("--run", default="", help="name of the run, for the header")
    parser.add_argument("--csv", help="write the tables here as well")
    args = parser.parse_args()

    try:
        tables, header = breakdown(args)
    except BreakdownError as error:
        print(f"power breakdown: FAIL: {error}")
        return 1

    print(header)
    for title, rows, columns in tables:
        print()
        print(title)
        widths = [max(len(str(row[0])) for row in rows)] + [12] * (len(columns) - 1)
        print("  ".join(column.ljust(widths[0]) if index == 0 else column.rjust(widths[index])
                        for index, column in enumerate(columns)))
        for row in rows:
            cells = [str(row[0]).ljust(widths[0])]
            for index, value in enumerate(row[1:], start=1):
                text = f"{value:d}" if isinstance(value, int) else f"{value:.3f}"
                cells.append(text.rjust(widths[index]))
            print("  ".join(cells))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "row", "cells", "internal_mw", "switching_mw", "leakage_mw", "fixed_mw",
                             "total_mw", "share_pct"])
            for title, rows, columns in tables:
                key = title.split(":")[0]
                for row in rows:
                    record = dict(zip(columns, row))
                    writer.writerow([key, row[0], record.get("cells", ""),
                                     *(f"{record[column]:.6f}" if column in record else ""
                                       for column in ("internal_mw", "switching_mw", "leakage_mw", "fixed_mw",
                                                      "total_mw", "share_pct"))])
    return 0


def breakdown(args):
    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        power_mw = float(figures["power_mw"])
        macro_power_mw = float(figures["macro_power_mw"])
        clock_power_mw = float(figures.get("clock_power_mw", "nan"))
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise BreakdownError(f"{args.report}: no power figures ({error})")
    try:
        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"{args.limits}: no [power] macro_mw ({error})")

    instances, aliases, _, _ = read_netlist(args.netlist)
    cells = read_libraries(args.libs, sorted({cell for cell, _ in instances.values()}))
    nets = Nets(instances, aliases, cells)

    for name, (cell, _) in instances.items():
        if name not in rows:
            raise BreakdownError(f"instance {name} of the netlist is not in {args.instances}")
        if rows[name][0] != cell:
            raise BreakdownError(f"instance {name} is a {cell} in the netlist and a {rows[name][0]} in {args.instances}")

    clock_network, sinks = trace_clock_network(args.clocks, instances, cells, nets)
    stray_sinks = [(name, pin) for name, pin in sinks if pin not in cells[instances[name][0]].clock_pins]

    # names that carry their unit: the registers, memories and clock gates that synthesis kept
    known = {}
    for name in instances:
        unit = unit_of_name(name)
        if unit and name not in clock_network:
            known[name] = unit
    skip = set(clock_network)
    units, by_fan_out, by_fan_in = attribute_units(instances, nets, known, skip)
    unattributed_names = []

    unit_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    kind_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    clock_rows = collections.defaultdict(float)
    unattributed_cells = 0
    unattributed_w = 0.0
    fixed_total = 0.0
    memory_rows_w = 0.0
    clock_pin_capped = 0

    def add(table, key, count, internal, switching, leakage, fixed):
        row = table[key]
        row[0] += count
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += fixed

    for name, (cell_name, internal, switching, leakage, total) in rows.items():
        if name not in instances:
            if total != 0.0:
                add(unit_rows, OTHER, 1, internal, switching, leakage, 0.0)
                add(kind_rows, "other logic", 1, internal, switching, leakage, 0.0)
                clock_rows["data: other cells"] += total
                unattributed_cells += 1
                unattributed_w += total
            else:
                add(unit_rows, PHYSICAL, 1, 0.0, 0.0, 0.0, 0.0)
                add(kind_rows, PHYSICAL, 1, 0.0, 0.0, 0.0, 0.0)
            continue
        cell = cells[cell_name]
        fixed = 0.0
        if cell.memory or cell_name in macro_mw:
            if cell_name not in macro_mw:
                raise BreakdownError(f"memory {name} ({cell_name}) has no macro_mw in {args.limits}")
            fixed = float(macro_mw[cell_name]) * 1e-3
            fixed_total += fixed
            memory_rows_w += total

        if name in clock_network:
            unit = units.get(name) or unit_of_name(name) if cell.clock_gate else CLOCK_TREE
            unit = unit or CLOCK_TREE
        else:
            unit = units.get(name)
        if unit is None:
            unit = OTHER
            unattributed_names.append(name)
            unattributed_cells += 1
            unattributed_w += total
        add(unit_rows, unit, 1, internal, switching, leakage, fixed)

        clock_pin = 0.0
        if (cell.sequential or cell.memory) and not cell.clock_gate and cell.clock_pins:
            clock_pin = clock_pin_power(name, cell, activity, args.clock_slew_ps)
            if clock_pin > internal:
                clock_pin_capped += 1
                clock_pin = internal

        if cell.memory or cell_name in macro_mw:
            add(kind_rows, "memories: fixed macro_mw", 0, 0.0, 0.0, 0.0, fixed)
            add(kind_rows, "memories: clock pin", 1, clock_pin, 0.0, 0.0, 0.0)
            add(kind_rows, "memories: other pins and leakage", 0, internal - clock_pin, switching, leakage, 0.0)
            clock_rows["clock: memory clock pins"] += clock_pin
            clock_rows["data: memories, the rest and macro_mw"] += total - clock_pin + fixed
        elif cell.clock_gate:
            add(kind_rows, "clock gates", 1, internal, switching, leakage, 0.0)
            clock_rows["clock: clock gates"] += total
        elif name in clock_network:
            add(kind_rows, "clock tree buffers and inverters", 1, internal, switching, leakage, 0.0)
            clock_rows["clock: tree buffers and inverters"] += total
        elif cell.sequential:
            add(kind_rows, "flip-flops and latches", 1, internal, switching, leakage, 0.0)
            clock_rows["clock: flip-flop and latch clock pins"] += clock_pin
            clock_rows["data: flip-flops and latches, the rest"] += total - clock_pin
        elif HOLD_PATTERN.match(name):
            add(kind_rows, "hold cells", 1, internal, switching, leakage, 0.0)
            clock_rows["data: other cells"] += total
        else:
            add(kind_rows, "other logic", 1, internal, switching, leakage, 0.0)
            clock_rows["data: other cells"] += total

    total_mw = (sum(row[4] for row in rows.values()) + fixed_total) * 1e3
    if abs(total_mw - power_mw) > TOLERANCE * power_mw:
        raise BreakdownError(f"instances and macro_mw add up to {total_mw:.3f} mW, the report gives {power_mw:.3f} mW")
    memory_mw = (memory_rows_w + fixed_total) * 1e3
    if abs(memory_mw - macro_power_mw) > TOLERANCE * macro_power_mw:
        raise BreakdownError(f"memories add up to {memory_mw:.3f} mW, the report's macro_power_mw is {macro_power_mw:.3f}")

    def unit_key(unit):
        if unit in UNIT_ORDER:
            return (0, UNIT_ORDER.index(unit), unit)
        return ({CLOCK_TREE: 2, OTHER: 3, PHYSICAL: 4}.get(unit, 1), 0, unit)

    def table_rows(table, order):
        result = []
        for key in order:
            count, internal, switching, leakage, fixed = table[key]
            row_total = internal + switching + leakage + fixed
            result.append((key, count, internal * 1e3, switching * 1e3, leakage * 1e3, fixed * 1e3, row_total * 1e3,
                           100.0 * row_total * 1e3 / total_mw))
        totals = [sum(row[index] for row in result) for index in range(1, 8)]
        totals[0] = int(totals[0])
        result.append(("total", *totals))
        for index, (name, figure) in enumerate((("cells", len(rows)), ("total_mw", total_mw))):
            column = 1 if name == "cells" else 6
            if abs(result[-1][column] - figure) > TOLERANCE * max(figure, 1):
                raise BreakdownError(f"the table's {name} add up to {result[-1][column]}, not {figure}")
        return result

    columns = ["row", "cells", "internal_mw", "switching_mw", "leakage_mw", "fixed_mw", "total_mw", "share_pct"]
    by_unit = table_rows(unit_rows, sorted(unit_rows, key=unit_key))
    kind_order = ["memories: fixed macro_mw", "memories: clock pin", "memories: other pins and leakage",
                  "flip-flops and latches", "clock gates", "clock tree buffers and inverters", "hold cells",
                  "other logic", PHYSICAL]
    by_kind = table_rows(kind_rows, [kind for kind in kind_order if kind in kind_rows])

    clock_order = ["clock: tree buffers and inverters", "clock: clock gates", "clock: flip-flop and latch clock pins",
                   "clock: memory clock pins", "data: flip-flops and latches, the rest",
                   "data: memories, the rest and macro_mw", "data: other cells"]
    clock_table = []
    clock_sum = 0.0
    for key in clock_order:
        value = clock_rows.get(key, 0.0) * 1e3
        clock_table.append((key, value, 100.0 * value / total_mw))
        if key.startswith("clock:"):
            clock_sum += value
    clock_table.append(("clock, all", clock_sum, 100.0 * clock_sum / total_mw))
    clock_table.append(("data, all", total_mw - clock_sum, 100.0 * (total_mw - clock_sum) / total_mw))
    check = sum(row[1] for row in clock_table[:len(clock_order)])
    if abs(check - total_mw) > TOLERANCE * total_mw:
        raise BreakdownError(f"clock and data add up to {check:.3f} mW, not {total_mw:.3f}")

    network_mw = (clock_rows["clock: tree buffers and inverters"] + clock_rows["clock: clock gates"]) * 1e3
    tree_names = [name for name in clock_network if not cells[instances[name][0]].clock_gate]
    unusual = [name for name in tree_names if not name.startswith(("clkbuf", "clkinv", "clkload"))]
    header = "\n".join([
        f"power breakdown{' of run ' + args.run if args.run else ''}: {total_mw:.3f} mW at TT on the workload run, "
        f"sign-off's per-instance power plus macro_mw per memory; unnamed cells go to the unit of the nearest named "
        f"cell in their fan-out, else in their fan-in; clock-pin power is Liberty's internal_power of the clock pin "
        f"at {args.clock_slew_ps:g} ps slew times the pin's toggle rate in the activity file",
        f"report: power_mw {power_mw:.3f}, macro_power_mw {macro_power_mw:.3f} = memory instances "
        f"{memory_rows_w * 1e3:.3f} + macro_mw {fixed_total * 1e3:.3f}, clock_power_mw {clock_power_mw:.3f}",
        f"clock network: {len(tree_names)} buffers and inverters and {len(clock_network) - len(tree_names)} clock gates "
        f"traced from {', '.join(args.clocks)} ({network_mw:.3f} mW), {len(unusual)} of them not named clk*; "
        f"{len(sinks)} clock pins reached, {len(stray_sinks)} of them not Liberty clock pins",
        f"units: {len(known)} cells by name, {by_fan_out} by fan-out, {by_fan_in} by fan-in; "
        f"unattributed: {unattributed_cells} cells, {unattributed_w * 1e3:.3f} mW"
        f"{' (' + ', '.join(sorted(unattributed_names)[:10]) + ')' if unattributed_names else ''}; "
        f"{clock_pin_capped} clock pins capped at their cell's internal power",
    ])
    tables = [
        ("by unit:", by_unit, columns),
        ("by kind:", by_kind, columns),
        ("clock and data:", clock_table, ["row", "total_mw", "share_pct"]),
    ]
    return tables, header


if __name__ == "__main__":
    sys.exit(main())
