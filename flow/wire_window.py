#!/usr/bin/env python3
"""Routed wire length in a window of a DEF, and of chosen nets"""

import argparse
import re
import sys


def clip(a0, a1, b0, b1):
    low, high = max(min(a0, a1), b0), min(max(a0, a1), b1)
    return max(0, high - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um")
    parser.add_argument("--nets", default="", help="regular expression of nets whose whole length is also given")
    args = parser.parse_args()

    # Read the NETS section
    with open(args.def_file) as handle:
        text = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit(f"{args.def_file}: no NETS section")
    x0, y0, x1, y1 = (value * scale for value in args.window)
    chosen = re.compile(args.nets) if args.nets else None

    # Walk each routed segment
    inside = 0
    chosen_length = 0
    chosen_count = 0
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for entry in ("\n" + section.group(2)).split("\n    - ")[1:]:
        name = entry.split()[0]
        is_chosen = bool(chosen and chosen.fullmatch(name))
        chosen_count += is_chosen
        for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            last = None
            for found in point.finditer(path.split(";")[0]):
                x = last[0] if found.group(1) == "*" else int(found.group(1))
                y = last[1] if found.group(2) == "*" else int(found.group(2))
                last = (x, y)
                points.append(last)
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                length = abs(bx - ax) + abs(by - ay)
                if is_chosen:
                    chosen_length += length
                if ax == bx and x0 <= ax <= x1:
                    inside += clip(ay, by, y0, y1)
                elif ay == by and y0 <= ay <= y1:
                    inside += clip(ax, bx, x0, x1)
    print(f"wire length in window {args.window}: {inside / scale:.1f} um")
    if chosen:
        print(f"wire length of {chosen_count} nets matching {args.nets}: {chosen_length / scale:.1f} um")


if __name__ == "__main__":
    main()
