#!/usr/bin/env python3
"""Write the design description of a copy of the sources, for one part."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the grade's design description")
    parser.add_argument("--source", required=True, help="folder that holds the copy's rtl/ and tb/")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the part")
    parser.add_argument("--revision", help="the bench's REVISION_VALUE define, such as 16'h1201")
    parser.add_argument("--no-defines", action="store_true", help="the bench takes no defines")
    parser.add_argument("--sdc", required=True, help="the part's constraints")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if bool(arguments.revision) == arguments.no_defines:
        sys.exit("part_design: give either --revision or --no-defines")

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        clock = design["clocks"][0]
        defines = design["bench"]["defines"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"part_design: cannot read {arguments.design}: {error}")
    if clock.get("port") != "clk" or "REVISION_VALUE" not in defines:
        sys.exit(f"part_design: {arguments.design} has no clk first or no REVISION_VALUE define")

    design["files"] = [f"{arguments.source}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{arguments.source}/{name}" for name in design["bench"]["files"]]
    clock["period_ns"] = clock["target_ns"] = arguments.period_ns
    design["flow"]["sdc"] = [arguments.sdc]
    if arguments.no_defines:
        design["bench"].pop("defines")
    else:
        defines["REVISION_VALUE"] = arguments.revision

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
