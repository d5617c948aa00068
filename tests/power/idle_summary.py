#!/usr/bin/env python3
"""Idle power of each start state, and the same flow's workload figure against sign-off's."""

import argparse
import csv
import statistics
import sys

COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def totals(path):
    sums = dict.fromkeys(COLUMNS, 0.0)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise ValueError(f"{path}: columns {reader.fieldnames}")
        rows = 0
        for row in reader:
            for column in COLUMNS:
                sums[column] += float(row[column])
            rows += 1
    if rows == 0:
        raise ValueError(f"{path}: no instances")
    return {column: value * 1e3 for column, value in sums.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder with one subfolder a start state and workload/")
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--signoff-instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--tolerance", type=float, default=0.001)
    args = parser.parse_args()

    try:
        idle = [(seed, totals(f"{args.work}/seed{seed}/instances.tsv")) for seed in args.seeds]
        workload = totals(f"{args.work}/workload/instances.tsv")["total_w"]
        signoff = totals(args.signoff_instances)["total_w"]
    except (OSError, ValueError, KeyError) as error:
        print(f"idle power: FAIL: {error}")
        return 1

    for seed, figures in idle:
        print(f"idle power, start state {seed}: {figures['total_w']:.3f} mW (internal {figures['internal_w']:.3f}, "
              f"switching {figures['switching_w']:.3f}, leakage {figures['leakage_w']:.3f})")
    values = [figures["total_w"] for _, figures in idle]
    print(f"idle power: median {statistics.median(values):.3f} mW of {len(values)} start states, "
          f"{min(values):.3f} to {max(values):.3f}, memories' macro_mw not added")
    print(f"workload: {workload:.3f} mW by this flow on sign-off's activity, {signoff:.3f} mW in sign-off's "
          f"instances (both without macro_mw)")
    if abs(workload - signoff) > args.tolerance * signoff:
        print(f"idle power: FAIL: the workload figures differ by more than {100 * args.tolerance:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
