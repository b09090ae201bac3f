# ----------------------------------------------------------------------
# sim_files.py   Poppy file list from a design description
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--config", required=True)
    parser.add_argument("--cell-model", action="append", default=[])
    parser.add_argument("--bench", action="store_true")
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)

    lines = []

    # Design
    for folder in design.get("inc") or []:
        lines.append(f"+incdir+{folder}")
    for define in design.get("defines") or []:
        lines.append(f"+define+{define}")

    # A generated copy, such as a package built at another window depth,
    # takes the place of its original.
    replace = dict(pair.split("=", 1) for pair in args.replace)
    unknown = sorted(set(replace) - set(design["files"]))
    if unknown:
        sys.exit(f"{args.design}: no design file {' '.join(unknown)} to replace")
    lines += [replace.get(name, name) for name in design["files"]]

    # Macro models
    # A macro that is hardened from the design's own RTL (the partition)
    # has no model and is simulated from its sources above.
    for macro in config.get("macro", []):
        lines += macro.get("model", [])

    # Kit cells instantiated in the RTL
    for model in args.cell_model:
        lines.append(f"-v {model}")

    # Bench
    if args.bench:
        bench = design["bench"]
        for folder in bench.get("inc") or []:
            lines.append(f"+incdir+{folder}")
        for define in bench.get("defines") or []:
            lines.append(f"+define+{define}")
        lines += bench["files"]
    lines += args.extra

    missing = [line for line in lines if not line.startswith("+") and not os.path.exists(line.split()[-1])]
    if missing:
        sys.exit(f"{args.design}: missing files {' '.join(missing)}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
