#!/usr/bin/env python3
import argparse
import csv
import sys


def read_rows(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            missing = [column for column in columns if column not in (reader.fieldnames or [])]
            if missing:
                sys.exit(f"clone record: FAIL: {path} has no column {', '.join(missing)}")
            return list(reader)
    except OSError as error:
        sys.exit(f"clone record: FAIL: cannot read {path}: {error.strerror}")


def number(row, column, path):
    try:
        return float(row[column])
    except (TypeError, ValueError):
        sys.exit(f"clone record: FAIL: {path}: {column} of {row.get('register')} is {row.get(column)!r}")


def select(arguments):
    rows = read_rows(arguments.candidates, ["register", "considered"])
    chosen = [row["register"] for row in rows if row["considered"] == "1"]
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["register"])
        writer.writerows([name] for name in chosen)
    print(f"clone record: {len(chosen)} registers considered of {len(rows)} listed")


def join(arguments):
    candidates = read_rows(arguments.candidates, ["register", "fanout", "spread_um", "slack_ps", "considered"])
    cloned = read_rows(arguments.cloned, ["register", "clones", "slack_after_ps"])
    signoff = read_rows(arguments.signoff, ["register", "signoff_slack_ps"])
    cloned_by_name = {row["register"]: row for row in cloned}
    signoff_by_name = {row["register"]: row for row in signoff}

    considered = [row for row in candidates if row["considered"] == "1"]
    unknown = set(cloned_by_name) - {row["register"] for row in considered}
    if unknown:
        sys.exit(f"clone record: FAIL: cloned but not among the considered registers: {', '.join(sorted(unknown))}")

    records = []
    for row in considered:
        name = row["register"]
        if name not in signoff_by_name:
            sys.exit(f"clone record: FAIL: no sign-off slack for {name}")
        before = number(row, "slack_ps", arguments.candidates)
        if name in cloned_by_name:
            clones = int(cloned_by_name[name]["clones"])
            after = number(cloned_by_name[name], "slack_after_ps", arguments.cloned)
        else:
            clones = 0
            after = before
        final = number(signoff_by_name[name], "signoff_slack_ps", arguments.signoff)
        records.append((before, name, int(row["fanout"]), float(row["spread_um"]), clones, after, final))
    records.sort()

    with open(arguments.output, "w", newline="") as handle:
        handle.write("# written by make clone-record (scripts/clone_record.py) from the cloning stage and sign-off's slow-corner parasitics\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["register", "fanout", "spread_um", "clones", "slack_placed_before_ps",
                         "slack_placed_after_ps", "slack_signoff_ps"])
        for before, name, fanout, spread, clones, after, final in records:
            writer.writerow([name, fanout, f"{spread:.1f}", clones, f"{before:.1f}", f"{after:.1f}", f"{final:.1f}"])
    count = sum(1 for record in records if record[4] > 0)
    print(f"clone record: {len(records)} registers considered, {count} cloned, "
          f"sign-off slack of the considered {min((r[6] for r in records), default=float('nan')):.1f} ps at worst")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select")
    chooser.add_argument("candidates")
    chooser.add_argument("--output", required=True)
    joiner = commands.add_parser("join")
    joiner.add_argument("candidates")
    joiner.add_argument("cloned")
    joiner.add_argument("signoff")
    joiner.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "select":
        select(arguments)
    else:
        join(arguments)


if __name__ == "__main__":
    main()
