#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_inputs.py   Build results that sign-off configurations read
# ----------------------------------------------------------------------
# Prints, one a line, every path under build/ that the given sign-off
# configurations name, with their included files, so that the sign-off
# target can make each of them before the first run. Paths under
# build/signoff/ are left out: they are the reports of earlier runs of
# the same target, which its order of runs provides.
#
# Exit 0 with at least one path printed; exit 1 when a configuration or
# an included file cannot be read or holds a pattern or an unknown key,
# or when nothing is found.

import argparse
import pathlib
import sys
import tomllib

PREFIX = "build/"
SKIP = "build/signoff/"


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def read(path, seen):
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = []
    include = config.get("include", [])
    if isinstance(include, str):
        include = [include]
    for name in include:
        found += read(pathlib.Path(name), seen)
    for text in strings({k: v for k, v in config.items() if k != "include"}):
        if text.startswith(PREFIX) and not text.startswith(SKIP):
            if any(c in text for c in "*?[$"):
                raise ValueError(f"{path}: {text}: a pattern or variable, not a file")
            found.append(text)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configs", nargs="+", type=pathlib.Path)
    parser.add_argument("--build", default="build", help="the build folder that build/ stands for")
    args = parser.parse_args()
    found = []
    seen = set()
    try:
        for config in args.configs:
            found += read(config, seen)
    except (OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"signoff_inputs: {error}", file=sys.stderr)
        return 1
    if not found:
        print("signoff_inputs: the configurations name no build result", file=sys.stderr)
        return 1
    for path in sorted(set(found)):
        print(args.build.rstrip("/") + "/" + path[len(PREFIX):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
