#!/usr/bin/env python3
# ----------------------------------------------------------------------
# chain_table.py   Expected source and length of each scan output
# ----------------------------------------------------------------------
import argparse
import os
import sys

CLOCKS = {"ctl_clk": 0, "fab_clk": 1}
PARTITIONS = 8
CHAN_CHAINS = 48
TOP_IN_OFFSET = 48
TOP_OUT_OFFSET = PARTITIONS * CHAN_CHAINS


def read_listing(path):
    chains = []
    with open(path) as listing:
        header = listing.readline().split()
        if header[:3] != ["chain", "clock", "flops"]:
            sys.exit(f"{path}: not a chain listing")
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            index, clock, flops = int(fields[0]), fields[1], int(fields[2])
            if index != len(chains):
                sys.exit(f"{path}: chain {index} out of order")
            if clock not in CLOCKS or flops < 1:
                sys.exit(f"{path}: chain {index} has clock {clock} and {flops} flops")
            chains.append((CLOCKS[clock], flops))
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chan", required=True, help="partition chain listing")
    parser.add_argument("--top", help="top chain listing; the partition's is then used in all eight")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chan = read_listing(args.chan)
    rows = []
    if args.top is None:
        for index, (clock, flops) in enumerate(chan):
            rows.append((index, index, clock, flops))
    else:
        if len(chan) != CHAN_CHAINS:
            sys.exit(f"{args.chan}: {len(chan)} chains, the top expects {CHAN_CHAINS}")
        for copy in range(PARTITIONS):
            for index, (clock, flops) in enumerate(chan):
                rows.append((copy * CHAN_CHAINS + index, index, clock, flops))
        for index, (clock, flops) in enumerate(read_listing(args.top)):
            rows.append((TOP_OUT_OFFSET + index, TOP_IN_OFFSET + index, clock, flops))

    # One line per scan output: output bit, input bit, clock (0 ctl_clk,
    # 1 fab_clk) and chain length
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as table:
        for row in rows:
            table.write("%d %d %d %d\n" % row)
    print(f"chain table: {len(rows)} outputs, longest {max(r[3] for r in rows)} flops, {args.out}")


if __name__ == "__main__":
    main()
