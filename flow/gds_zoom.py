"""Draws a small area of a GDS, one metal layer's drawn and filler shapes.

Usage: python gds_zoom.py GDS PNG LAYER X0 Y0 X1 Y1
LAYER is the metal's GDS layer number; the box is in um. Drawn shapes
(datatype 0) are blue, filler shapes (datatype 22) orange; all else is hidden.
"""

import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {0: 0x1F4FCF, 22: 0xE08020}


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    gds, png, layer = sys.argv[1], sys.argv[2], int(sys.argv[3])
    box = db.DBox(*map(float, sys.argv[4:8]))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds)
    view.max_hier()
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        color = COLORS.get(properties.source_datatype) if properties.source_layer == layer else None
        properties.visible = color is not None
        if color is not None:
            properties.fill_color = properties.frame_color = color
            properties.dither_pattern = 0
            shown += 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    if shown == 0:
        sys.exit(f"gds_zoom: layer {layer} not in {gds}")
    view.zoom_box(box)
    view.save_image(png, 900, round(900 * box.height() / box.width()))


if __name__ == "__main__":
    main()
