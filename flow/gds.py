#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells taken from the kit's GDS files."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def reader_options(technology_file, lef_files):
    """The technology's LEF/DEF reader options, with every LEF named and no LEF geometry of its own."""
    technology = db.Technology()
    technology.load(str(technology_file))
    options = technology.load_layout_options.dup()
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in lef_files]
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    # Cells come from the GDS files alone, so that a cell's layout is exactly the kit's.
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return technology.dbu, options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS file of cells or macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, options = reader_options(args.tech, args.lef)

    # Cell layouts
    cells = db.Layout()
    cells.dbu = dbu
    for path in args.gds:
        cells.read(path)
    options.lefdef_config.macro_layouts = [cells]

    # Placed and routed design
    layout = db.Layout()
    layout.dbu = dbu
    layout.read(args.layout, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Every cell under the top must have a layout, but for the named black boxes.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA") and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, first {sorted(missing)[:5]}")

    # Keep the top's tree alone, so that unused library cells are not written.
    output = db.Layout()
    output.dbu = dbu
    output.create_cell(args.top).copy_tree(top)
    output.write(args.out)
    print(f"gds: wrote {args.out}, {len(list(output.each_cell()))} cells, database unit {dbu} um")


if __name__ == "__main__":
    main()
