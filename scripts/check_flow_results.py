#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_flow_results.py   Flow slack and router result gate
# ----------------------------------------------------------------------
"""Fails on negative setup or hold slack, router violations (those left
by the last stage that routes: the timing ECO, or a change on spare cells
after it) or global route overflow (gcells over capacity after the last
global route) in a level's flow reports,
unless signoff/pending lists the miss under the
project's own key (one without a colon)."""

import argparse
import re
import sys
from pathlib import Path


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(-?[0-9.]+)\s*", line)
        if not match:
            raise ValueError(f"{path}:{number}: unreadable line: {line!r}")
        figures[match.group(1)] = float(match.group(2))
    return figures


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--dir", required=True, help="the level's layout folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--route-stage", default="eco", help="the last stage that routes")
    args = parser.parse_args()

    folder = Path(args.dir)
    pending = read_pending(Path(args.pending))
    try:
        timing = read_figures(folder / "final.timing")
        route = read_figures(folder / f"{args.route_stage}.route")
        global_route = read_figures(folder / "global_route.route")
    except (OSError, ValueError) as error:
        print(f"cannot read the flow's results: {error}")
        return 2

    needed = {"wns_ps": timing, "hold_wns_ps": timing, "router_violations": route,
              "overflow_gcells": global_route}
    for name, figures in needed.items():
        if name not in figures:
            print(f"{args.level}: no {name} in the flow's reports")
            return 2

    # Setup, hold and router results against their bars
    checks = [
        ("setup", timing["wns_ps"], timing["wns_ps"] >= 0.0),
        ("hold", timing["hold_wns_ps"], timing["hold_wns_ps"] >= 0.0),
        ("router_drc", route["router_violations"], route["router_violations"] == 0),
        ("gr_overflow", global_route["overflow_gcells"], global_route["overflow_gcells"] == 0),
    ]
    misses = 0
    for name, value, met in checks:
        key = f"flow_{args.level}_{name}"
        if met:
            state = "ok"
        elif key in pending:
            state = "pending"
        else:
            state = "MISS"
            misses += 1
        print(f"{state:8s} {key:32s} {value:10.1f}")

    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
