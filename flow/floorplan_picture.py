"""Draws the placed chip from its DEF: die, core, pads, macros with their names,
and the standard cells coloured by unit, with no wiring and no power grid.

Usage: python floorplan_picture.py DEF GDS_INPUTS_JSON PNG
"""

import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# First match wins; the colours are those of the legend.
UNITS = [
    ("spare cell islands", r"spare_", 0x000000),
    ("predictor X", r"u_core\.u_pred_x\.", 0x2F6FDF),
    ("predictor Y", r"u_core\.u_pred_y\.", 0x7F3FBF),
    ("lanes", r"u_core\.u_corr\.g_lane", 0xE07020),
    ("lane settings", r"u_core\.u_corr\.u_settings\.", 0xD0A000),
    ("grid store", r"u_core\.u_corr\.u_grid\.", 0x209060),
    ("shot buffers, compose", r"u_core\.u_corr\.", 0xC03050),
    ("receive link", r"u_core\.u_rx_link\.", 0x00A0C0),
    ("transmit link", r"u_core\.u_tx_link\.", 0x905020),
    ("SPI, registers", r"u_core\.u_(spi_target|reg_file|link_monitor)\.", 0x60A020),
    ("clock tree, repair, other", r".", 0x909090),
]
MACRO_COLOR = 0xD8D8D8
PAD_COLOR = 0x606060
FILLER_COLOR = 0xC8C8C8
OUTLINE_COLOR = 0x000000
ISLAND_MARGIN = 8

# Short names of the SRAM instances for their labels
MACRO_LABELS = [
    (r"u_pred_(x|y)\.u_hist", lambda m: f"pred {m.group(1).upper()} history"),
    (r"u_pred_(x|y)\.u_coef", lambda m: f"pred {m.group(1).upper()} coef"),
    (r"u_grid_(\w\w)\.", lambda m: f"grid {m.group(1)}"),
    (r"u_shot_(a|b)\.", lambda m: f"shot {m.group(1)}"),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)
    if not components or not rows:
        sys.exit(f"{path}: no components or rows")
    return die, components, units


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, inputs_path, png = sys.argv[1:]
    sizes = lef_sizes(json.load(open(inputs_path))["lef"])
    die, components, _ = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("chip")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def box(key, x0, y0, x1, y1):
        top.shapes(layer(key)).insert(db.DBox(x0, y0, x1, y1))

    # OUTLINE
    box("outline", die[0], die[1], die[2], die[3])

    # CELLS
    unit_patterns = [(label, re.compile(pattern)) for label, pattern, _ in UNITS]
    labels = []
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_IHPSG13"):
            box("macro", x, y, x + width, y + height)
            for pattern, label in MACRO_LABELS:
                match = re.search(pattern, name)
                if match:
                    labels.append((label(match), x + width / 2, y + height / 2))
                    break
        elif master.startswith(("sg13g2_IOPad", "bondpad")):
            box("pad", x, y, x + width, y + height)
        elif master.startswith(("sg13g2_Corner", "sg13g2_Filler")):
            box("filler", x, y, x + width, y + height)
        elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        else:
            for label, pattern in unit_patterns:
                if pattern.match(name):
                    box(label, x, y, x + width, y + height)
                    break
    if missing:
        sys.exit(f"no LEF size for {sorted(missing)}")

    # SPARE ISLANDS
    # Each island is drawn as its cells' bounding box grown by ISLAND_MARGIN, so
    # that it shows at the picture's scale.
    islands = {}
    for name, master, x, y, orient in components:
        match = re.match(r"spare_(\d+)_", name)
        if match and master in sizes:
            width, height = sizes[master]
            box_now = islands.get(match.group(1), (x, y, x + width, y + height))
            islands[match.group(1)] = (min(box_now[0], x), min(box_now[1], y),
                                       max(box_now[2], x + width), max(box_now[3], y + height))
    for x0, y0, x1, y1 in islands.values():
        box("spare cell islands", x0 - ISLAND_MARGIN, y0 - ISLAND_MARGIN, x1 + ISLAND_MARGIN, y1 + ISLAND_MARGIN)

    # LABELS AND LEGEND
    text_layer = layer("text")
    text_size = (die[3] - die[1]) / 70
    # The viewer's font is about half as wide as it is tall, and texts start at their origin.
    for text, x, y in labels:
        origin = db.DTrans(x - 0.25 * text_size * len(text), y - 0.4 * text_size)
        top.shapes(text_layer).insert(db.DText(text, origin, text_size, -1))
    legend_x = die[2] + 60
    for index, (label, _, _) in enumerate(UNITS):
        y = die[3] - 80 - index * 2.2 * text_size
        box(label, legend_x, y, legend_x + 1.2 * text_size, y + 1.2 * text_size)
        top.shapes(text_layer).insert(
            db.DText(label, db.DTrans(legend_x + 2 * text_size, y), text_size, -1))
    y = die[3] - 80 - len(UNITS) * 2.2 * text_size
    for label, key in (("SRAM", "macro"), ("I/O cell, bond pad", "pad")):
        box(key, legend_x, y, legend_x + 1.2 * text_size, y + 1.2 * text_size)
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(legend_x + 2 * text_size, y), text_size, -1))
        y -= 2.2 * text_size

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(text_size))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "#000000")
    drawing = png.rsplit(".", 1)[0] + ".oas"
    layout.write(drawing)
    index = view.load_layout(drawing, True)
    view.max_hier()
    view.clear_layers()
    colors = {label: color for label, _, color in UNITS}
    colors.update(macro=MACRO_COLOR, pad=PAD_COLOR, filler=FILLER_COLOR, outline=OUTLINE_COLOR, text=0x000000)
    for key, layer_index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
        properties.fill_color = colors[key]
        properties.frame_color = 0x000000 if key == "macro" else colors[key]
        properties.dither_pattern = 1 if key == "outline" else 0
        properties.transparent = key == "outline"
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] - 40, die[1] - 40, legend_x + 30 * text_size, die[3] + 40))
    view.save_image(png, 1400, 1400)
    print(f"{png}: {len(components)} components, {len(labels)} macro labels, {len(islands)} spare islands")


if __name__ == "__main__":
    main()
