#!/usr/bin/env python3
"""Draw a GDS as a small PNG, with the kit's layer colours: chip_picture.py GDS PNG [WIDTH]

Writes the README's picture of the final chip (make chip-picture). Fill shapes are left out, so that the pads, the
ring, the straps, the SRAMs and the block's wiring show.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: chip_picture.py GDS PNG [WIDTH]")
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
    if not os.path.isfile(gds):
        sys.exit(f"chip_picture: no {gds}")
    layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    view = lay.LayoutView()
    view.load_layout(gds, True)
    if os.path.isfile(layers):
        view.load_layer_props(layers)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    # Fill, the filler datatypes 22 and 23 of the kit, and the wells and implants, hidden
    shown = 0
    for layer in view.each_layer():
        source = layer.source_layer, layer.source_datatype
        name = layer.name or ""
        hide = source[1] in (22, 23) or source[0] in (1, 31, 44, 14) or "filler" in name.lower()
        layer.visible = not hide
        shown += layer.visible
    if not shown:
        sys.exit("chip_picture: no layer left to draw")
    cell = view.cellview(0).layout().top_cell()
    box = cell.dbbox().enlarged(20.0, 20.0)
    height = max(1, round(width * box.height() / box.width()))
    view.save_image_with_options(png, width, height, 0, 1, 0, box, False)
    print(f"chip_picture: {png}, {width} x {height} px, {shown} layers drawn")


if __name__ == "__main__":
    main()
