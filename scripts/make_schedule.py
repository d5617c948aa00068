#!/usr/bin/env python3
"""Fixed modulo schedule of the multiply-add array, written to rtl/schedule_pkg.sv."""

import argparse
import pathlib
import sys

RECIPROCAL_LATENCY = 7
OPERATION_LATENCY = 4
VERTEX_OFFSET = 2
MULTIPLIER_COUNTS = range(4, 9)
MAX_MULTIPLIERS = 8
MAX_ADDERS = 6
MAX_INTERVAL = 10

# source bus: fixed direct sources, then the operand store registers
VERTEX_SOURCE = 0
MULTIPLY_SOURCE = 4
ADD_SOURCE = MULTIPLY_SOURCE + MAX_MULTIPLIERS
RECIPROCAL_SOURCE = ADD_SOURCE + MAX_ADDERS
STORE_SOURCE = RECIPROCAL_SOURCE + 1

COMPONENTS = "xyzw"

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "schedule_pkg.sv"

SEARCH_NODES = 200000
SHRINK_NODES = 20000
IMPROVE_ROUNDS = 40
MAX_EXTRA_OFFSET = 12


def interval(multipliers):
    return -(-39 // multipliers)


def adder_count(multipliers):
    return -(-2 * multipliers // 3)


class Operation:
    def __init__(self, kind, result, operand_a, operand_b, subtract=False):
        self.kind = kind
        self.result = result
        self.operands = [operand_a, operand_b]
        self.subtract = subtract

    def text(self):
        symbol = {"multiply": "*", "add": "-" if self.subtract else "+"}[self.kind]
        return f"{self.result} = {self.operands[0]} {symbol} {self.operands[1]}"


def build_operations():
    operations = []

    def multiply(result, a, b):
        operations.append(Operation("multiply", result, a, b))
        return result

    def add(result, a, b, subtract=False):
        operations.append(Operation("add", result, a, b, subtract))
        return result

    # cofactors, row i of the adjugate
    for i in range(3):
        j = (i + 1) % 3
        k = (i + 2) % 3
        terms = {
            "a": (("y", j, "w", k), ("w", j, "y", k)),
            "b": (("w", j, "x", k), ("x", j, "w", k)),
            "c": (("x", j, "y", k), ("y", j, "x", k)),
        }
        for name, pair in terms.items():
            products = []
            for first, first_vertex, second, second_vertex in pair:
                a = f"{first}{first_vertex}"
                b = f"{second}{second_vertex}"
                products.append(multiply(a + b, a, b))
            add(f"{name}{i}", products[0], products[1], subtract=True)

    # determinant
    for i in range(3):
        multiply(f"x{i}a{i}", f"x{i}", f"a{i}")
    add("det01", "x0a0", "x1a1")
    add("det", "det01", "x2a2")

    # barycentric planes
    for i in range(3):
        for name in "abc":
            multiply(f"p{name}{i}", f"{name}{i}", "r")

    # 1/w plane
    for name in "abc":
        add(f"w{name}01", f"p{name}0", f"p{name}1")
        add(f"w{name}", f"w{name}01", f"p{name}2")

    # z/w plane
    for name in "abc":
        for i in range(3):
            multiply(f"z{i}p{name}{i}", f"z{i}", f"p{name}{i}")
        add(f"z{name}01", f"z0p{name}0", f"z1p{name}1")
        add(f"z{name}", f"z{name}01", f"z2p{name}2")

    return operations


RESULTS = (
    [f"{name}{i}" for i in range(3) for name in "abc"]
    + [f"p{name}{i}" for i in range(3) for name in "abc"]
    + ["wa", "wb", "wc", "za", "zb", "zc"]
)

OPERATIONS = build_operations()
PRODUCER = {operation.result: index for index, operation in enumerate(OPERATIONS)}
CONSUMERS = {}
for _index, _operation in enumerate(OPERATIONS):
    for _operand in _operation.operands:
        CONSUMERS.setdefault(_operand, []).append(_index)
VERTEX_VALUES = [f"{c}{n}" for n in range(3) for c in COMPONENTS]


def topological_order():
    order = []
    placed = set(VERTEX_VALUES)
    pending = list(range(len(OPERATIONS)))
    while pending:
        progress = []
        for index in pending:
            if all(operand in placed for operand in OPERATIONS[index].operands):
                progress.append(index)
        if not progress:
            raise RuntimeError("operation graph has a cycle")
        for index in progress:
            order.append(index)
            placed.add(OPERATIONS[index].result)
            if OPERATIONS[index].result == "det":
                placed.add("r")
        pending = [index for index in pending if index not in progress]
    return order


TOPOLOGICAL = topological_order()


def available(value, times):
    """Offset at which a value can first be selected, or None if not yet placed."""
    if value in VERTEX_VALUES:
        return VERTEX_OFFSET + int(value[1])
    if value == "r":
        start = times.get(PRODUCER["det"])
        return None if start is None else start + OPERATION_LATENCY + RECIPROCAL_LATENCY
    start = times.get(PRODUCER[value])
    return None if start is None else start + OPERATION_LATENCY


def earliest_starts():
    times = {}
    for index in TOPOLOGICAL:
        times[index] = max(available(v, times) for v in OPERATIONS[index].operands)
    return times


def latest_starts(result_offset):
    """Latest start of each operation so that every result is ready at result_offset - 1."""
    latest = {}
    for index in reversed(TOPOLOGICAL):
        result = OPERATIONS[index].result
        bound = result_offset - 1 - OPERATION_LATENCY if result in RESULTS else 10 ** 6
        consumers = CONSUMERS.get(result, [])
        if result == "det":
            consumers = CONSUMERS["r"]
            delay = RECIPROCAL_LATENCY
        else:
            delay = 0
        for consumer in consumers:
            bound = min(bound, latest[consumer] - OPERATION_LATENCY - delay)
        latest[index] = bound
    return latest


class Schedule:
    def __init__(self, multipliers, times):
        self.multipliers = multipliers
        self.adders = adder_count(multipliers)
        self.interval = interval(multipliers)
        self.times = dict(times)
        self.result_offset = max(available(v, self.times) for v in RESULTS) + 1
        self.assign_units()
        self.build_store()
        self.build_ports()

    def units(self, kind):
        return self.multipliers if kind == "multiply" else self.adders

    def value_available(self, value):
        return available(value, self.times)

    def last_use(self, value):
        uses = [self.times[c] for c in CONSUMERS.get(value, [])]
        if value in RESULTS:
            uses.append(self.result_offset)
        return max(uses) if uses else self.value_available(value)

    def registers(self, value):
        life = self.last_use(value) - self.value_available(value)
        return -(-life // self.interval) if life > 0 else 0

    def assign_units(self):
        """Place the operations of each phase on units, keeping operand sources few per port."""
        self.unit = {}
        self.swapped = {}
        for kind in ("multiply", "add"):
            for phase in range(self.interval):
                members = [i for i in self.times if OPERATIONS[i].kind == kind and self.times[i] % self.interval == phase]
                if len(members) > self.units(kind):
                    raise RuntimeError(f"phase {phase} holds {len(members)} {kind} operations")
                for unit, index in enumerate(sorted(members, key=lambda i: OPERATIONS[i].result)):
                    self.unit[index] = unit
                    self.swapped[index] = False
        best = self.mux_cost()
        for _ in range(IMPROVE_ROUNDS):
            improved = False
            for index in sorted(self.times):
                kind = OPERATIONS[index].kind
                phase = self.times[index] % self.interval
                for unit in range(self.units(kind)):
                    other = [i for i in self.times if OPERATIONS[i].kind == kind and self.times[i] % self.interval == phase and self.unit[i] == unit]
                    previous = self.unit[index]
                    if unit == previous:
                        continue
                    self.unit[index] = unit
                    for i in other:
                        self.unit[i] = previous
                    cost = self.mux_cost()
                    if cost < best:
                        best = cost
                        improved = True
                    else:
                        self.unit[index] = previous
                        for i in other:
                            self.unit[i] = unit
                if not OPERATIONS[index].subtract:
                    self.swapped[index] = not self.swapped[index]
                    cost = self.mux_cost()
                    if cost < best:
                        best = cost
                        improved = True
                    else:
                        self.swapped[index] = not self.swapped[index]
            if not improved:
                break

    def operands(self, index):
        operands = OPERATIONS[index].operands
        return list(reversed(operands)) if self.swapped[index] else list(operands)

    def source_key(self, value, offset):
        """The place an operation at this offset reads a value from."""
        ready = self.value_available(value)
        if offset < ready:
            raise RuntimeError(f"{value} read at {offset} before it is ready at {ready}")
        if offset == ready:
            return ("direct", self.direct_source(value))
        return ("store", value, (offset - ready - 1) // self.interval)

    def mux_cost(self):
        sources = {}
        for index, offset in self.times.items():
            kind = OPERATIONS[index].kind
            for operand, value in enumerate(self.operands(index)):
                sources.setdefault((kind, self.unit[index], operand), set()).add(self.source_key(value, offset))
        return sum(len(s) for s in sources.values())

    def direct_source(self, value):
        if value in VERTEX_VALUES:
            return VERTEX_SOURCE + COMPONENTS.index(value[0])
        if value == "r":
            return RECIPROCAL_SOURCE
        index = PRODUCER[value]
        base = MULTIPLY_SOURCE if OPERATIONS[index].kind == "multiply" else ADD_SOURCE
        return base + self.unit[index]

    def build_store(self):
        self.store = []
        self.store_index = {}
        values = VERTEX_VALUES + ["r"] + [operation.result for operation in OPERATIONS]
        for value in values:
            for copy in range(self.registers(value)):
                if copy == 0:
                    source = self.direct_source(value)
                else:
                    source = STORE_SOURCE + self.store_index[(value, copy - 1)]
                self.store_index[(value, copy)] = len(self.store)
                phase = self.value_available(value) % self.interval
                self.store.append({"value": value, "copy": copy, "source": source, "phase": phase})

    def bus_index(self, value, offset):
        key = self.source_key(value, offset)
        if key[0] == "direct":
            return self.direct_source(value)
        return STORE_SOURCE + self.store_index[(value, key[2])]

    def build_ports(self):
        """Per operand port: the distinct bus sources and the choice in each phase."""
        self.port_sources = {}
        self.port_select = {}
        self.port_subtract = {}
        for index in sorted(self.times, key=lambda i: (self.times[i], i)):
            operation = OPERATIONS[index]
            offset = self.times[index]
            phase = offset % self.interval
            unit = self.unit[index] + (0 if operation.kind == "multiply" else MAX_MULTIPLIERS)
            for operand, value in enumerate(self.operands(index)):
                port = 2 * unit + operand
                source = self.bus_index(value, offset)
                sources = self.port_sources.setdefault(port, [])
                if source not in sources:
                    sources.append(source)
                self.port_select[(port, phase)] = sources.index(source)
            if operation.kind == "add":
                self.port_subtract[(self.unit[index], phase)] = int(operation.subtract)

    def store_bits(self):
        return 32 * len(self.store)

    def mux_widths(self):
        return {port: len(sources) for port, sources in self.port_sources.items()}

    def det_adder(self):
        return self.unit[PRODUCER["det"]]

    def det_offset(self):
        return self.value_available("det")


def dependences():
    """Pairs of producing and consuming operation with the least distance of their offsets."""
    edges = []
    for consumer, operation in enumerate(OPERATIONS):
        for value in operation.operands:
            if value in VERTEX_VALUES:
                continue
            if value == "r":
                edges.append((PRODUCER["det"], consumer, OPERATION_LATENCY + RECIPROCAL_LATENCY))
            else:
                edges.append((PRODUCER[value], consumer, OPERATION_LATENCY))
    return edges


EDGES = dependences()


def lifetime_limits(limits, result_offset, period):
    """Bounds and distances that keep each value within its number of register copies."""
    low = {}
    high = {}
    distances = []
    for value, copies in limits.items():
        span = copies * period
        if value in VERTEX_VALUES:
            for consumer in CONSUMERS[value]:
                high[consumer] = min(high.get(consumer, result_offset), available(value, {}) + span)
            continue
        producer = PRODUCER["det" if value == "r" else value]
        lag = OPERATION_LATENCY + (RECIPROCAL_LATENCY if value == "r" else 0)
        for consumer in CONSUMERS.get(value, []):
            distances.append((producer, consumer, span + lag))
        if value in RESULTS:
            low[producer] = max(low.get(producer, 0), result_offset - span - lag)
    return low, high, distances


def feasible(multipliers, result_offset, node_limit, limits=None):
    """Depth-first placement with bound propagation under modulo reservation."""
    period = interval(multipliers)
    capacity = {"multiply": multipliers, "add": adder_count(multipliers)}
    count = len(OPERATIONS)
    low = [0] * count
    high = [result_offset] * count
    for index, operation in enumerate(OPERATIONS):
        for value in operation.operands:
            if value in VERTEX_VALUES:
                low[index] = max(low[index], available(value, {}))
        if operation.result in RESULTS:
            high[index] = result_offset - 1 - OPERATION_LATENCY
    extra_low, extra_high, distances = lifetime_limits(limits or {}, result_offset, period)
    for index, bound in extra_low.items():
        low[index] = max(low[index], bound)
    for index, bound in extra_high.items():
        high[index] = min(high[index], bound)
    kinds = [operation.kind for operation in OPERATIONS]
    nodes = [0]

    def choices(index, low, high, used):
        kind = kinds[index]
        return [t for t in range(low[index], high[index] + 1) if used[(kind, t % period)] < capacity[kind]]

    def propagate(low, high, used, placed):
        changed = True
        while changed:
            changed = False
            for producer, consumer, lag in EDGES:
                if low[consumer] < low[producer] + lag:
                    low[consumer] = low[producer] + lag
                    changed = True
                if high[producer] > high[consumer] - lag:
                    high[producer] = high[consumer] - lag
                    changed = True
            for first, second, distance in distances:
                if high[second] > high[first] + distance:
                    high[second] = high[first] + distance
                    changed = True
                if low[first] < low[second] - distance:
                    low[first] = low[second] - distance
                    changed = True
            for index in range(count):
                if low[index] > high[index]:
                    return False
                if index in placed:
                    continue
                options = choices(index, low, high, used)
                if not options:
                    return False
                if options[0] != low[index] or options[-1] != high[index]:
                    low[index] = options[0]
                    high[index] = options[-1]
                    changed = True
        return True

    def place(low, high, used, placed):
        nodes[0] += 1
        if nodes[0] > node_limit:
            return None
        if not propagate(low, high, used, placed):
            return None
        free = [i for i in range(count) if i not in placed]
        if not free:
            return {i: low[i] for i in range(count)}
        index = min(free, key=lambda i: (len(choices(i, low, high, used)), low[i], i))
        for offset in choices(index, low, high, used):
            next_low = list(low)
            next_high = list(high)
            next_used = dict(used)
            next_low[index] = offset
            next_high[index] = offset
            next_used[(kinds[index], offset % period)] += 1
            found = place(next_low, next_high, next_used, placed | {index})
            if found is not None:
                return found
            if nodes[0] > node_limit:
                return None
        return None

    used = {(kind, phase): 0 for kind in capacity for phase in range(period)}
    return place(low, high, used, frozenset())


def lower_bound():
    times = earliest_starts()
    return max(available(v, times) for v in RESULTS) + 1


def copies(multipliers, times, result_offset):
    """Operand store registers of each value, before units are assigned."""
    period = interval(multipliers)
    counts = {}
    for value in VERTEX_VALUES + ["r"] + [operation.result for operation in OPERATIONS]:
        uses = [times[c] for c in CONSUMERS.get(value, [])]
        if value in RESULTS:
            uses.append(result_offset)
        life = max(uses) - available(value, times) if uses else 0
        counts[value] = -(-life // period) if life > 0 else 0
    return counts


def storage(multipliers, times):
    result_offset = max(available(v, times) for v in RESULTS) + 1
    return (result_offset, sum(copies(multipliers, times, result_offset).values()))


def shrink(multipliers, times, result_offset):
    """Take one register copy off one value at a time while a placement still exists."""
    limits = copies(multipliers, times, result_offset)
    improved = True
    while improved:
        improved = False
        for value in sorted(limits, key=lambda v: (-limits[v], v)):
            if limits[value] == 0:
                continue
            trial = dict(limits)
            trial[value] -= 1
            found = feasible(multipliers, result_offset, SHRINK_NODES, trial)
            if found is not None:
                times = found
                limits = copies(multipliers, times, result_offset)
                improved = True
    return times


def improve(multipliers, times, result_offset):
    """Move single operations inside their slack while storage shrinks."""
    period = interval(multipliers)
    capacity = {"multiply": multipliers, "add": adder_count(multipliers)}
    best = dict(times)
    best_cost = storage(multipliers, best)
    for _ in range(IMPROVE_ROUNDS):
        improved = False
        for index in TOPOLOGICAL:
            operation = OPERATIONS[index]
            low = max(available(v, best) for v in operation.operands)
            high = latest_starts(result_offset)[index]
            consumers = CONSUMERS.get("r" if operation.result == "det" else operation.result, [])
            delay = RECIPROCAL_LATENCY if operation.result == "det" else 0
            for consumer in consumers:
                high = min(high, best[consumer] - OPERATION_LATENCY - delay)
            for offset in range(low, high + 1):
                if offset == best[index]:
                    continue
                phase = offset % period
                load = sum(1 for i, t in best.items() if i != index and OPERATIONS[i].kind == operation.kind and t % period == phase)
                if load >= capacity[operation.kind]:
                    continue
                trial = dict(best)
                trial[index] = offset
                trial_cost = storage(multipliers, trial)
                if trial_cost < best_cost:
                    best = trial
                    best_cost = trial_cost
                    improved = True
        if not improved:
            break
    return best


def make_schedule(multipliers):
    result_offset = lower_bound()
    times = feasible(multipliers, result_offset, SEARCH_NODES)
    while times is None:
        result_offset += 1
        if result_offset > lower_bound() + MAX_EXTRA_OFFSET:
            raise RuntimeError(f"no schedule of {multipliers} multipliers within {MAX_EXTRA_OFFSET} cycles of the bound")
        times = feasible(multipliers, result_offset, SEARCH_NODES)
    best = improve(multipliers, shrink(multipliers, times, result_offset), result_offset)
    schedule = Schedule(multipliers, best)
    check(schedule)
    simulate(schedule)
    return schedule


def check(schedule):
    """Independent check of a finished schedule."""
    period = schedule.interval
    slots = set()
    for index, offset in schedule.times.items():
        operation = OPERATIONS[index]
        slot = (operation.kind, schedule.unit[index], offset % period)
        if slot in slots:
            raise RuntimeError(f"unit slot {slot} used twice")
        slots.add(slot)
        if schedule.unit[index] >= schedule.units(operation.kind):
            raise RuntimeError(f"{operation.text()} on a missing unit")
        for value in operation.operands:
            if available(value, schedule.times) > offset:
                raise RuntimeError(f"{operation.text()} at {offset} before its operand {value}")
    if len(schedule.times) != 62:
        raise RuntimeError("schedule does not hold 62 operations")
    for port, sources in schedule.port_sources.items():
        if len(sources) > period:
            raise RuntimeError(f"port {port} has {len(sources)} sources")


def simulate(schedule, issues=(0, 1, 3)):
    """Run the tables cycle by cycle on symbolic values for a few overlapping triangles."""
    period = schedule.interval
    starts = [frame * period for frame in issues]
    producing = {}
    for operation in OPERATIONS:
        operands = tuple(operation.operands)
        key = (operation.kind, operation.subtract, operands if operation.subtract else tuple(sorted(operands)))
        producing[key] = operation.result
    store = [None] * len(schedule.store)
    units = {}
    history = {}
    seen = set()
    last = starts[-1] + schedule.result_offset + 1
    for cycle in range(last + 1):
        phase = cycle % period
        bus = {}
        for triangle, start in enumerate(starts):
            vertex = cycle - start - VERTEX_OFFSET
            if 0 <= vertex < 3:
                for component, name in enumerate(COMPONENTS):
                    bus[VERTEX_SOURCE + component] = (triangle, f"{name}{vertex}")
        for (kind, unit), value in units.get(cycle, {}).items():
            bus[(MULTIPLY_SOURCE if kind == "multiply" else ADD_SOURCE) + unit] = value
        divisor = history.get(cycle - RECIPROCAL_LATENCY, {}).get(ADD_SOURCE + schedule.det_adder())
        if divisor is not None and divisor[1] == "det":
            bus[RECIPROCAL_SOURCE] = (divisor[0], "r")
        for index, value in enumerate(store):
            bus[STORE_SOURCE + index] = value
        history[cycle] = bus

        # operand selects, then the units three cycles on
        for kind, count, base in (("multiply", schedule.multipliers, 0), ("add", schedule.adders, MAX_MULTIPLIERS)):
            for unit in range(count):
                chosen = []
                for side in range(2):
                    port = 2 * (base + unit) + side
                    choice = schedule.port_select.get((port, phase))
                    chosen.append(None if choice is None else bus.get(schedule.port_sources[port][choice]))
                subtract = bool(schedule.port_subtract.get((unit, phase), 0)) if kind == "add" else False
                if chosen[0] is None or chosen[1] is None or chosen[0][0] != chosen[1][0]:
                    continue
                operands = (chosen[0][1], chosen[1][1])
                key = (kind, subtract, operands if subtract else tuple(sorted(operands)))
                if key in producing:
                    triangle = chosen[0][0]
                    units.setdefault(cycle + OPERATION_LATENCY, {})[(kind, unit)] = (triangle, producing[key])
                    seen.add((triangle, producing[key], cycle - starts[triangle]))

        # results and store shifts at the end of the cycle
        for triangle, start in enumerate(starts):
            for table, offset in (("result", schedule.result_offset), ("check", schedule.result_offset - 1)):
                if cycle - start != offset:
                    continue
                for value in RESULTS:
                    found = bus.get(schedule.bus_index(value, offset))
                    if found != (triangle, value):
                        raise RuntimeError(f"M {schedule.multipliers}: {table} source of {value} holds {found} at offset {offset}")
        store = [bus.get(register["source"]) if register["phase"] == phase else store[index]
                 for index, register in enumerate(schedule.store)]

    for triangle, start in enumerate(starts):
        for index, offset in schedule.times.items():
            if (triangle, OPERATIONS[index].result, offset) not in seen:
                raise RuntimeError(f"M {schedule.multipliers}: triangle {triangle} misses {OPERATIONS[index].text()} at {offset}")


def sv_list(values):
    return "'{" + ", ".join(str(v) for v in values) + "}"


def sv_table(name, rows):
    lines = [f"  localparam int {name} [{len(rows)}][{len(rows[0])}] = '{{"]
    for n, row in enumerate(rows):
        comma = "," if n < len(rows) - 1 else ""
        lines.append(f"    {sv_list(row)}{comma}")
    lines.append("  };")
    return lines


def package_text(schedules):
    max_store = max(len(s.store) for s in schedules)
    max_ports = 2 * (MAX_MULTIPLIERS + MAX_ADDERS)
    lines = [
        "// generated by scripts/make_schedule.py; edit the script and run it again, never this file",
        "package schedule_pkg;",
        "",
        f"  localparam int RECIPROCAL_LATENCY = {RECIPROCAL_LATENCY};",
        f"  localparam int MIN_MULTIPLIERS = {MULTIPLIER_COUNTS[0]};",
        f"  localparam int MAX_MULTIPLIERS = {MAX_MULTIPLIERS};",
        f"  localparam int MAX_ADDERS = {MAX_ADDERS};",
        f"  localparam int MAX_INTERVAL = {MAX_INTERVAL};",
        f"  localparam int MAX_STORE = {max_store};",
        f"  localparam int MAX_PORTS = {max_ports};",
        "  localparam int RESULTS = 24;",
        "",
        "  // source bus",
        f"  localparam int VERTEX_SOURCE = {VERTEX_SOURCE};",
        f"  localparam int MULTIPLY_SOURCE = {MULTIPLY_SOURCE};",
        f"  localparam int ADD_SOURCE = {ADD_SOURCE};",
        f"  localparam int RECIPROCAL_SOURCE = {RECIPROCAL_SOURCE};",
        f"  localparam int STORE_SOURCE = {STORE_SOURCE};",
        f"  localparam int MAX_SOURCES = {STORE_SOURCE + max_store};",
        "",
        "  // per multiplier count",
    ]
    lines += [
        "  localparam int RESULT_OFFSET_TABLE [5] = " + sv_list(s.result_offset for s in schedules) + ";",
        "  localparam int DET_OFFSET_TABLE [5] = " + sv_list(s.det_offset() for s in schedules) + ";",
        "  localparam int DET_ADDER_TABLE [5] = " + sv_list(s.det_adder() for s in schedules) + ";",
        "  localparam int STORE_COUNT_TABLE [5] = " + sv_list(len(s.store) for s in schedules) + ";",
        "",
        "  // per operand store register: bus source of its input and its shift phase",
    ]
    lines += sv_table("STORE_INPUT_TABLE", [[r["source"] for r in s.store] + [0] * (max_store - len(s.store)) for s in schedules])
    lines += sv_table("STORE_PHASE_TABLE", [[r["phase"] for r in s.store] + [0] * (max_store - len(s.store)) for s in schedules])
    lines += ["", "  // per operand port (2 unit + operand; adders from unit MAX_MULTIPLIERS)"]
    lines += sv_table("PORT_SOURCE_COUNT_TABLE", [[len(s.port_sources.get(p, [])) for p in range(max_ports)] for s in schedules])
    rows = []
    for s in schedules:
        row = []
        for port in range(max_ports):
            sources = s.port_sources.get(port, [])
            row += sources + [0] * (MAX_INTERVAL - len(sources))
        rows.append(row)
    lines += ["", "  // port p, choice j at index p * MAX_INTERVAL + j"]
    lines += sv_table("PORT_SOURCE_TABLE", rows)
    rows = []
    for s in schedules:
        row = []
        for port in range(max_ports):
            row += [s.port_select.get((port, phase), -1) for phase in range(MAX_INTERVAL)]
        rows.append(row)
    lines += ["", "  // port p, phase f at index p * MAX_INTERVAL + f; -1 leaves the operand at zero"]
    lines += sv_table("PORT_SELECT_TABLE", rows)
    rows = []
    for s in schedules:
        row = []
        for adder in range(MAX_ADDERS):
            row += [s.port_subtract.get((adder, phase), 0) for phase in range(MAX_INTERVAL)]
        rows.append(row)
    lines += ["", "  // adder a, phase f at index a * MAX_INTERVAL + f"]
    lines += sv_table("SUBTRACT_TABLE", rows)
    lines += ["", "  // coefficient q in plane layout order: bus source at the result offset and one cycle before"]
    lines += sv_table("RESULT_SOURCE_TABLE", [[s.bus_index(v, s.result_offset) for v in RESULTS] for s in schedules])
    lines += sv_table("CHECK_SOURCE_TABLE", [[s.bus_index(v, s.result_offset - 1) for v in RESULTS] for s in schedules])
    lines += [
        "",
        "  function automatic int interval(input int multipliers);",
        "    return (39 + multipliers - 1) / multipliers;",
        "  endfunction",
        "",
        "  function automatic int adder_count(input int multipliers);",
        "    return (2 * multipliers + 2) / 3;",
        "  endfunction",
        "",
        "  function automatic int result_offset(input int multipliers);",
        "    return RESULT_OFFSET_TABLE[multipliers - MIN_MULTIPLIERS];",
        "  endfunction",
        "",
        "  function automatic int det_offset(input int multipliers);",
        "    return DET_OFFSET_TABLE[multipliers - MIN_MULTIPLIERS];",
        "  endfunction",
        "",
        "  function automatic int det_adder(input int multipliers);",
        "    return DET_ADDER_TABLE[multipliers - MIN_MULTIPLIERS];",
        "  endfunction",
        "",
        "  function automatic int store_count(input int multipliers);",
        "    return STORE_COUNT_TABLE[multipliers - MIN_MULTIPLIERS];",
        "  endfunction",
        "",
        "  function automatic int store_input(input int multipliers, input int register);",
        "    return STORE_INPUT_TABLE[multipliers - MIN_MULTIPLIERS][register];",
        "  endfunction",
        "",
        "  function automatic int store_phase(input int multipliers, input int register);",
        "    return STORE_PHASE_TABLE[multipliers - MIN_MULTIPLIERS][register];",
        "  endfunction",
        "",
        "  function automatic int port_source_count(input int multipliers, input int port);",
        "    return PORT_SOURCE_COUNT_TABLE[multipliers - MIN_MULTIPLIERS][port];",
        "  endfunction",
        "",
        "  function automatic int port_source(input int multipliers, input int port, input int choice);",
        "    return PORT_SOURCE_TABLE[multipliers - MIN_MULTIPLIERS][port * MAX_INTERVAL + choice];",
        "  endfunction",
        "",
        "  function automatic int port_select(input int multipliers, input int port, input int phase);",
        "    return PORT_SELECT_TABLE[multipliers - MIN_MULTIPLIERS][port * MAX_INTERVAL + phase];",
        "  endfunction",
        "",
        "  function automatic int add_subtract(input int multipliers, input int adder, input int phase);",
        "    return SUBTRACT_TABLE[multipliers - MIN_MULTIPLIERS][adder * MAX_INTERVAL + phase];",
        "  endfunction",
        "",
        "  function automatic int result_source(input int multipliers, input int coefficient);",
        "    return RESULT_SOURCE_TABLE[multipliers - MIN_MULTIPLIERS][coefficient];",
        "  endfunction",
        "",
        "  function automatic int check_source(input int multipliers, input int coefficient);",
        "    return CHECK_SOURCE_TABLE[multipliers - MIN_MULTIPLIERS][coefficient];",
        "  endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


def print_table(schedule):
    rows = []
    for index, offset in schedule.times.items():
        operation = OPERATIONS[index]
        rows.append((offset, 0 if operation.kind == "multiply" else 1, schedule.unit[index], operation.text()))
    det = schedule.det_offset()
    rows.append((det, 2, 0, f"r = reciprocal(det), ready at {det + RECIPROCAL_LATENCY}"))
    rows.sort()
    print(f"M = {schedule.multipliers}, adders = {schedule.adders}, interval = {schedule.interval}, "
          f"result offset = {schedule.result_offset}")
    print(f"{'offset':>6}  {'phase':>5}  {'unit':<13} operation")
    for offset, kind, unit, text in rows:
        name = ["multiplier", "adder", "reciprocal"][kind] + ("" if kind == 2 else f" {unit}")
        print(f"{offset:>6}  {offset % schedule.interval:>5}  {name:<13} {text}")


def print_summary(schedules):
    print(f"{'M':>2} {'A':>2} {'I':>3} {'det':>4} {'r':>4} {'result':>7} {'store regs':>10} {'store bits':>10} "
          f"{'mux inputs':>10} {'widest mux':>10}")
    for s in schedules:
        widths = s.mux_widths().values()
        print(f"{s.multipliers:>2} {s.adders:>2} {s.interval:>3} {s.det_offset():>4} "
              f"{s.det_offset() + RECIPROCAL_LATENCY:>4} {s.result_offset:>7} {len(s.store):>10} "
              f"{s.store_bits():>10} {sum(widths):>10} {max(widths):>10}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed package")
    parser.add_argument("--table", type=int, metavar="M", help="print the schedule of M multipliers")
    parser.add_argument("--summary", action="store_true", help="print figures for every M")
    parser.add_argument("--output", type=pathlib.Path, default=PACKAGE_PATH)
    arguments = parser.parse_args()

    schedules = [make_schedule(m) for m in MULTIPLIER_COUNTS]
    text = package_text(schedules)

    if arguments.table is not None:
        if arguments.table not in MULTIPLIER_COUNTS:
            parser.error("M must be 4 to 8")
        print_table(schedules[arguments.table - MULTIPLIER_COUNTS[0]])
        return 0
    if arguments.summary:
        print_summary(schedules)
        return 0
    if arguments.check:
        if not arguments.output.is_file():
            print(f"error: {arguments.output} is missing", file=sys.stderr)
            return 1
        if arguments.output.read_text() != text:
            print(f"error: {arguments.output} differs from a fresh schedule; run scripts/make_schedule.py",
                  file=sys.stderr)
            return 1
        print(f"{arguments.output} is up to date")
        return 0
    arguments.output.write_text(text)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
