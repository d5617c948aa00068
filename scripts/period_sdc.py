#!/usr/bin/env python3
"""Write the constraints with another core clock period in the functional mode."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the delivered constraints")
    parser.add_argument("period_ps", type=int, help="core clock period in ps")
    arguments = parser.parse_args()

    try:
        with open(arguments.sdc) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"period_sdc: cannot read {arguments.sdc}: {error}")

    # the core period, and the bounds of one core period on the resets and crossings
    match = re.search(r"^    set core_period (\d+)$", text, re.M)
    if not match:
        sys.exit("period_sdc: no functional 'set core_period' line")
    period = match.group(1)
    text, periods = re.subn(rf"^    set core_period {period}$", f"    set core_period {arguments.period_ps}", text,
                            flags=re.M)
    text, bounds = re.subn(rf"^(\s*set_max_delay) {period} ", rf"\1 {arguments.period_ps} ", text, flags=re.M)
    if periods != 1 or bounds != 3:
        sys.exit(f"period_sdc: {periods} period lines and {bounds} bounds of {period} ps found, 1 and 3 expected")

    sys.stdout.write(f"# written by scripts/period_sdc.py from {arguments.sdc}: core clock {arguments.period_ps} ps "
                     f"in place of {period} ps\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
