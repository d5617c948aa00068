#!/usr/bin/env python3
"""Length and inversion of each scan chain of a flat netlist, for the shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>\S)
""", re.VERBOSE)

DIRECTIONS = {"input", "output", "inout"}
TYPE_WORDS = {"wire", "reg", "logic", "signed", "unsigned", "var", "tri"}


class NetlistError(Exception):
    pass


def tokens_of(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(0) for match in TOKEN.finditer(text)]


def read_directions(paths):
    """Pin directions of every module in the cell models: {cell: {pin: dir}}."""
    cells = {}
    for path in paths:
        tokens = tokens_of(path)
        index = 0
        while index < len(tokens):
            if tokens[index] != "module":
                index += 1
                continue
            cell = tokens[index + 1]
            pins = cells.setdefault(cell, {})
            index += 2
            direction = None
            while index < len(tokens) and tokens[index] != "endmodule":
                token = tokens[index]
                if token in DIRECTIONS:
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif token == "[":
                    while tokens[index] != "]":
                        index += 1
                elif direction and token not in TYPE_WORDS and token != ",":
                    pins[token] = direction
                index += 1
    return cells


def net_list(tokens, index):
    """The nets of one connection expression; returns (nets, next index)."""
    nets = []
    depth = 0
    while True:
        token = tokens[index]
        if token in "({":
            depth += 1
        elif token in ")}":
            if depth == 0:
                return nets, index
            depth -= 1
        elif token in (",", ";", "=") and depth == 0:
            return nets, index
        elif token[0] == "\\" or re.match(r"[A-Za-z_]", token):
            name = token
            if tokens[index + 1] == "[" and token[0] != "\\":
                close = tokens.index("]", index)
                name += "[" + "".join(tokens[index + 2:close]) + "]"
                index = close
            nets.append(name)
        index += 1


