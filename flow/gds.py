#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first (repeated)")
    parser.add_argument("--gds", action="append", default=[], help="cell library GDS (repeated)")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True, help="GDS to write")
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, where it is
    # not found, and the signal vias are then lost with a warning only.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: {args.def_file} read as {top.name}, {layout.cells()} cells")

    # CELL LAYOUTS
    # Each standard cell is a placeholder after the DEF and takes its shapes from
    # the first library that has it.
    library_options = kdb.LoadLayoutOptions()
    library_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, library_options)

    # MISSING CELLS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.is_top():
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    for name in sorted(empty):
        print(f"gds: {name} has no layout and stays empty")
    if missing:
        for name in sorted(missing):
            print(f"gds: no layout for {name}", file=sys.stderr)
        return 1

    # UNUSED LIBRARY CELLS
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(args.output)
    print(f"gds: wrote {args.output}, {layout.cells()} cells, top {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
