#!/usr/bin/env python3
"""Draws a box around each spare cell group on a picture of the whole die."""

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("boxes", help="group x0 y0 x1 y1 lines, in um")
    parser.add_argument("--die", type=float, nargs=2, required=True, help="die width and height in um")
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, default=2.0, help="um around each group")
    args = parser.parse_args()

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = map(int, size.stdout.split())
    scale_x = width / args.die[0]
    scale_y = height / args.die[1]
    draws = []
    with open(args.boxes) as listing:
        for line in listing:
            _, x0, y0, x1, y1 = line.split()
            left = (float(x0) - args.margin) * scale_x
            right = (float(x1) + args.margin) * scale_x
            top = (args.die[1] - float(y1) - args.margin) * scale_y
            bottom = (args.die[1] - float(y0) + args.margin) * scale_y
            draws += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    if not draws:
        print("mark spares: no group boxes", file=sys.stderr)
        return 1
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "white", "-strokewidth", "3", *draws,
                    args.output], check=True)
    print(f"mark spares: {len(draws) // 2} groups marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
