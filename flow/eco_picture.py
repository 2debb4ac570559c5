import argparse
import json
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# PICTURE, IN PIXELS
SIZE = 1400
GAP = 14
COLUMN = 560  # island insets on the right
LEGEND = 250  # legend under the main view
TEXT = 13
INSET_TEXT = 11
MIN_TEXT = 9
MAIN_WIRE = 2.0
INSET_WIRE = 3.0
MARKER = 6

# CHIP DISTANCES, IN UM
MARGIN = 20
ISLAND_MARGIN = 1.5

COLORS = {
    "cell": 0xDCDCDC,
    "macro": 0xA0A0A0,
    "spare": 0x000000,
    "used": 0xE01010,
    "connect": 0x1E5AE6,
    "dead": 0xF2C500,
    "Metal1": 0x17BECF,
    "Metal2": 0x2CA02C,
    "Metal3": 0xA070E0,
    "Metal4": 0xFF7F0E,
    "Metal5": 0xE377C2,
    "TopMetal1": 0x555555,
    "TopMetal2": 0x222222,
    "frame": 0x000000,
    "backing": 0xFFFFFF,
    "text": 0x000000,
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(message):
    sys.exit(f"eco_picture: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        fail(f"no cell sizes in the LEF files {paths}")
    return sizes


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        fail(f"{path}: no {name} section")
    return text[start.end():end]


# DEF
# Nets are kept as their text and parsed only when they are drawn.
def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    components = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             section(text, "COMPONENTS", path)):
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if not components:
        fail(f"{path}: no placed components")
    nets = {}
    for entry in section(text, "NETS", path).split(";"):
        entry = entry.strip()
        if entry.startswith("-"):
            nets[entry.split(None, 2)[1].replace("\\", "")] = entry
    if not nets:
        fail(f"{path}: no nets")
    return units, components, nets


def net_key(entry):
    head, _, rest = entry.partition("+")
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.replace("\\", "")))
    return pins, " ".join(rest.split())


def wiring(entry, units):
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    wires, patches, vias = [], [], []
    routed, layer, point = False, None, None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routed = index + 2 < len(tokens) and tokens[index + 1] in WIRING
            layer, point = (tokens[index + 2], None) if routed else (None, None)
            index += 3 if routed else 2
        elif not routed:
            index += 1
        elif token == "NEW":
            layer, point = tokens[index + 1], None
            index += 2
        elif token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            values = [int(value) / units for value in tokens[index + 2:close]]
            if token == "RECT" and point:
                patches.append((layer, db.DBox(point[0] + values[0], point[1] + values[1],
                                               point[0] + values[2], point[1] + values[3])))
            elif token == "VIRTUAL":
                point = (values[0], values[1])
            index = close + 1
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            new = (point[0] if x == "*" else int(x) / units, point[1] if y == "*" else int(y) / units)
            if point and new != point:
                wires.append((layer, db.DBox(db.DPoint(*point), db.DPoint(*new))))
            point = new
            index = close + 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            if point:
                vias.append((token, point))
            index += 1
    return wires, patches, vias


def short_name(instance):
    return re.sub(r"\$_\w+$", "", instance.split(".")[-1])


def outline(box, width):
    corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    return db.DPath(corners, width)