class Netlist:
    def __init__(self, path, top, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.alias = {}
        tokens = tokens_of(path)
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        start = None
        for index in modules:
            if tokens[index + 1] == top:
                start = index
        if start is None:
            raise NetlistError(f"{path}: no module {top}")
        if len(modules) > 1:
            raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
        self.parse(tokens, start + 2, path)

    def parse(self, tokens, index, path):
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            head = tokens[index]
            if head in DIRECTIONS:
                index = self.declare_port(tokens, index)
            elif head == "assign":
                target, index = net_list(tokens, index + 1)
                source, index = net_list(tokens, index + 1)
                if len(target) != 1 or len(source) > 1:
                    raise NetlistError(f"{path}: assign of a bus or expression to {target}")
                if source:
                    self.alias[target[0]] = source[0]
            elif head in TYPE_WORDS:
                pass
            else:
                index = self.instance(tokens, index, path)
            while tokens[index] != ";":
                index += 1
            index += 1

    def declare_port(self, tokens, index):
        direction = tokens[index]
        index += 1
        width = None
        if tokens[index] in TYPE_WORDS:
            index += 1
        if tokens[index] == "[":
            close = tokens.index("]", index)
            msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            index = close + 1
        while tokens[index] != ";":
            if tokens[index] != ",":
                name = tokens[index]
                for bit in width if width is not None else [None]:
                    self.ports[name if bit is None else f"{name}[{bit}]"] = direction
            index += 1
        return index

    def instance(self, tokens, index, path):
        cell, name = tokens[index], tokens[index + 1]
        if cell not in self.cells:
            raise NetlistError(f"{path}: instance {name} of {cell}, which no cell model defines")
        if tokens[index + 2] != "(":
            raise NetlistError(f"{path}: cannot read the instance {name} of {cell}")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ".":
                pin = tokens[index + 1]
                nets, index = net_list(tokens, index + 3)
                pins[pin] = nets
            index += 1
        self.instances[name] = (cell, pins)
        return index

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def connect(self):
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[self.canonical(port)].append(("port", port))
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                direction = self.cells[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"instance {name}: {cell} has no pin {pin}")
                if direction != "output":
                    for net in nets:
                        self.loads[self.canonical(net)].append((name, pin))

    def output_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return self.canonical(nets[0]) if nets else None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_lockup(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


def repeater_parity(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if re.match(r"(BUF|HB|CKBUF)", cell):
        return 0
    if re.match(r"(INV|CKINV)", cell):
        return 1
    return None


def chain_ends(netlist, net):
    """Scan pins and ports reached from net through buffers and inverters."""
    ends = []
    pending = [(net, 0)]
    while pending:
        net, parity = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out"):
                    ends.append((name, pin, parity))
                continue
            cell = netlist.instances[name][0]
            if is_scan_flop(cell) and pin == "SI":
                ends.append((name, pin, parity))
            elif is_lockup(cell) and pin == "D":
                ends.append((name, pin, parity))
            elif repeater_parity(cell) is not None:
                outputs = [pin for pin, direction in netlist.cells[cell].items() if direction == "output"]
                output = netlist.output_net(name, outputs[0])
                if output is not None:
                    pending.append((output, parity ^ repeater_parity(cell)))
    return ends


def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    if start not in netlist.ports:
        raise NetlistError(f"no port {start}")
    net = netlist.canonical(start)
    length = 0
    parity = 0
    lockups = []
    visited = set()
    last = start
    while True:
        ends = chain_ends(netlist, net)
        if not ends:
            raise NetlistError(f"chain {chain} is broken after {last} (flop {length}): "
                               "no scan input, lockup latch or scan_out follows")
        if len(ends) > 1:
            names = ", ".join(f"{name}/{pin}" for name, pin, _ in ends)
            raise NetlistError(f"chain {chain} forks after {last}: {names}")
        name, pin, path_parity = ends[0]
        parity ^= path_parity
        if name == "port":
            if pin != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends at {pin}")
            return length, parity, lockups, visited
        if name in visited:
            raise NetlistError(f"chain {chain} loops back to {name} after {length} flops")
        visited.add(name)
        cell = netlist.instances[name][0]
        if is_scan_flop(cell):
            length += 1
            parity ^= 1
            net = netlist.output_net(name, "QN")
        else:
            lockups.append((length, name, cell))
            net = netlist.output_net(name, "Q")
        last = name
        if net is None:
            raise NetlistError(f"chain {chain} is broken at {name}, whose output is unconnected")


def is_spare(name):
    return re.fullmatch(r"spare_g\d+_dff\d+", name) is not None


def loose_flops(netlist, on_chains):
    """Scan flops on no chain but the spares, and the loops among them."""
    loose = [name for name, (cell, _) in netlist.instances.items()
             if is_scan_flop(cell) and name not in on_chains and not is_spare(name)]
    loops = []
    settled = set()
    for start in loose:
        path = []
        name = start
        while name is not None and name not in settled and name not in path:
            path.append(name)
            ends = chain_ends(netlist, netlist.output_net(name, "QN"))
            if len(ends) == 1 and ends[0][0] != "port" and is_scan_flop(netlist.instances[ends[0][0]][0]):
                name = ends[0][0]
            else:
                name = None
        if name in path:
            loops.append(path[path.index(name):])
        settled.update(path)
    return loose, loops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files, for pin directions")
    parser.add_argument("--top", default="triangle_setup")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--output", required=True, help="SystemVerilog include for the testbench")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top, read_directions(arguments.models))
        netlist.connect()
        chains = [trace(netlist, chain) for chain in range(arguments.chains)]
    except NetlistError as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    failures = []
    lengths = [chain[0] for chain in chains]
    for number, (length, parity, lockups, _) in enumerate(chains):
        latches = "".join(f", {cell} {name} after flop {position}" for position, name, cell in lockups)
        print(f"chain {number:2d}: {length} flops, {'inverting' if parity else 'non-inverting'}{latches}")
    loose, loops = loose_flops(netlist, set().union(*(chain[3] for chain in chains)))
    spares = [name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell) and is_spare(name)]
    print(f"scan chains: {sum(lengths)} scan flops, lengths {min(lengths)} to {max(lengths)}, {len(loose)} on no chain")
    print(f"scan chains: {len(spares)} spare flops, on no chain by design")
    if any(name in set().union(*(chain[3] for chain in chains)) for name in spares):
        failures.append("a spare flop is on a chain")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths differ by {max(lengths) - min(lengths)}")
    for loop in loops:
        failures.append(f"a loop of {len(loop)} scan flops through {loop[0]}")
    if loose:
        failures.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    if failures:
        print("scan chains: FAIL: " + "; ".join(failures))
        return 1

    with open(arguments.output, "w") as include:
        include.write(f"localparam int CHAINS = {arguments.chains};\n")
        include.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        include.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n"
                      % ", ".join(str(chain[1]) for chain in chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
