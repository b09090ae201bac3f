#!/usr/bin/env python3
# ----------------------------------------------------------------------
# merge_gds.py   Stream a routed DEF with its cells' GDS
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a GDS from a routed DEF and the GDS of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no GDS")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # The technology gives the layer map. Its LEF paths are relative to the
    # DEF's folder and would be lost, so every LEF is named here in full.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = arguments.gds
    # Cells are never drawn from their LEF: a cell without GDS stays empty
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell in {arguments.def_file}, found {len(tops)}")
    top = tops[0]

    # Every cell under the top must have a layout, unless it may be empty
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"no GDS for {len(empty)} cells: {', '.join(sorted(empty)[:10])}")

    layout.write(arguments.out)
    print(f"{arguments.out}: top cell {top.name}, {len(top.called_cells())} cells")


if __name__ == "__main__":
    main()