def metal_picture(eco_path, base_path, mapped_path, inputs_path, png):
    # INPUTS
    mapped = read_json(mapped_path)
    inputs = read_json(inputs_path)
    if not isinstance(inputs, dict) or not inputs.get("lef"):
        fail(f"{inputs_path}: no LEF list")
    sizes = lef_sizes(inputs["lef"])
    units, eco_components, eco_nets = read_def(eco_path)
    _, base_components, base_nets = read_def(base_path)

    # PATCH
    try:
        patch = mapped["cells"] + mapped.get("registers", [])
        for cell in patch:
            if not cell.get("spare"):
                fail(f"{mapped_path}: {cell['name']} has no spare cell, which a metal-only patch needs")
        used = {cell["spare"]: short_name(cell["name"]) for cell in patch}
        registers = {register["name"] for register in mapped.get("registers", [])}
        connect = {}
        for item in mapped.get("connect", []):
            connect.setdefault(item["inst"], []).append(item["pin"])
        for register in mapped.get("registers", []):
            follower = register.get("hookup", {}).get("chain", {}).get("follower")
            if follower:
                connect.setdefault(follower, ["scan follower"])
        sinks = [item["inst"] for item in mapped.get("changed_sinks", []) if item["inst"] not in registers]
        dead = set(mapped.get("dead", []))
    except (KeyError, TypeError, AttributeError) as error:
        fail(f"{mapped_path}: not a mapped patch ({error!r})")
    if not used:
        fail(f"{mapped_path}: no patch cells")
    for name in list(used) + list(connect) + sinks:
        if name not in eco_components:
            fail(f"{name} of the patch is not placed in {eco_path}")
    moved = [name for name in eco_components if base_components.get(name) != eco_components[name]]

    # CHANGED NETS
    # A net counts as changed when its pins or its routing differ, not when only the order of its pins does.
    changed = sorted(name for name, entry in eco_nets.items()
                     if base_nets.get(name) != entry
                     and (name not in base_nets or net_key(base_nets[name]) != net_key(entry)))
    removed = sorted(set(base_nets) - set(eco_nets))
    if not changed:
        fail(f"no net differs between {base_path} and {eco_path}")

    def cell_box(name, components):
        master, x, y, orient = components[name]
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    # WINDOW
    # The bounding box of the patch is widened to the shape of the main view.
    window = db.DBox()
    for name in list(used) + list(connect) + sinks:
        window += cell_box(name, eco_components)
    window = window.enlarged(MARGIN, MARGIN)
    patch_box = window
    main_width = SIZE - COLUMN - 3 * GAP
    main_height = SIZE - 2 * GAP - LEGEND
    scale = min(main_width / window.width(), main_height / window.height())
    center = window.center()
    window = db.DBox(center.x - main_width / scale / 2, center.y - main_height / scale / 2,
                     center.x + main_width / scale / 2, center.y + main_height / scale / 2)

    # ISLANDS
    islands = {}
    for name in eco_components:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            number = int(match.group(1))
            islands[number] = islands.get(number, db.DBox()) + cell_box(name, eco_components)
    island_of = {name: int(re.match(r"spare_(\d+)_", name).group(1)) for name in used
                 if re.match(r"spare_(\d+)_", name)}
    used_islands = sorted(set(island_of.values()))
    if not used_islands:
        fail("no used spare cell belongs to an island (spare_<number>_...)")

    # CELLS
    cells = []
    for name, (master, *_) in base_components.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        box = cell_box(name, base_components)
        if not box.overlaps(window):
            continue
        if name in used:
            kind = "used"
        elif name in connect:
            kind = "connect"
        elif name in dead:
            kind = "dead"
        elif name.startswith("spare_"):
            kind = "spare"
        elif master.startswith("RM_IHPSG13"):
            kind = "macro"
        else:
            kind = "cell"
        cells.append((kind, name, box))

    # WIRES
    wires, patches, vias, drawn_nets = [], [], [], set()
    for name in changed:
        net_wires, net_patches, net_vias = wiring(eco_nets[name], units)
        net_wires = [(layer, box) for layer, box in net_wires if box.touches(window)]
        if net_wires:
            drawn_nets.add(name)
        wires += net_wires
        patches += [(layer, box) for layer, box in net_patches if box.overlaps(window)]
        vias += [via for via in net_vias if window.contains(db.DPoint(*via[1]))]
    unknown = {layer for layer, _ in wires + patches} - set(METALS)
    if unknown:
        fail(f"unknown routing layers {sorted(unknown)}")
    wires.sort(key=lambda wire: METALS.index(wire[0]))

    # DRAWING
    # The picture is drawn in pixels, so that text sizes and wire widths do not depend on the window.
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("eco")
    layers = {}
    taken = []

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    def text(string, x, y, size, key="text", rotated=False):
        rotation = db.DTrans.R90 if rotated else db.DTrans.R0
        shapes(key).insert(db.DText(string, db.DTrans(rotation, db.DVector(x, y)), size, -1))

    # The stroke font advances about 0.92 of the text size per character.
    def text_box(string, x, y, size):
        return db.DBox(x - 2, y - 0.3 * size, x + 0.92 * size * len(string) + 2, y + 1.05 * size)

    def label(string, anchor, bounds):
        step = 1.4 * TEXT
        for offset in (0, -step, step, -2 * step, 2 * step, -3 * step, 3 * step):
            for x in (anchor.right + 4, anchor.left - 4 - 0.92 * TEXT * len(string)):
                box = text_box(string, x, anchor.bottom + offset, TEXT)
                if bounds.contains(box.p1) and bounds.contains(box.p2) \
                        and not any(box.overlaps(other) for other in taken):
                    taken.append(box)
                    shapes("backing").insert(box)
                    text(string, x, anchor.bottom + offset, TEXT)
                    if offset:
                        end = db.DPoint(box.left if box.left > anchor.right else box.right, box.center().y)
                        shapes("frame").insert(db.DPath([anchor.center(), end], 1))
                    return
        fail(f"no room for the label {string}")

    def panel(region, origin, detail, wire_width, suffix):
        to_picture = db.DCplxTrans(detail, 0, False, origin.x - region.left * detail, origin.y - region.bottom * detail)
        for kind, name, box in cells:
            if box.overlaps(region):
                shapes(kind + suffix).insert((box & region).transformed(to_picture))
        half = wire_width / 2 / detail
        for layer, box in wires:
            wide = box.enlarged(half, half)
            if wide.overlaps(region):
                shapes(layer).insert((wide & region).transformed(to_picture))
        for layer, box in patches:
            if box.overlaps(region):
                shapes(layer).insert((box & region).transformed(to_picture))
        shapes("frame").insert(outline(region.transformed(to_picture), 1.5))
        return to_picture

    # MAIN VIEW
    main_origin = db.DPoint(GAP, SIZE - GAP - main_height)
    to_main = panel(window, main_origin, scale, MAIN_WIRE, "")
    main_bounds = window.transformed(to_main)

    # The patch's own cells are a few pixels wide at this scale and get a marker of at least MARKER pixels.
    # Labels keep clear of the markers and island frames.
    for kind, name, box in cells:
        if kind in ("used", "connect", "dead"):
            box = box.transformed(to_main)
            grow = max(0, (MARKER - box.width()) / 2), max(0, (MARKER - box.height()) / 2)
            shapes(kind + " marker").insert(box.enlarged(*grow))
            taken.append(box.enlarged(*grow))
    for kind, name, box in cells:
        if kind == "macro":
            box = (box & window).transformed(to_main)
            string = re.sub(r"^u_core\.|\.u_macro$", "", name)
            x, y = box.left + 6, box.top - 1.6 * TEXT
            if text_box(string, x, y, TEXT).right < box.right:
                shapes("backing").insert(text_box(string, x, y, TEXT))
                taken.append(text_box(string, x, y, TEXT))
                text(string, x, y, TEXT)
    frames = {number: islands[number].transformed(to_main).enlarged(2, 2) for number in used_islands}
    for box in frames.values():
        shapes("frame").insert(outline(box, 1.5))
        taken.append(box)
    for number, box in frames.items():
        label(f"island {number}", box, main_bounds)
    for name, pins in sorted(connect.items(), key=lambda item: -eco_components[item[0]][2]):
        box = cell_box(name, eco_components).transformed(to_main)
        label(f"{short_name(name)} {', '.join(pins)}", box, main_bounds)

    # ISLAND INSETS
    inset_left = SIZE - COLUMN - GAP
    regions = [islands[number].enlarged(ISLAND_MARGIN, ISLAND_MARGIN) for number in used_islands]
    slot = (SIZE - 2 * GAP) / len(regions)
    detail = min(min(COLUMN / region.width(), (slot - 2.5 * TEXT) / region.height()) for region in regions)
    top_y = SIZE - GAP
    for number, region in zip(used_islands, regions):
        spares = sum(1 for name in eco_components if name.startswith(f"spare_{number}_"))
        count = sum(1 for island in island_of.values() if island == number)
        text(f"island {number}: {count} of {spares} spare cells used", inset_left, top_y - 1.2 * TEXT, TEXT)
        to_inset = panel(region, db.DPoint(inset_left, top_y - 1.6 * TEXT - region.height() * detail), detail,
                         INSET_WIRE, " inset")
        # A name is written along the cell's longer side, and loses its eco_ prefix where it does not fit.
        for name, patch_name in used.items():
            if island_of.get(name) != number:
                continue
            box = cell_box(name, eco_components).transformed(to_inset)
            rotated = box.height() > box.width()
            room = max(box.width(), box.height()) - 6
            if room / 0.92 / len(patch_name) < MIN_TEXT:
                patch_name = re.sub(r"^eco_", "", patch_name)
            size = min(INSET_TEXT, room / 0.92 / len(patch_name), (min(box.width(), box.height()) - 4) / 1.35)
            length = 0.92 * size * len(patch_name)
            center = box.center()
            if rotated:
                x, y = center.x + 0.35 * size, center.y - length / 2
                back = text_box(patch_name, 0, 0, size).transformed(db.DCplxTrans(1, 90, False, x, y))
            else:
                x, y = center.x - length / 2, center.y - 0.35 * size
                back = text_box(patch_name, x, y, size)
            shapes("backing").insert(back)
            text(patch_name, x, y, size, rotated=rotated)
        top_y -= slot

    # LEGEND
    legend = [("standard cell of the base", "cell"), ("SRAM", "macro"), ("unused spare cell", "spare"),
              ("used spare cell, patch cell name", "used"), ("cell with a reconnected pin", "connect"),
              ("cell left without load", "dead")]
    legend += [(f"{layer} of a changed net", layer) for layer in METALS if any(w[0] == layer for w in wires)]
    rows = (len(legend) + 1) // 2
    text(f"{len(used)} patch cells, {len(mapped.get('connect', []))} reconnected pins, {len(changed)} changed nets "
         f"({len(set(changed) - set(base_nets))} new)",
         GAP, main_origin.y - 2.2 * TEXT, TEXT)
    legend_top = main_origin.y - 4.4 * TEXT
    for index, (string, key) in enumerate(legend):
        x = GAP + (index // rows) * main_width / 2
        y = legend_top - (index % rows) * 1.8 * TEXT
        shapes(key + " legend").insert(db.DBox(x, y - 0.1 * TEXT, x + 1.6 * TEXT, y + 1.0 * TEXT))
        text(string, x + 2.2 * TEXT, y, TEXT)
    bar = 10 ** math.floor(math.log10(window.width() / 4))
    y = legend_top - rows * 1.8 * TEXT - 0.8 * TEXT
    shapes("frame").insert(db.DBox(GAP, y, GAP + bar * scale, y + 0.5 * TEXT))
    text(f"{bar:g} um", GAP + bar * scale + TEXT, y - 0.2 * TEXT, TEXT)
    text(f"main view {1 / scale:.3f} um per pixel, island insets {1 / detail:.3f} um per pixel",
         GAP, y - 2 * TEXT, TEXT)

    # IMAGE
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-font", "2"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false"),
                       ("text-color", "#000000")):
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # Later layers are drawn on top. The text layer's frame colour is the background's, because the viewer
    # marks each text origin with a dot in it.
    kinds = ["cell", "macro", "spare", "used", "connect", "dead"]
    order = kinds + [kind + " inset" for kind in kinds] + METALS + [kind + " marker" for kind in kinds]
    order += [key + " legend" for key in kinds + METALS] + ["frame", "backing", "text"]
    for key in order:
        if key not in layers:
            continue
        kind, _, variant = key.partition(" ")
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        properties.fill_color = COLORS[kind]
        properties.frame_color = COLORS[kind]
        if kind == "macro" or variant in ("marker", "legend"):
            properties.frame_color = 0x000000
        elif variant == "inset":
            properties.frame_color = 0x808080
        if kind == "text":
            properties.frame_color = COLORS["backing"]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(0, 0, SIZE, SIZE))
    if os.path.exists(png):
        os.remove(png)
    view.save_image(png, SIZE, SIZE)
    if not os.path.isfile(png):
        fail(f"no image written to {png}")

    # REPORT
    counts = {kind: sum(1 for cell in cells if cell[0] == kind) for kind in kinds}
    print(f"{png}: window ({window.left:.1f}, {window.bottom:.1f}) to ({window.right:.1f}, {window.top:.1f}) um "
          f"at {1 / scale:.3f} um per pixel, islands {', '.join(map(str, used_islands))} at {1 / detail:.3f}")
    print("cells: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    print(f"nets: {len(changed)} changed ({len(set(changed) - set(base_nets))} new), {len(removed)} removed, "
          f"{len(drawn_nets)} drawn with {len(wires)} segments and {len(patches)} patches, "
          f"{len(vias)} vias not drawn")
    if len(drawn_nets) < len(changed):
        print(f"changed nets without wires in the window: {', '.join(sorted(set(changed) - drawn_nets))}")
    print(f"patch with margin: ({patch_box.left:.1f}, {patch_box.bottom:.1f}) to ({patch_box.right:.1f}, "
          f"{patch_box.top:.1f}) um, components placed differently from the base: {len(moved)}")
    for name, patch_name in sorted(used.items(), key=lambda item: (island_of.get(item[0], -1), item[1])):
        print(f"  {patch_name:12} {eco_components[name][0]:18} {name}")


