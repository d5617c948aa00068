#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires, for the equivalence job."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_outputs.py NETLIST PORT.. > COPY")
    path, ports = sys.argv[1], sys.argv[2:]
    text = open(path).read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header or len(re.findall(r"\bmodule\b", text)) != 1:
        sys.exit(f"strip_outputs: {path} is no flat netlist with one module")
    names = [name.strip() for name in header[1].split(",")]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        if port not in names or not declaration.search(text):
            sys.exit(f"strip_outputs: {port} is no output of {path}")
        text = declaration.sub(rf"\1wire\2{port};", text, count=1)
        names.remove(port)

    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
