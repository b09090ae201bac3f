# ----------------------------------------------------------------------
# sim_files.py   Poppy file list from a design description
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys
import tomllib


# A sign-off configuration with the files it includes, whose lists add up
def load_config(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in load_config(name).items():
            if isinstance(value, list):
                config[key] = value + config.get(key, [])
            else:
                config.setdefault(key, value)
    return config


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--config", required=True)
    parser.add_argument("--cell-model", action="append", default=[])
    parser.add_argument("--bench", action="store_true")
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("--replace-folder", action="append", default=[], metavar="FOLDER=COPY")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    config = load_config(args.config)

    # A patched copy of a top folder, such as rtl or tb, takes the place
    # of that folder for every file below it.
    folders = dict(pair.split("=", 1) for pair in args.replace_folder)

    def in_copy(name):
        top, slash, rest = name.partition("/")
        return folders[top] + slash + rest if top in folders else name

    lines = []

    # Design
    for folder in design.get("inc") or []:
        lines.append(f"+incdir+{in_copy(folder)}")
    for define in design.get("defines") or []:
        lines.append(f"+define+{define}")

    # A generated copy, such as a package built at another window depth,
    # takes the place of its original.
    replace = dict(pair.split("=", 1) for pair in args.replace)
    unknown = sorted(set(replace) - set(design["files"]))
    if unknown:
        sys.exit(f"{args.design}: no design file {' '.join(unknown)} to replace")
    lines += [in_copy(replace.get(name, name)) for name in design["files"]]

    # Macro models
    # A macro that is hardened from the design's own RTL (the partition)
    # has no model and is simulated from its sources above.
    for macro in config.get("macro", []):
        lines += [in_copy(name) for name in macro.get("model", [])]

    # Kit cells instantiated in the RTL
    for model in args.cell_model:
        lines.append(f"-v {model}")

    # Bench
    if args.bench:
        bench = design["bench"]
        for folder in bench.get("inc") or []:
            lines.append(f"+incdir+{in_copy(folder)}")
        for define in bench.get("defines") or []:
            lines.append(f"+define+{define}")
        lines += [in_copy(name) for name in bench["files"]]
    lines += [in_copy(name) for name in args.extra]

    missing = [line for line in lines if not line.startswith("+") and not os.path.exists(line.split()[-1])]
    if missing:
        sys.exit(f"{args.design}: missing files {' '.join(missing)}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