# CHANGE ON ALL LAYERS
# New cells are told apart by master and name. The order is the drawing order, so the small buffers stay on top.
NEW_KINDS = [
    ("flop", "new scan flop", 0xE41A1C),
    ("counter", "counter gate", 0x2060F0),
    ("read", "read term gate (sg13g2_a21o_1) next to a read_data flop", 0xFF00FF),
    ("clock", "clock gate and clock leaf buffer", 0xFFD000),
    ("isolation", "isolation buffer next to its base driver", 0x8B4513),
    ("repair", "repair buffer (rebuffer, fanout, load_slew, hold)", 0x000000),
    ("other", "new cell of no known kind", 0x00B0B0),
]
KIND_COLORS = {kind: color for kind, _, color in NEW_KINDS}

# PICTURES OF A CHANGE ON ALL LAYERS, IN PIXELS
WIDTH = 1400
MAIN_HEIGHT = 1040
BOTTOM = 300  # die view and legend under the main view
CLOSE_HEIGHT = 1000
CLOSE_LEGEND = 190
WIRE = 1.2
DIE_WIRE = 1.0

# CHIP DISTANCES OF A CHANGE ON ALL LAYERS, IN UM
CLUSTER_REACH = 45  # new cells round the clock gate that the close view holds
CLOSE_MARGIN = 4


