#!/usr/bin/env python3
"""Hold the power that a sign-off run measured to the part's budget."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run that ran the power check")
    parser.add_argument("--max-mw", type=float, required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            power = json.load(handle)["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"power budget: FAIL no power figure in {arguments.report}: {error}")
    if not isinstance(power, (int, float)):
        sys.exit(f"power budget: FAIL power figure {power!r} in {arguments.report}")

    verdict = "PASS" if power <= arguments.max_mw else "FAIL"
    print(f"power budget: {verdict} {power:.2f} mW at TT on the workload, at most {arguments.max_mw:g} mW")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
