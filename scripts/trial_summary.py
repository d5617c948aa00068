#!/usr/bin/env python3
"""Summary of a placement trial: slack by class, cells, Vt mix and power."""

import argparse
import csv
import os
import re
import sys


def fail(message):
    sys.exit(f"trial_summary: {message}")


def read_pairs(path):
    try:
        with open(path) as handle:
            pairs = [line.split(None, 1) for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if any(len(pair) != 2 for pair in pairs):
        fail(f"unparsed line in {path}")
    return {key: value.strip() for key, value in pairs}


def read_classes(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def total_power_w(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not match:
        fail(f"no Total line in {path}")
    return float(match.group(4))


def port_power_w(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    total = 0.0
    cells = 0
    for line in lines:
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"[-+0-9.e]+", fields[3]):
            total += float(fields[3])
            cells += 1
    if cells == 0:
        fail(f"no cells in {path}")
    return cells, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--trial", required=True)
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--signed-off-power-mw", type=float, default=49.48,
                        help="release 1.2.1's power at TT on the workload (run signoff-13)")
    arguments = parser.parse_args()

    print(f"trial {arguments.trial} at {arguments.period_ps} ps, setup at SS")
    stages = [stage for stage in ("place", "cts", "route") if os.path.isdir(os.path.join(arguments.report, stage))]
    if "place" not in stages:
        fail("no placement timing")
    for stage in stages:
        summary = read_pairs(os.path.join(arguments.report, stage, "summary.txt"))
        for key in ("worst_slack_ps", "total_negative_slack_ps", "failing_endpoints"):
            if key not in summary:
                fail(f"no {key} in {stage}/summary.txt")
        print(f"\n{stage}: worst {summary['worst_slack_ps']} ps, total {summary['total_negative_slack_ps']} ps, "
              f"{summary['failing_endpoints']} failing endpoints")
        print(f"  {'class':32s} {'endpoints':>9s} {'failing':>8s} {'worst ps':>9s}")
        for row in read_classes(os.path.join(arguments.report, stage, "classes.csv")):
            try:
                print(f"  {row['class']:32s} {int(row['endpoints']):9d} {int(row['failing_endpoints']):8d} "
                      f"{float(row['worst_slack_ps']):9.1f}")
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed row in {stage}/classes.csv: {row}")

    for stage in [stage for stage in stages if stage != "route"]:
        cells = read_pairs(os.path.join(arguments.report, f"{stage}_cells.txt"))
        try:
            print(f"\n{stage} cells: {cells['cells']} cells, standard cell area {cells['standard_area_um2']} um2, "
                  f"SLVT {cells['slvt_percent']}%, LVT {cells['lvt_percent']}%, RVT {cells['rvt_percent']}%")
        except KeyError as error:
            fail(f"no {error} in {stage}_cells.txt")

    trial = total_power_w(os.path.join(arguments.report, "power_trial.txt")) * 1e3
    release = total_power_w(os.path.join(arguments.report, "power_release.txt")) * 1e3
    print(f"\npower at TT, placement estimate: trial {trial:.2f} mW, release placement at 943 ps {release:.2f} mW, "
          f"ratio {trial / release:.3f}, scaled from the signed-off {arguments.signed_off_power_mw:.2f} mW: "
          f"{arguments.signed_off_power_mw * trial / release:.1f} mW")
    port_cells, port_trial = port_power_w(os.path.join(arguments.report, "power_trial_port.txt"))
    release_cells, port_release = port_power_w(os.path.join(arguments.report, "power_release_port.txt"))
    print(f"plane port cells: trial {port_cells} cells, {port_trial * 1e3:.2f} mW; "
          f"release placement {release_cells} cells, {port_release * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
