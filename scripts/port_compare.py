#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    sys.exit(f"port compare: FAIL: {message}")


def read_flow(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no paths")
    for row in rows:
        if None in row.values() or row["corner"] not in CORNERS:
            fail(f"{path}: unparsed row {row}")
    return rows


def read_signoff(folder, corner):
    path = folder / "timing" / "func" / corner / "sta.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    slack = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"{path}: unparsed line {line!r}")
        try:
            value = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path}: slack {fields[4]!r} in {line!r}")
        key = (fields[1], fields[5], fields[6] if fields[6] == "pln_ready" else "")
        slack[key] = min(value, slack.get(key, value))
    if not slack:
        fail(f"{path} holds no slack")
    return slack


def main():
    parser = argparse.ArgumentParser(description="flow's port slack against sign-off's, path by path")
    parser.add_argument("flow", help="table written by scripts/port_timing.tcl")
    parser.add_argument("signoff", type=Path, help="sign-off's output folder")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    arguments = parser.parse_args()

    rows = read_flow(arguments.flow)
    signoff = {corner: read_signoff(arguments.signoff, corner) for corner in set(CORNERS.values())}
    worst = 0.0
    print("corner check port register flow_ps signoff_ps difference_ps")
    for row in rows:
        corner = CORNERS[row["corner"]]
        if row["port"] == "pln_ready":
            key = (row["check"], row["register"], "pln_ready")
        else:
            key = (row["check"], row["port"], "")
        if key not in signoff[corner]:
            fail(f"sign-off has no {row['check']} path to {key[1]} at {corner}")
        flow = float(row["slack"])
        theirs = signoff[corner][key]
        difference = flow - theirs
        print(f"{corner} {row['check']} {row['port']} {row['register']} {flow:.1f} {theirs:.1f} {difference:+.1f}")
        if row["check"] == "max" and corner == "SS" or row["check"] == "min" and corner == "FF":
            worst = max(worst, abs(difference))
    print(f"largest difference at the binding corner: {worst:.1f} ps (tolerance {arguments.tolerance_ps:.1f})")
    if worst > arguments.tolerance_ps:
        fail(f"the flow's port slack is {worst:.1f} ps off sign-off's")


if __name__ == "__main__":
    main()
