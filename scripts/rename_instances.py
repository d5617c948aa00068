#!/usr/bin/env python3
"""Copy of a flat netlist with some instances renamed.

Each line of a map names an instance and its new name. A spare flip-flop
that a metal change takes keeps its place name in the layout, while the
synthesized RTL names the register that it implements; the equivalence
proof reads a copy that carries the register's name, so the two pair.
Every name in the map must occur exactly once, and no new name may exist.
"""

import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("maps", nargs="+", help="one map for each metal change, in their order")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    pairs = []
    for path in args.maps:
        count = len(pairs)
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise SystemExit(f"rename: cannot read '{line.strip()}' in {path}")
            pairs.append(words)
        if len(pairs) == count:
            raise SystemExit(f"rename: {path} names no instance")
    text = open(args.netlist).read()
    for old, new in pairs:
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(escaped(old).rstrip()) + r"(\s*\()", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            raise SystemExit(f"rename: instance {old} occurs {len(found)} times in {args.netlist}")
        if re.search(r"^\s*\w+\s+" + re.escape(escaped(new).rstrip()) + r"\s*\(", text, re.M):
            raise SystemExit(f"rename: {new} exists already in {args.netlist}")
        text = pattern.sub(lambda match: match.group(1) + escaped(new) + match.group(2).lstrip(), text)
        print(f"rename: {old} -> {new}")
    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