def is_fill(name, master):
    return master.startswith("sg13g2_fill") or name.startswith(("FILLER_", "ECOFILL_"))


def new_kind(name, master):
    leaf = name.split(".")[-1]
    if re.match(r"sg13g2_s?df", master):
        return "flop"
    if re.match(r"sg13g2_s?lgcp", master) or leaf.startswith("eco_clock_leaf_"):
        return "clock"
    if leaf.startswith("eco_isolation_"):
        return "isolation"
    if re.match(r"(rebuffer|hold|fanout|load_slew)\d+$", leaf):
        return "repair"
    if re.match(r"eco_\d+$", leaf):
        return "read" if master == "sg13g2_a21o_1" else "counter"
    if ".u_shot_count." in name:
        return "counter"
    return "other"


def die_area(path):
    with open(path) as handle:
        head = handle.read(1 << 16)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not area:
        fail(f"{path}: no DIEAREA in its header")
    return db.DBox(*(int(value) / int(units.group(1)) for value in area.groups()))


def component_box(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def fit(box, width, height):
    scale = min(width / box.width(), height / box.height())
    center = box.center()
    return db.DBox(center.x - width / scale / 2, center.y - height / scale / 2,
                   center.x + width / scale / 2, center.y + height / scale / 2), scale


def cell_label(name):
    return re.sub(r"^u_", "", short_name(re.sub(r"\.u_cell$", "", name)))


def text_extent(string, x, y, size):
    return db.DBox(x - 2, y - 0.3 * size, x + 0.92 * size * len(string) + 2, y + 1.05 * size)


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("eco")
        self.layers = {}

    def shapes(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[key])

    def text(self, string, x, y, size, rotated=False):
        rotation = db.DTrans.R90 if rotated else db.DTrans.R0
        self.shapes("text").insert(db.DText(string, db.DTrans(rotation, db.DVector(x, y)), size, -1))

    def swatch(self, key, string, x, y):
        self.shapes(key).insert(db.DBox(x, y - 0.1 * TEXT, x + 1.6 * TEXT, y + 1.0 * TEXT))
        self.text(string, x + 2.2 * TEXT, y, TEXT)

    # Keys are drawn in the order given, and each names its fill and frame colour.
    def save(self, png, height, styles):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                           ("text-font", "2"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false"),
                           ("text-color", "#000000")):
            view.set_config(key, value)
        index = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for key, (fill_color, frame_color) in styles.items():
            if key not in self.layers:
                continue
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(self.layers[key]).layer}/0@{index + 1}"
            properties.fill_color = fill_color
            properties.frame_color = frame_color
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.zoom_box(db.DBox(0, 0, WIDTH, height))
        if os.path.exists(png):
            os.remove(png)
        view.save_image(png, WIDTH, int(height))
        if not os.path.isfile(png):
            fail(f"no image written to {png}")


