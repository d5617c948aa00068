#!/usr/bin/env python3
"""Fold the register clones of a flat netlist back into their originals."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CLONE = re.compile(r"^(.*)_clone\d+$")


def net_key(text):
    return " ".join(text.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell-prefix", default="SDFH", help="register cells that clones are made of")
    parser.add_argument("--output-pin", default="QN")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    statements = text.split(";")

    outputs = {}
    clones = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = {pin: net for pin, net in CONNECTION.findall(match.group(3))}
        if not cell.startswith(arguments.cell_prefix):
            continue
        if arguments.output_pin in pins:
            outputs[name] = net_key(pins[arguments.output_pin])
        found = CLONE.match(name)
        if found:
            clones[name] = (found.group(1), index, net_key(pins.get(arguments.output_pin, "")))

    if not clones:
        print(f"merge clones: FAIL: no register named *_clone<n> in {arguments.netlist}")
        return 1

    renames = {}
    dropped = set()
    for name, (original, index, net) in clones.items():
        if original not in outputs:
            print(f"merge clones: FAIL: {name} has no original {original}")
            return 1
        if not net:
            print(f"merge clones: FAIL: {name} drives nothing")
            return 1
        renames[net] = outputs[original]
        dropped.add(index)

    def rename(match):
        net = net_key(match.group(2))
        if net not in renames:
            return match.group(0)
        new = renames[net]
        return f".{match.group(1)}({new}{' ' if new.startswith(chr(92)) else ''})"

    kept = []
    removed_wires = 0
    for index, statement in enumerate(statements):
        if index in dropped:
            continue
        wire = re.match(r"^\s*wire\s+(\\\S+|[A-Za-z_][\w$]*)\s*$", statement)
        if wire and net_key(wire.group(1)) in renames:
            removed_wires += 1
            continue
        kept.append(CONNECTION.sub(rename, statement))

    with open(arguments.output, "w") as merged:
        merged.write(";".join(kept))
    print(f"merge clones: {len(clones)} clones folded into their originals, {removed_wires} wires removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
