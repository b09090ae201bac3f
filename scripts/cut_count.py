#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_count.py   Nets across vertical cuts of the top's band
# ----------------------------------------------------------------------
"""Counts the top's signal nets whose pins lie on both sides of each
vertical cut, from a placed or routed DEF. Partition pins are left out, so
a net counts when the top's own cells or ports span the cut, and only nets
with a pin in the band (at or above --band-y) are taken."""

import argparse
import re
import sys

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
NET_START = re.compile(r"\s*- (\S+)")
NET_PIN = re.compile(r"\( (\S+) \S+ \)")
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")


def read_def(path):
    places = {}
    nets = []
    section = None
    scale = 1000.0
    with open(path) as stream:
        for line in stream:
            match = UNITS.search(line)
            if match:
                scale = float(match.group(1))
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    places[name] = (master, int(x) / scale, int(y) / scale)
            elif section == "nets":
                match = NET_START.match(line)
                if match:
                    nets.append((match.group(1), []))
                if nets:
                    nets[-1][1].extend(NET_PIN.findall(line))
    return places, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--block", default="adu_chan", help="master of the partitions")
    parser.add_argument("--band-y", type=float, default=121.0, help="lowest y of the band in um")
    parser.add_argument("--cuts", default="100,200,300,350,400,415,430,480,530,630,730",
                        help="x of each cut in um")
    args = parser.parse_args()

    places, nets = read_def(args.def_file)
    if not places or not nets:
        sys.exit(f"{args.def_file}: no placed components or no nets")
    cuts = [float(x) for x in args.cuts.split(",")]
    counts = dict.fromkeys(cuts, 0)
    for name, pins in nets:
        if name in ("VDD", "VSS"):
            continue
        points = [places[pin] for pin in pins if pin in places and places[pin][0] != args.block]
        if len(points) < 2 or max(point[2] for point in points) < args.band_y:
            continue
        low = min(point[1] for point in points)
        high = max(point[1] for point in points)
        for cut in cuts:
            if low < cut < high:
                counts[cut] += 1
    print(" ".join(f"{cut:g}:{count}" for cut, count in counts.items()))


if __name__ == "__main__":
    main()
