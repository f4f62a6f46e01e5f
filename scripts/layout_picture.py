#!/usr/bin/env python3
"""Draw a placed or routed database as a PNG, cells coloured by the unit that holds them."""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x7f7f7f, 0xbcbd22, 0x17becf, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896,
           0x393b79, 0x6b6ecf, 0x637939, 0xb5cf6b, 0x8c6d31, 0xe7ba52, 0x843c39,
           0xd6616b, 0x7b4173, 0xce6dbd, 0x3182bd, 0xe6550d, 0x31a354, 0x756bb1]

DUMP = """read_db {odb}
set out [open {listing} w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {{
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $out "[$master getType] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
close $out
exit
"""


def unit_of(name, depth):
    parts = name.replace("\\", "").replace(".", "/").split("/")
    if len(parts) <= 1:
        return "(top level)"
    return "/".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    work = Path(tempfile.mkdtemp(prefix="layout_picture_"))
    listing = work / "instances.txt"
    script = work / "dump.tcl"
    script.write_text(DUMP.format(odb=Path(args.odb).resolve(), listing=listing))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not listing.exists():
        sys.exit(f"instance dump failed: {result.stdout[-2000:]}{result.stderr[-2000:]}")

    lines = listing.read_text().splitlines()
    _, *die, units_per_micron = lines[0].split()
    scale = 1000 / int(units_per_micron)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline_layer = layout.layer(0, 0)
    macro_layer = layout.layer(1, 0)
    fixed_layer = layout.layer(2, 0)
    unit_layers = {}
    x0, y0, x1, y1 = (int(value) for value in die)
    top.shapes(outline_layer).insert(db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
    for line in lines[1:]:
        kind, name, *box = line.split()
        box = db.Box(*(int(int(value) * scale) for value in box))
        if kind.startswith("BLOCK"):
            top.shapes(macro_layer).insert(box)
        elif kind.startswith("CORE_WELLTAP") or kind.startswith("ENDCAP") or kind.startswith("CORE_SPACER") \
                or name.startswith("FILLER"):
            top.shapes(fixed_layer).insert(box)
        else:
            unit = unit_of(name, args.depth)
            if unit not in unit_layers:
                unit_layers[unit] = layout.layer(10 + len(unit_layers), 0)
            top.shapes(unit_layers[unit]).insert(box)

    drawing = work / "picture.oas"
    layout.write(str(drawing))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(str(drawing), False)
    view.clear_layers()
    layout = view.cellview(index).layout()
    outline_layer = layout.find_layer(0, 0)
    macro_layer = layout.find_layer(1, 0)
    fixed_layer = layout.find_layer(2, 0)
    unit_layers = {unit: layout.find_layer(10 + number, 0) for number, unit in enumerate(unit_layers)}

    def style(layer_index, colour, dither, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    style(outline_layer, 0x000000, 1, 2)
    style(macro_layer, 0x404040, 5)
    style(fixed_layer, 0xc0c0c0, 0)
    legend = []
    for number, (unit, layer) in enumerate(sorted(unit_layers.items())):
        colour = COLOURS[number % len(COLOURS)]
        style(layer, colour, 0)
        legend.append(f"#{colour:06x} {unit}")
    view.max_hier()
    view.zoom_fit()
    height = max(200, int(args.width * (y1 - y0) / max(x1 - x0, 1)))
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height})")
    for entry in legend:
        print(entry)


if __name__ == "__main__":
    main()
