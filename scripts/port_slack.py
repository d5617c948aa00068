#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

GROUPS = [
    ("vtx_", "vertex inputs", "vertex ready"),
    ("cmd_", "command inputs", "command ready"),
    ("pln_", "plane ready", "plane outputs"),
    ("ring_in", "ring inputs", None),
    ("ring_out", None, "ring outputs"),
    ("scan_", "scan inputs and enable", "scan outputs"),
    ("rst_n", "core reset", None),
    ("ring_rst_n", "ring reset", None),
]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]


def fail(message):
    sys.exit(f"port slack: FAIL: {message}")


def group_of(port):
    for prefix, *_ in GROUPS:
        if port == prefix or (prefix.endswith("_") and port.startswith(prefix)) or port.startswith(prefix + "["):
            return prefix
    return None


def port_name(pin):
    return pin if "/" not in pin else None


def read(folder):
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / "timing" / mode / corner / "sta.tsv"
            try:
                lines = path.read_text().splitlines()
            except OSError as error:
                fail(f"cannot read {path}: {error.strerror}")
            rows = 0
            for line in lines:
                fields = line.split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 7:
                    fail(f"{path}: unparsed line {line!r}")
                kind, check, slack, end, start = fields[1], fields[2], fields[4], fields[5], fields[6]
                try:
                    value = float(slack) * 1000.0
                except ValueError:
                    fail(f"{path}: slack {slack!r} in {line!r}")
                rows += 1
                for pin, direction in ((start, "in"), (end, "out")):
                    port = port_name(pin)
                    group = group_of(port) if port else None
                    if group is None:
                        continue
                    key = (group, direction, "setup" if kind == "max" else "hold", corner)
                    if key not in worst or value < worst[key][0]:
                        worst[key] = (value, port, mode)
            if rows == 0:
                fail(f"{path} holds no slack")
    return worst


def clock_pairs(folder, mode, corner):
    path = folder / "timing" / mode / corner / "sta.tsv"
    try:
        lines = [line.split("\t") for line in path.read_text().splitlines()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    clock_of = {}
    for fields in lines:
        if fields[0] == "sink" and len(fields) >= 3:
            clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
    if not clock_of:
        fail(f"{path} names no clock sink")
    worst = {}
    for fields in lines:
        if fields[0] != "slack" or fields[1] != "min":
            continue
        end, start = fields[5].rsplit("/", 1)[0], fields[6].rsplit("/", 1)[0]
        if "/" not in fields[5] or "/" not in fields[6]:
            continue
        if end not in clock_of or start not in clock_of:
            continue
        key = (clock_of[start], clock_of[end])
        value = float(fields[4]) * 1000.0
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, fields[6], fields[5])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", type=Path)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()
    worst = read(arguments.signoff_out)

    print(f".. table written by scripts/port_slack.py from the timing of run {arguments.run}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Ports")
    for check in ("Setup", "Hold"):
        for corner in CORNERS:
            print(f"     - {check} at {corner} (ps)")
    for prefix, inputs, outputs in GROUPS:
        for direction, label in (("in", inputs), ("out", outputs)):
            if label is None:
                continue
            cells = []
            for check in ("setup", "hold"):
                for corner in CORNERS:
                    key = (prefix, direction, check, corner)
                    if key not in worst:
                        if check == "hold" and prefix in ("rst_n", "ring_rst_n"):
                            cells.append("not timed")
                            continue
                        fail(f"no {check} path at {corner} from or to the {label}")
                    value, port, mode = worst[key]
                    cells.append(f"{value:+.1f} (``{port}``{', shift' if mode == 'shift' else ''})")
            print(f"   * - {label}")
            for cell in cells:
                print(f"     - {cell}")

    print()
    print(f".. worst hold between flip-flops by clocks, written by scripts/port_slack.py from run {arguments.run}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Launch clock")
    print("     - Capture clock")
    for corner in CORNERS:
        print(f"     - Hold in shift at {corner} (ps)")
    pairs = {corner: clock_pairs(arguments.signoff_out, "shift", corner) for corner in CORNERS}
    for key in sorted(set().union(*[set(found) for found in pairs.values()])):
        print(f"   * - ``{key[0]}``")
        print(f"     - ``{key[1]}``")
        for corner in CORNERS:
            value = pairs[corner].get(key)
            print(f"     - {value[0]:+.1f}" if value else "     - no path")


if __name__ == "__main__":
    main()
