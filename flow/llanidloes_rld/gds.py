#!/usr/bin/env python3
"""Stream the top's final DEF to GDS with the kit's cells and the hardened partition."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS",
                        help="a hardened block and its own GDS")
    parser.add_argument("--allow-empty", default="", metavar="REGEX",
                        help="cells that may stay without layout (macros with a LEF only)")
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

    # cell and block abstracts from the LEF give way to real layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in args.cells:
        layout.read(name)
    kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty()}

    # Each block's tree is copied in whole under its own name. Its cells
    # come in as new cells, with a $ suffix where a name is taken, so the
    # block keeps exactly the layout of its own GDS.
    for item in args.block:
        name, _, path = item.partition("=")
        target = layout.cell(name)
        if target is None:
            sys.exit(f"gds: the top places no {name}")
        block = db.Layout()
        block.read(path)
        source = block.cell(name)
        if source is None:
            sys.exit(f"gds: no cell {name} in {path}")
        if block.dbu != layout.dbu:
            sys.exit(f"gds: {path} has a unit of {block.dbu} um, the top {layout.dbu} um")
        target.copy_tree(source)
        if target.child_instances() != source.child_instances():
            sys.exit(f"gds: {name} holds {target.child_instances()} instances, its GDS {source.child_instances()}")

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in result.each_cell()
                   if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)))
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
