#!/usr/bin/env python3
"""Swaps the nets of the two tie cells of every REVISION bit in a netlist.

The result reads the complement of the revision value. It is proved equal
to the RTL with the value inverted, which shows that a change of metal can
flip each bit.
"""

import argparse
import re
import sys

TIE = re.compile(r"(?P<cell>TIE(?P<kind>HI|LO)x1_ASAP7_75t_R)\s+\\u_ring_node\.u_revision\.g_bit\[(?P<bit>\d+)\]\.u_(?:high|low)\s+"
                 r"\(\s*(?:\.(?P<pin>[HL])\(\s*(?P<net>[^()\s]*)\s*\))?\s*\)\s*;")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    ties = {}
    for match in TIE.finditer(text):
        key = (int(match.group("bit")), match.group("kind"))
        if key in ties:
            raise SystemExit(f"flip revision: bit {key[0]} has two {key[1]} tie cells")
        ties[key] = match
    bits = sorted({bit for bit, _ in ties})
    if bits != list(range(16)) or len(ties) != 32:
        raise SystemExit(f"flip revision: {len(ties)} revision tie cells found, 32 expected")

    pieces = []
    last = 0
    for match in sorted(ties.values(), key=lambda m: m.start()):
        bit = int(match.group("bit"))
        other = ties[(bit, "LO" if match.group("kind") == "HI" else "HI")]
        net = other.group("net") or ""
        pin = "H" if match.group("kind") == "HI" else "L"
        head = text[match.start():match.end()]
        head = head[:head.index("(")]
        pieces.append(text[last:match.start()])
        pieces.append(f"{head}(.{pin}({net}));" if net else f"{head}();")
        last = match.end()
    pieces.append(text[last:])
    with open(args.output, "w") as netlist:
        netlist.write("".join(pieces))
    used = sum(1 for match in ties.values() if match.group("net"))
    print(f"flip revision: 16 bits swapped, {used} tie outputs connected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
