#!/usr/bin/env python3
"""Change of clock arrival at the sinks of clock nets, between two layouts.

Reads the CSV files of scripts/leaf_latency.tcl (net, pin, late and early
arrival in ps) for the base and the changed layout at one corner, and prints
each net's sinks, the sinks it gained, and the largest change at the others.
"""

import argparse
import csv
import sys


def read(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            rows[(row["net"], row["pin"])] = (float(row["late_ps"]), float(row["early_ps"]))
    if not rows:
        raise SystemExit(f"latency: {path} holds no sink")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    base = read(args.base)
    changed = read(args.changed)
    nets = sorted({net for net, _ in changed})
    for net in nets:
        pins = [pin for name, pin in changed if name == net]
        kept = [pin for pin in pins if (net, pin) in base]
        added = [pin for pin in pins if (net, pin) not in base]
        lost = [pin for name, pin in base if name == net and (net, pin) not in changed]
        if lost or not kept:
            print(f"latency: {net}: sinks lost {lost}, kept {len(kept)}")
            return 1
        late = max((changed[(net, pin)][0] - base[(net, pin)][0] for pin in kept), key=abs)
        early = max((changed[(net, pin)][1] - base[(net, pin)][1] for pin in kept), key=abs)
        mean = sum(base[(net, pin)][0] for pin in kept) / len(kept)
        print(f"latency {args.corner}: {net}: {len(kept)} sinks, mean late arrival {mean:.1f} ps before, "
              f"largest change late {late:+.1f} ps, early {early:+.1f} ps; new sinks: {' '.join(added) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
