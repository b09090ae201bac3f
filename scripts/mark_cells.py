#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mark_cells.py   Rings around listed cells on a layout picture
# ----------------------------------------------------------------------
"""Draws a ring around each listed instance of a DEF on a picture that
spans the die exactly (layout_image.tcl with IMAGE_DIE_AREA), by
ImageMagick. Exit 2 when a listed instance is not placed in the DEF."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="file whose first word on each line is an instance")
    parser.add_argument("--image", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--radius", type=int, default=14, help="ring radius in pixels")
    parser.add_argument("--color", default="#ff2a2a")
    args = parser.parse_args()

    with open(args.cells) as stream:
        wanted = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
    units = die = None
    places = {}
    with open(args.def_file) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif line.startswith("    - ") and line.split()[1] in wanted:
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[line.split()[1]] = (int(match.group(1)), int(match.group(2)))
    missing = sorted(wanted - set(places))
    if units is None or die is None or missing:
        print("mark_cells: %s" % ("not placed: " + " ".join(missing[:10]) if missing else "no UNITS or DIEAREA"),
              file=sys.stderr)
        return 2

    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    draws = []
    for name in sorted(places):
        x, y = places[name]
        column = (x - die[0]) * scale_x
        row = (die[3] - y) * scale_y
        draws.append("circle %.1f,%.1f %.1f,%.1f" % (column, row, column + args.radius, row))
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", args.color, "-strokewidth", "4",
                    "-draw", " ".join(draws), args.out], check=True)
    print("mark_cells: %d cells marked on %s" % (len(places), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
