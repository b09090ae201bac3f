# ----------------------------------------------------------------------
# equiv_netlist.py   Netlist copy for the equivalence check
# ----------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="instance name, e.g. a spare flop that now holds an RTL register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    body_end = text.find("endmodule", header.end())
    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]

    # Removed outputs
    for port in args.remove_port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
        output = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        wire = re.compile(r"\bwire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        if wire.search(body):
            body, count = output.subn("", body, count=1)
        else:
            body, count = output.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not an output of {args.top}")

    # Physical cells
    # Only instances without pins are dropped, so a named cell that has
    # a connection stays and the check refuses it.
    for cell in args.drop_cell:
        pattern = re.escape(cell).replace(r"\*", r"\w*")
        instance = re.compile(r"^\s*" + pattern + r"\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)
        body = instance.sub("", body)

    # Renamed instances
    # A spare flop that holds a register of the change takes the register's
    # name in the copy, so that the check can pair it. Only the name in the
    # instance line changes.
    for pair in args.rename:
        old_name, _, new_name = pair.partition("=")
        instance = re.compile(r"^(\s*\w+\s+)" + re.escape(old_name) + r"(\s*\()", re.M)
        escaped = new_name if re.fullmatch(r"[A-Za-z_]\w*", new_name) else "\\" + new_name + " "
        body, count = instance.subn(lambda match: match.group(1) + escaped + match.group(2), body)
        if count != 1:
            sys.exit(f"{args.netlist}: instance {old_name} found {count} times")

    new_header = text[header.start():header.start(1)] + ", ".join(ports) + text[header.end(1):header.end()]
    with open(args.out, "w") as stream:
        stream.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
