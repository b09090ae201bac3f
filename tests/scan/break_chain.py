#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_chain.py   Netlist copy with scan links swapped or cut
# ----------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def read_statements(path):
    with open(path) as netlist:
        return netlist.read().split(";")


def index_instances(statements):
    """Instances by statement, with the loads of each net."""
    instances = {}
    loads = {}
    for number, text in enumerate(statements):
        match = INSTANCE.match(text)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        cell = match.group(1)
        pins = dict(PIN.findall(match.group(3)))
        instances[number] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((number, pin))
    return instances, loads


def next_scan_flops(net, instances, loads):
    """Scan flops fed by a net, also through buffers and inverters that
    timing repair put on the chain."""
    found = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for number, pin in loads.get(net, []):
            cell, pins = instances[number]
            if pin == "SI":
                found.append(number)
            elif PASS_THROUGH.match(cell) and "Y" in pins:
                pending.append(pins["Y"])
    return found


def trace_chain(chain, instances, loads):
    """Scan flops of a chain in order, each as its statement number."""
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        following = next_scan_flops(net, instances, loads)
        if len(following) > 1:
            sys.exit(f"net {net} feeds {len(following)} scan inputs")
        if not following:
            return flops
        flops.append(following[0])
        net = instances[following[0]][1].get("QN")


def set_scan_input(statements, number, net):
    text = statements[number]
    new, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", f".SI({net})", text)
    if count != 1:
        sys.exit("scan flop without one SI pin")
    statements[number] = new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="file naming the links to break")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.case) as case:
        words = [line.split() for line in case if line.strip() and not line.startswith("#")]
    if len(words) != 1 or words[0][0] not in ("swap", "cut"):
        sys.exit(f"{args.case}: expected one swap or cut line")
    action = words[0][0]
    places = [int(word) for word in words[0][1:]]

    statements = read_statements(args.netlist)
    instances, loads = index_instances(statements)
    targets = []
    for chain, position in zip(places[0::2], places[1::2]):
        flops = trace_chain(chain, instances, loads)
        if position >= len(flops):
            sys.exit(f"chain {chain} has {len(flops)} traced flops, no position {position}")
        targets.append(flops[position])

    if action == "swap":
        if len(targets) != 2:
            sys.exit("swap needs two chain positions")
        first = instances[targets[0]][1]["SI"]
        second = instances[targets[1]][1]["SI"]
        set_scan_input(statements, targets[0], second)
        set_scan_input(statements, targets[1], first)
    else:
        if len(targets) != 1:
            sys.exit("cut needs one chain position")
        set_scan_input(statements, targets[0], "1'b0")

    with open(args.out, "w") as netlist:
        netlist.write(";".join(statements))
    for number in targets:
        name = INSTANCE.match(statements[number]).group(2).strip()
        print(f"{action}: {name}")


if __name__ == "__main__":
    main()
