#!/usr/bin/env python3
"""Stream the final DEF of a block to GDS with the kit's cell layouts."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    args = parser.parse_args()

    # The kit's technology file holds the layer map. Its LEF list counts from
    # the DEF's folder, so the LEFs are named here by absolute path instead.
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(name).resolve()) for name in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cell abstracts from the LEF give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in args.cells:
        layout.read(name)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, the first: {', '.join(empty[:5])}")
    orphans = sorted(cell.name for cell in result.each_cell()
                     if cell.name != args.top and cell.parent_cells() == 0)
    if orphans:
        sys.exit(f"gds: {len(orphans)} cells are not placed, the first: {', '.join(orphans[:5])}")

    result.write(args.gds_file)
    print(f"gds: {args.gds_file}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