def all_layer_pictures(eco_path, base_path, mapped_path, inputs_path, png, touched_path, cells_png):
    # INPUTS
    mapped = read_json(mapped_path)
    inputs = read_json(inputs_path)
    if not isinstance(inputs, dict) or not inputs.get("lef"):
        fail(f"{inputs_path}: no LEF list")
    sizes = lef_sizes(inputs["lef"])
    units, eco_components, eco_nets = read_def(eco_path)
    _, base_components, _ = read_def(base_path)
    die = die_area(eco_path)
    touched = {line.strip().replace("\\", "") for line in read_text(touched_path).splitlines() if line.strip()}
    try:
        connect = {item["inst"] for item in mapped["connect"]}
        connect_nets = {item["net"] for item in mapped["connect"]}
        patch_outputs = {cell["name"]: cell["pins"][cell["output"]] for cell in mapped["cells"]}
    except (KeyError, TypeError) as error:
        fail(f"{mapped_path}: not a mapped patch ({error!r})")

    # NEW AND BASE CELLS
    new = {name: new_kind(name, component[0]) for name, component in eco_components.items()
           if name not in base_components and not is_fill(name, component[0])}
    if not new:
        fail(f"{eco_path} adds no cell to {base_path}")
    counts = {kind: sum(1 for value in new.values() if value == kind) for kind, _, _ in NEW_KINDS}
    moved = [name for name, component in base_components.items()
             if name in eco_components and eco_components[name] != component]
    removed = [name for name in base_components if name not in eco_components]
    removed_cells = [name for name in removed if not is_fill(name, base_components[name][0])]
    added_fill = sum(1 for name, component in eco_components.items()
                     if name not in base_components and is_fill(name, component[0]))
    gates = [name for name in new if re.match(r"sg13g2_s?lgcp", eco_components[name][0])]
    if len(gates) != 1:
        fail(f"the close view is centred on one new clock gate, and the change adds {len(gates)}")
    gate = gates[0]
    for name in connect:
        if name not in eco_components:
            fail(f"{name} of the patch is not placed in {eco_path}")

    # REROUTED NETS
    # The nets that the edit listed, and every net on a pin of a new cell.
    rerouted = {name for name in touched if name in eco_nets}
    for name, entry in eco_nets.items():
        if name not in rerouted and any(instance in new for instance, _ in net_key(entry)[0]):
            rerouted.add(name)
    if not rerouted:
        fail(f"no net of {touched_path} is in {eco_path}")
    wires, patches = [], []
    for name in sorted(rerouted):
        net_wires, net_patches, _ = wiring(eco_nets[name], units)
        wires += net_wires
        patches += net_patches
    unknown = {layer for layer, _ in wires + patches} - set(METALS)
    if unknown:
        fail(f"unknown routing layers {sorted(unknown)}")
    wires.sort(key=lambda wire: METALS.index(wire[0]))
    used_metals = [layer for layer in METALS if any(wire[0] == layer for wire in wires)]

    # WINDOWS
    # The main view holds every new cell, the close view those near the clock gate.
    boxes = {name: component_box(eco_components[name], sizes) for name in new}
    change = db.DBox()
    for box in boxes.values():
        change += box
    change = change.enlarged(MARGIN, MARGIN)
    main_width = WIDTH - 2 * GAP
    window, scale = fit(change, main_width, MAIN_HEIGHT)
    center = boxes[gate].center()
    cluster = [name for name, box in boxes.items() if box.center().distance(center) <= CLUSTER_REACH]
    close = db.DBox()
    for name in cluster:
        close += boxes[name]
    close, close_scale = fit(close.enlarged(CLOSE_MARGIN, CLOSE_MARGIN), main_width, CLOSE_HEIGHT)

    # CELLS IN THE WINDOWS
    # Fill and decap cells are left out of the main view and drawn pale in the close view.
    cells = []
    for name, component in eco_components.items():
        box = component_box(component, sizes)
        if not box.overlaps(window):
            continue
        master = component[0]
        if name in new:
            kind = new[name]
        elif is_fill(name, master) or master.startswith("sg13g2_decap"):
            kind = "fill"
        elif name in connect:
            kind = "connect"
        elif master.startswith("RM_IHPSG13"):
            kind = "macro"
        else:
            kind = "base"
        cells.append((kind, name, box))
    order = {kind: index for index, (kind, _, _) in enumerate(NEW_KINDS)}
    cells.sort(key=lambda cell: order.get(cell[0], -1))

    styles = {"die": (0xF4F4F4, 0x000000), "pads": (0xB0B0B0, 0xB0B0B0), "base": (0xDCDCDC, 0xDCDCDC),
              "connect": (0x909090, 0x909090), "macro": (0xA0A0A0, 0x000000)}
    styles.update({layer: (COLORS[layer], COLORS[layer]) for layer in METALS})
    styles.update({kind: (color, 0x000000) for kind, _, color in NEW_KINDS})
    styles.update({"frame": (0x000000, 0x000000), "backing": (0xFFFFFF, 0xFFFFFF), "text": (0x000000, 0xFFFFFF)})

    # MAIN VIEW
    canvas = Canvas()
    height = GAP + MAIN_HEIGHT + GAP + BOTTOM + GAP
    main_origin = db.DPoint(GAP, height - GAP - MAIN_HEIGHT)
    to_main = db.DCplxTrans(scale, 0, False, main_origin.x - window.left * scale, main_origin.y - window.bottom * scale)
    main_bounds = window.transformed(to_main)
    for kind, name, box in cells:
        if kind == "fill":
            continue
        box = (box & window).transformed(to_main)
        if kind in KIND_COLORS:
            box = box.enlarged(max(0, (MARKER - box.width()) / 2), max(0, (MARKER - box.height()) / 2))
        canvas.shapes(kind).insert(box)
    half = WIRE / 2 / scale
    for layer, box in wires:
        wide = box.enlarged(half, half)
        if wide.overlaps(window):
            canvas.shapes(layer).insert((wide & window).transformed(to_main))
    for layer, box in patches:
        if box.overlaps(window):
            canvas.shapes(layer).insert((box & window).transformed(to_main))
    for kind, name, box in cells:
        if kind == "macro":
            box = (box & window).transformed(to_main)
            string = re.sub(r"^u_core\.|\.u_macro$", "", name)
            x, y = box.left + 6, box.top - 1.6 * TEXT
            if text_extent(string, x, y, TEXT).right < box.right:
                canvas.shapes("backing").insert(text_extent(string, x, y, TEXT))
                canvas.text(string, x, y, TEXT)
    close_frame = close.transformed(to_main)
    canvas.shapes("frame").insert(outline(close_frame, 2))
    string = "close view"
    x, y = close_frame.right + 6, close_frame.top - 1.2 * TEXT
    canvas.shapes("backing").insert(text_extent(string, x, y, TEXT))
    canvas.text(string, x, y, TEXT)
    canvas.shapes("frame").insert(outline(main_bounds, 1.5))

    # DIE VIEW
    die_height = BOTTOM - 2 * TEXT
    die_scale = die_height / die.height()
    to_die = db.DCplxTrans(die_scale, 0, False, GAP - die.left * die_scale, GAP - die.bottom * die_scale)
    canvas.shapes("die").insert(die.transformed(to_die))
    for name, component in eco_components.items():
        master = component[0]
        if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            canvas.shapes("pads").insert(component_box(component, sizes).transformed(to_die))
        elif master.startswith("RM_IHPSG13"):
            canvas.shapes("macro").insert(component_box(component, sizes).transformed(to_die))
    half = DIE_WIRE / 2 / die_scale
    for layer, box in wires:
        canvas.shapes(layer).insert(box.enlarged(half, half).transformed(to_die))
    canvas.shapes("frame").insert(outline(window.transformed(to_die), 2))
    die_box = die.transformed(to_die)
    canvas.text("die", die_box.left, die_box.top + 0.6 * TEXT, TEXT)

    # LEGEND
    # Cells go in the wide left column, wires in the right one.
    left = die_box.right + 3 * GAP
    top = BOTTOM + GAP - 1.2 * TEXT
    canvas.text(f"{len(new)} new cells and {len(rerouted)} rerouted nets. {len(moved)} of "
                f"{len(base_components) - len(removed):,} base cells moved and {len(removed_cells)} removed.",
                left, top, TEXT)
    top -= 1.6 * TEXT
    canvas.text(f"{len(removed)} fill cells gave way and {added_fill} were added. Fill is not drawn.", left, top, TEXT)
    cell_legend = [("base", "base cell"), ("connect", f"base cell with a reconnected pin ({len(connect)})")]
    cell_legend += [(kind, f"{string} ({counts[kind]})") for kind, string, _ in NEW_KINDS if counts[kind]]
    wire_legend = [(layer, f"{layer} of a rerouted net") for layer in used_metals]
    for column, legend in ((left, cell_legend), (left + 0.68 * (WIDTH - GAP - left), wire_legend)):
        for index, (key, string) in enumerate(legend):
            canvas.swatch(key, string, column, top - (index + 1.5) * 1.8 * TEXT)
    y = top - (max(len(cell_legend), len(wire_legend)) + 1.5) * 1.8 * TEXT - 0.4 * TEXT
    bar = 10 ** math.floor(math.log10(window.width() / 4))
    canvas.shapes("frame").insert(db.DBox(left, y, left + bar * scale, y + 0.5 * TEXT))
    canvas.text(f"{bar:g} um, main view at {1 / scale:.3f} um per pixel, drawn as the black box in the die view",
                left + bar * scale + TEXT, y - 0.2 * TEXT, TEXT)
    canvas.save(png, height, styles)

    # CLOSE VIEW
    canvas = Canvas()
    height = GAP + CLOSE_HEIGHT + GAP + CLOSE_LEGEND
    origin = db.DPoint(GAP, height - GAP - CLOSE_HEIGHT)
    to_close = db.DCplxTrans(close_scale, 0, False, origin.x - close.left * close_scale,
                             origin.y - close.bottom * close_scale)
    shown = {}
    for kind, name, box in cells:
        if box.overlaps(close):
            key = kind + " close" if kind in ("base", "connect", "fill") else kind
            canvas.shapes(key).insert((box & close).transformed(to_close))
            shown[kind] = shown.get(kind, 0) + 1

    # A name is written along the cell's longer side. Where it does not fit, it is cut down to its number, which
    # together with the colour still tells the cell.
    for kind, name, box in cells:
        if (kind not in KIND_COLORS and kind != "connect") or not close.contains(box.center()):
            continue
        box = (box & close).transformed(to_close)
        rotated = box.height() > box.width()
        room = max(box.width(), box.height()) - 6
        label = cell_label(name)
        for string in (label, re.sub(r"^eco_", "", label), re.sub(r"^\D+", "", label)):
            size = min(INSET_TEXT, room / 0.92 / max(1, len(string)), (min(box.width(), box.height()) - 4) / 1.35)
            if string and size >= MIN_TEXT:
                break
        if not string or size < MIN_TEXT:
            continue
        length = 0.92 * size * len(string)
        middle = box.center()
        if rotated:
            x, y = middle.x + 0.35 * size, middle.y - length / 2
            back = text_extent(string, 0, 0, size).transformed(db.DCplxTrans(1, 90, False, x, y))
        else:
            x, y = middle.x - length / 2, middle.y - 0.35 * size
            back = text_extent(string, x, y, size)
        canvas.shapes("backing").insert(back)
        canvas.text(string, x, y, size, rotated=rotated)
    canvas.shapes("frame").insert(outline(close.transformed(to_close), 1.5))

    top = CLOSE_LEGEND - 1.2 * TEXT
    near = sum(1 for name in cluster if close.contains(boxes[name].center()))
    canvas.text(f"The {near} new cells within {CLUSTER_REACH} um of the clock gate {cell_label(gate)} and their "
                f"neighbours, at {1 / close_scale:.3f} um per pixel, with the wires left out", GAP, top, TEXT)
    legend = [("base close", f"base cell ({shown.get('base', 0)})"),
              ("connect close", f"base cell with a reconnected pin ({shown.get('connect', 0)})"),
              ("fill close", f"fill or decap cell ({shown.get('fill', 0)})")]
    legend += [(kind, f"{string} ({shown[kind]})") for kind, string, _ in NEW_KINDS if shown.get(kind)]
    rows = (len(legend) + 1) // 2
    for index, (key, string) in enumerate(legend):
        canvas.swatch(key, string, GAP + (index // rows) * main_width / 2, top - (index % rows + 1.5) * 1.8 * TEXT)
    y = top - (rows + 1.5) * 1.8 * TEXT - 0.4 * TEXT
    canvas.shapes("frame").insert(db.DBox(GAP, y, GAP + 10 * close_scale, y + 0.5 * TEXT))
    canvas.text("10 um", GAP + 10 * close_scale + TEXT, y - 0.2 * TEXT, TEXT)
    styles.update({"base close": (0xDCDCDC, 0x7A7A7A), "connect close": (0x909090, 0x303030),
                   "fill close": (0xFFFFFF, 0xC8C8C8)})
    close_styles = {key: styles[key] for key in ("fill close", "base close", "connect close", "macro")}
    close_styles.update({kind: styles[kind] for kind in KIND_COLORS})
    close_styles.update({key: styles[key] for key in ("frame", "backing", "text")})
    canvas.save(cells_png, height, close_styles)

    # REPORT
    read_terms = [name for name, kind in new.items() if kind == "read"]
    driving = sum(1 for name in read_terms if patch_outputs.get(name) in connect_nets)
    print(f"{png}: window ({window.left:.1f}, {window.bottom:.1f}) to ({window.right:.1f}, {window.top:.1f}) um "
          f"at {1 / scale:.3f} um per pixel")
    print(f"{cells_png}: window ({close.left:.1f}, {close.bottom:.1f}) to ({close.right:.1f}, {close.top:.1f}) um "
          f"at {1 / close_scale:.3f} um per pixel round {gate}")
    print("new cells: " + ", ".join(f"{counts[kind]} {kind}" for kind, _, _ in NEW_KINDS if counts[kind]) +
          f", {len(new)} in all")
    print(f"base cells: {len(moved)} moved, {len(removed_cells)} removed, {len(removed)} fill cells gave way, "
          f"{added_fill} fill cells added")
    print(f"read term gates driving a reconnected base pin: {driving} of {len(read_terms)}")
    print(f"nets: {len(rerouted)} rerouted ({len(touched)} listed as touched, {len(touched - rerouted)} of them "
          f"not in the DEF), {len(wires)} segments on {', '.join(used_metals)}")


def main():
    parser = argparse.ArgumentParser(prog="eco_picture.py")
    for name in ("eco_def", "base_def", "mapped_json", "gds_inputs_json", "png"):
        parser.add_argument(name)
    parser.add_argument("--kind", choices=("metal", "all"), default="metal")
    parser.add_argument("--touched", help="nets that the change on all layers rerouted")
    parser.add_argument("--cells", metavar="PNG", help="close view of the new cells round the clock gate")
    arguments = parser.parse_args()
    paths = (arguments.eco_def, arguments.base_def, arguments.mapped_json, arguments.gds_inputs_json, arguments.png)
    if arguments.kind == "metal":
        metal_picture(*paths)
    elif not arguments.touched or not arguments.cells:
        parser.error("--kind all needs --touched and --cells")
    else:
        all_layer_pictures(*paths, arguments.touched, arguments.cells)


if __name__ == "__main__":
    main()
