"""Density fill for the dcu chip: Activ and GatPoly fill, and extra metal fill.

Runs on the GDS after the seal ring and the kit's TopMetal fill. It adds
  - Activ:filler squares crossed by GatPoly:filler bars wherever no cell,
    macro or I/O cell lies (the kit's Activ and GatPoly step does not finish
    on a die of this size), and
  - Metal1 to Metal5 filler boxes wherever there is room, for a layer whose
    global density or any 800 um window is below the target; the boxes are
    fitted into the gaps of the routing, which a fixed fill pattern misses.
Targets lie above the kit's density rules (SG13G2 layout rules, sections 5.6,
5.9, 5.17 and 5.18) by a margin; the spacings are those rules' values.

Usage: python density_fill.py --input IN.gds --output OUT.gds --top dcu
       [--threads N] [--report FILE]
Exits 1 if a layer stays below its target after the fill.
"""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# GDS LAYERS
ACTIV = (1, 0)
ACTIV_MASK = (1, 20)
ACTIV_FILLER = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY = (5, 0)
GATPOLY_FILLER = (5, 22)
GATPOLY_NOFILL = (5, 23)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
PWELL_BLOCK = (46, 21)
NO_METAL_FILLER = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24

# CELL CLASSES
# Instances under 10 um tall are standard cells (one or two rows), over which
# metal fill may go. Every larger instance (SRAMs, I/O cells and fillers, bond
# pads, corners) is kept out of every fill. Via cells (small, without
# front-end shapes) and the kit's metal fill cells (named *_FILL_CELL) are
# not outlines.
SMALL_CELL = 10000

# FEOL FILL PATTERN
# Two GatPoly bars cross each Activ square. The bars overhang the square by
# 0.8 um at the ends (GFil.j asks 0.18) and are 1.0 um apart (GFil.c asks 0.8).
# Squares are 2.6 and 1.6 um apart (AFil.b asks 0.42); bars 1.0 and 1.2 um.
ACTIV_BOX = db.Box(800, 0, 4200, 3400)
GATPOLY_BOXES = [db.Box(0, -200, 5000, 1200), db.Box(0, 2200, 5000, 3600)]
FEOL_STEP = (6000, 5000)
FEOL_CELL_BOX = db.Box(0, -200, 5000, 3600)

# Distances from cell outlines and drawn shapes, in nm. The largest FEOL rule
# (AFil.i, Activ:filler to PWell:block edges, 1.5 um) is applied to every cell
# outline because the drawn layers inside cells are not read.
OUTLINE_SPACE = 1500
ACTIV_SPACE = {CONT: 1100, GATPOLY: 1100, ACTIV: 420, ACTIV_MASK: 420, NWELL: 1000, NBULAY: 1000,
               TRANS: 1000, PWELL_BLOCK: 1500, ACTIV_FILLER: 1600, ACTIV_NOFILL: 0}
GATPOLY_SPACE = {ACTIV: 1100, ACTIV_MASK: 1100, GATPOLY: 1100, CONT: 1100, PSD: 1100, NSD_BLOCK: 1100,
                 SALBLOCK: 1100, NWELL: 1100, NBULAY: 1100, TRANS: 1100, GATPOLY_FILLER: 3600,
                 GATPOLY_NOFILL: 0}

# METAL FILL
# MFil.c asks 0.42 um from Metal(n) and MFil.b 0.42 um between fillers (0.6 um
# in the kit's rule values); 0.5 and 0.6 um are kept. Boxes are 1 to 5 um long
# and at least 1 um wide (MFil.a1, MFil.a2). Open ground gets 3 um squares
# 1.2 um apart, about half covered. A layer that stays below its global target
# with these (Metal2, which the routing uses least) is filled again with 3.6 um
# squares 0.6 um apart, three quarters covered. The gaps between wires then get strips that
# follow the routing tracks: a strip's edge lies 0.6 um from a track (half a
# wire and the space), so a strip of 1 um fits between two wires five tracks
# apart. Strips run first along the layer's routing direction, widest first,
# and then across it. Each pass keeps the filler space from the boxes before.
METAL_SPACE = 500
FILLER_SPACE = 600
TRANS_SPACE = 1000
MACRO_SPACE = 1000
SQUARES = [(3000, 4200), (3600, 4200)]
STRIP_EDGE = 600
STRIP_LENGTH = (1000, 5000)
# layer: (direction of its routing, track pitch in that direction's cross axis)
ROUTING = {"Metal1": ("x", 420), "Metal2": ("y", 480), "Metal3": ("x", 420),
           "Metal4": ("y", 480), "Metal5": ("x", 420)}
STRIP_TRACKS = [2, 1, 0]
METAL_TILE = 100000

# DENSITY WINDOWS
# The deck's windows: 800 um squares stepped by 400 um from the chip's lower
# left corner, with one more column and row ending on the chip's right and top
# edges. Window sums are taken over tiles of 50 x 20 um, whose edges fall on
# every window edge of this die (2250 x 2860 um).
WINDOW = 800000
WINDOW_STEP = 400000
AREA_TILE = (50000, 20000)

TARGET = {
    # layer: (global minimum, window minimum), each above the rule
    "Activ": (0.37, 0.27),
    "GatPoly": (0.165, None),
    "Metal": (0.37, 0.28),
}
RULE = {"Activ": (0.35, 0.25), "GatPoly": (0.15, None), "Metal": (0.35, 0.25)}
# Upper limits: global and 800 um window
RULE_MAX = {"Activ": (0.55, 0.65), "GatPoly": (None, None), "Metal": (0.60, 0.75)}


def layer_region(layout, cell, layer, recursive=True):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def window_origins(extent):
    origins = list(range(0, extent - WINDOW + 1, WINDOW_STEP))
    if origins[-1] + WINDOW < extent:
        origins.append(extent - WINDOW)
    return origins


class AreaReceiver(db.TileOutputReceiver):
    def __init__(self, areas):
        self.areas = areas

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[iy][ix] = obj


def tile_areas(layout, top, chip, layers, threads):
    """Area of the union of the given layers in each 50 x 20 um tile."""
    for extent, step in ((chip.width(), AREA_TILE[0]), (chip.height(), AREA_TILE[1])):
        if extent % step or (extent - WINDOW) % step:
            sys.exit(f"density_fill: chip extent {extent} does not fit the {step} nm area tiles")
    columns = chip.width() // AREA_TILE[0]
    rows = chip.height() // AREA_TILE[1]
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(AREA_TILE[0] * layout.dbu, AREA_TILE[1] * layout.dbu)
    processor.tile_origin(chip.left * layout.dbu, chip.bottom * layout.dbu)
    processor.tiles(columns, rows)
    terms = []
    for number, layer in enumerate(layers):
        index = layout.find_layer(*layer)
        if index is not None:
            processor.input(f"l{number}", top.begin_shapes_rec(index))
            terms.append(f"l{number}")
    areas = [[0] * columns for _ in range(rows)]
    if terms:
        processor.output("area", AreaReceiver(areas))
        processor.queue(f"_output(area, (({' + '.join(terms)}) & _tile).area)")
        processor.execute("density")
    return areas


def windows(areas, chip):
    """(window box, density) for each of the deck's 800 um windows."""
    result = []
    for x in window_origins(chip.width()):
        for y in window_origins(chip.height()):
            column, row = x // AREA_TILE[0], y // AREA_TILE[1]
            lines = areas[row:row + WINDOW // AREA_TILE[1]]
            total = sum(sum(line[column:column + WINDOW // AREA_TILE[0]]) for line in lines)
            box = db.Box(chip.left + x, chip.bottom + y, chip.left + x + WINDOW, chip.bottom + y + WINDOW)
            result.append((box, total / box.area()))
    return result


def global_density(areas, chip):
    return sum(sum(line) for line in areas) / chip.area()


def fill_cell(layout, name, shapes):
    if layout.cell(name) is not None:
        sys.exit(f"density_fill: cell {name} already in the layout")
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(*layer)).insert(box)
    return cell


# Set in the parent before the workers fork, read by them.
_SHARED = {}


def metal_tile_boxes(task):
    """Fill boxes for one tile of one metal layer, as (left, bottom, right, top)."""
    name, number, dense, tile = task
    layout, top, target, keepout_boxes = (_SHARED[key] for key in ("layout", "top", "target", "keepout"))
    tile_box = db.Box(*tile)
    # Boxes stay half a filler space inside the tile, so boxes of two tiles
    # keep the filler space between them.
    area = target & db.Region(tile_box.enlarged(-FILLER_SPACE // 2, -FILLER_SPACE // 2))
    if area.is_empty():
        return []
    near = tile_box.enlarged(2 * FILLER_SPACE, 2 * FILLER_SPACE)
    blocked = db.Region()
    for datatype, space in ((DRAWN, METAL_SPACE), (PIN, METAL_SPACE), (FILLER, FILLER_SPACE),
                            (NOFILL, 0), (SLIT, 0)):
        index = layout.find_layer(number, datatype)
        if index is not None:
            blocked += db.Region(top.begin_shapes_rec_touching(index, near)).sized(space)
    for layer, space in ((TRANS, TRANS_SPACE), (NO_METAL_FILLER, 0)):
        index = layout.find_layer(*layer)
        if index is not None:
            blocked += db.Region(top.begin_shapes_rec_touching(index, near)).sized(space)
    blocked += keepout_boxes & db.Region(near)
    free = area - blocked
    placed = []

    def take(fitted):
        nonlocal free
        for polygon in fitted.each():
            box = polygon.bbox()
            placed.append((box.left, box.bottom, box.right, box.top))
        free -= fitted.sized(FILLER_SPACE)

    # Squares on open ground
    size, pitch = SQUARES[dense]
    bounds = free.bbox()
    if not bounds.empty():
        candidates = db.Region()
        for x in range(bounds.left // pitch * pitch, bounds.right - size + 1, pitch):
            for y in range(bounds.bottom // pitch * pitch, bounds.top - size + 1, pitch):
                candidates.insert(db.Box(x, y, x + size, y + size))
        take(candidates.inside(free))

    # Strips between wires
    direction, track = ROUTING[name]
    across = "y" if direction == "x" else "x"
    other_track = 480 if track == 420 else 420
    passes = [(direction, track, extra) for extra in STRIP_TRACKS] + [(across, other_track, 0)]
    for run, cross_pitch, extra in passes:
        width = STRIP_LENGTH[0] + extra * cross_pitch
        pitch = -(-(width + FILLER_SPACE) // cross_pitch) * cross_pitch
        for phase in range(pitch // cross_pitch):
            if free.is_empty():
                return placed
            take(strips(free, tile_box, run, cross_pitch, width, pitch, phase))
    return placed


def strips(free, tile_box, run, cross_pitch, width, pitch, phase):
    """Strips of the given width running along x or y, in lanes whose edges lie
    STRIP_EDGE from a track, cut into pieces of 1 to 5 um, 0.6 um apart."""
    low, high = (tile_box.bottom, tile_box.top) if run == "x" else (tile_box.left, tile_box.right)
    first = (low - STRIP_EDGE - phase * cross_pitch) // pitch * pitch + phase * cross_pitch + STRIP_EDGE
    lanes = db.Region()
    for edge in range(first, high, pitch):
        if run == "x":
            lanes.insert(db.Box(tile_box.left, edge, tile_box.right, edge + width))
        else:
            lanes.insert(db.Box(edge, tile_box.bottom, edge + width, tile_box.top))
    inner = width // 2 - 1
    if run == "x":
        fit = (free & lanes).sized(0, -inner, 2).sized(0, inner, 2)
    else:
        fit = (free & lanes).sized(-inner, 0, 2).sized(inner, 0, 2)
    result = db.Region()
    shortest, longest = STRIP_LENGTH
    for polygon in fit.each():
        if not polygon.is_box():
            continue
        box = polygon.bbox()
        if (box.height() if run == "x" else box.width()) != width:
            continue
        start, stop = (box.left, box.right) if run == "x" else (box.bottom, box.top)
        length = stop - start
        if length < shortest:
            continue
        count = -(-(length + FILLER_SPACE) // (longest + FILLER_SPACE))
        piece = (length - FILLER_SPACE * (count - 1)) // count // 10 * 10
        for index in range(count):
            begin = start + index * (piece + FILLER_SPACE)
            if run == "x":
                result.insert(db.Box(begin, box.bottom, begin + piece, box.top))
            else:
                result.insert(db.Box(box.left, begin, box.right, begin + piece))
    return result


def metal_fill(layout, top, name, number, target, keepout, threads, dense):
    _SHARED.update(layout=layout, top=top, target=target, keepout=keepout)
    bounds = target.bbox()
    tasks = []
    for x in range(bounds.left, bounds.right, METAL_TILE):
        for y in range(bounds.bottom, bounds.top, METAL_TILE):
            tile = db.Box(x, y, min(x + METAL_TILE, bounds.right), min(y + METAL_TILE, bounds.top))
            if target.interacting(db.Region(tile)).is_empty():
                continue
            tasks.append((name, number, dense, (tile.left, tile.bottom, tile.right, tile.top)))
    context = multiprocessing.get_context("fork")
    with context.Pool(threads) as pool:
        results = pool.map(metal_tile_boxes, tasks, chunksize=1)
    return [box for boxes in results for box in boxes]


def feol_fill(layout, top, args, outlines, seal_rings, inside_seal):
    """Drawn front-end shapes are read from the top cell and the seal ring only:
    everything else lies inside a cell outline, which is kept out as a whole."""
    feol_keepout = outlines.sized(OUTLINE_SPACE)
    for spaces in (ACTIV_SPACE, GATPOLY_SPACE):
        for layer, space in spaces.items():
            shapes = layer_region(layout, top, layer, recursive=False)
            for inst in seal_rings:
                shapes += layer_region(layout, inst.cell, layer).transformed(inst.cplx_trans)
            feol_keepout += shapes.sized(space)
    feol_keepout.merge()
    feol_region = inside_seal - feol_keepout
    feol_cell = fill_cell(layout, f"{args.top}_ActGatP_density_fill",
                          [(ACTIV_FILLER, ACTIV_BOX)] + [(GATPOLY_FILLER, box) for box in GATPOLY_BOXES])
    top.fill_region(feol_region, feol_cell.cell_index(), FEOL_CELL_BOX, db.Vector(FEOL_STEP[0], 0),
                    db.Vector(0, FEOL_STEP[1]), db.Point(0, 0), None, db.Vector(), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--keep-fill", help="filled GDS of the base, whose fill stays on the kept layers")
    parser.add_argument("--keep-layers", help="file with the comma-separated layers whose base fill stays")
    args = parser.parse_args()
    if bool(args.keep_fill) != bool(args.keep_layers):
        sys.exit("density_fill: --keep-fill and --keep-layers go together")
    start = time.time()
    lines = []

    def say(text):
        print(f"density_fill: {text} ({time.time() - start:.0f} s)", flush=True)

    def record(text):
        lines.append(text)
        print(text, flush=True)

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"density_fill: no cell {args.top} in {args.input}")
    boundary = layer_region(layout, top, EDGESEAL_BOUNDARY)
    chip = boundary.bbox() if not boundary.is_empty() else top.bbox()
    seal = layer_region(layout, top, EDGESEAL)
    if seal.is_empty():
        sys.exit("density_fill: no seal ring (EdgeSeal) in the layout")
    inside_seal = seal.merged().holes()
    if inside_seal.is_empty():
        sys.exit("density_fill: the seal ring encloses nothing")
    say(f"read {args.input}")

    # CELL OUTLINES
    # Via cells and fill cells have no front-end shapes and are left out.
    feol_layers = [layout.find_layer(*layer) for layer in set(ACTIV_SPACE) | set(GATPOLY_SPACE)]
    feol_layers = [index for index in feol_layers if index is not None]
    has_feol = {}
    seal_rings = []
    outlines = db.Region()
    hard_blocks = db.Region()
    for inst in top.each_inst():
        box = inst.bbox()
        if inst.cell_index not in has_feol:
            has_feol[inst.cell_index] = any(not inst.cell.bbox(index).empty() for index in feol_layers)
        small = box.width() < SMALL_CELL and box.height() < SMALL_CELL
        if inst.cell.name.endswith("_FILL_CELL") or (small and not has_feol[inst.cell_index]):
            continue

        if box.width() >= chip.width() and box.height() >= chip.height():
            seal_rings.append(inst)
            continue
        outlines.insert(box)
        if box.height() >= SMALL_CELL:
            hard_blocks.insert(box)
    if not seal_rings:
        sys.exit("density_fill: no seal ring cell spans the chip")
    outlines.merge()
    hard_blocks.merge()
    say(f"cell outlines cover {outlines.area() / 1e6:.0f} um2, macro and I/O outlines {hard_blocks.area() / 1e6:.0f} um2")

    # DENSITY BEFORE
    layer_sets = {"Activ": [ACTIV, ACTIV_FILLER], "GatPoly": [GATPOLY, GATPOLY_FILLER]}
    for name, number in METALS.items():
        layer_sets[name] = [(number, DRAWN), (number, FILLER)]
    before = {name: tile_areas(layout, top, chip, layers, args.threads) for name, layers in layer_sets.items()}
    say("density before fill")

    # FILL KEPT FROM THE BASE
    # After a metal-only change the base's fill stays on each layer that the
    # change left as it was, and only the changed layers are filled anew.
    kept = set()
    if args.keep_fill:
        kept = {name for name in open(args.keep_layers).read().strip().split(",") if name}
        if not kept <= set(layer_sets):
            sys.exit(f"density_fill: unknown layers in {args.keep_layers}: {sorted(kept - set(layer_sets))}")
        filled = db.Layout()
        filled.read(args.keep_fill)
        filled_top = filled.cell(args.top)
        if filled_top is None:
            sys.exit(f"density_fill: no cell {args.top} in {args.keep_fill}")
        for name in layer_sets:
            record(f"{name}: {'unchanged, base fill kept' if name in kept else 'changed, filled anew'}")

        def keep_cell(cell_name):
            source = filled.cell(cell_name)
            if source is None:
                return None
            copy = layout.create_cell(cell_name)
            copy.copy_tree(source)
            for inst in filled_top.each_inst():
                if inst.cell.name == cell_name:
                    array = inst.cell_inst.dup()
                    array.cell_index = copy.cell_index()
                    top.insert(array)
            return copy

    # ACTIV AND GATPOLY FILL
    if {"Activ", "GatPoly"} <= kept:
        if keep_cell(f"{args.top}_ActGatP_density_fill") is None:
            sys.exit("density_fill: the base's GDS has no Activ and GatPoly fill")
        say("Activ and GatPoly fill kept")
    else:
        feol_fill(layout, top, args, outlines, seal_rings, inside_seal)
        say("Activ and GatPoly fill")

    # METAL FILL
    metal_keepout = hard_blocks.sized(MACRO_SPACE)
    for name, number in METALS.items():
        if name in kept:
            if keep_cell(f"{args.top}_{name}_density_fill") is None:
                say(f"{name}: the base had no fill")
            else:
                say(f"{name}: base fill kept")
            continue
        global_target, window_target = TARGET["Metal"]
        short = [box for box, density in windows(before[name], chip) if density < window_target]
        if global_density(before[name], chip) >= global_target and not short:
            say(f"{name}: no fill needed")
            continue
        target = inside_seal - metal_keepout
        for dense in (0, 1):
            boxes = metal_fill(layout, top, name, number, target, metal_keepout, args.threads, dense)
            added = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
            if global_density(before[name], chip) + added / chip.area() >= global_target:
                break
            say(f"{name}: {len(boxes)} filler boxes leave it below {100 * global_target:.0f}%, filled again densely")
        cell = layout.create_cell(f"{args.top}_{name}_density_fill")
        shapes = cell.shapes(layout.layer(number, FILLER))
        for box in boxes:
            shapes.insert(db.Box(*box))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        say(f"{name}: {len(boxes)} filler boxes ({len(short)} windows below the target before)")

    # DENSITY AFTER
    after = {name: tile_areas(layout, top, chip, layers, args.threads) for name, layers in layer_sets.items()}
    record(f"Density of {args.top} ({chip.width() / 1000:.0f} x {chip.height() / 1000:.0f} um), "
           f"drawn and filler shapes, before and after this fill")
    record(f"{'layer':<8} {'global before':>14} {'after':>7} {'rule':>11}   "
           f"{'800 um windows: lowest before':>29} {'lowest after':>12} {'highest after':>13} {'rule':>11}")
    failed = []

    def limits(low, high):
        text = f"{100 * low:.0f}%" if low is not None else "-"
        return text + (f" to {100 * high:.0f}%" if high is not None else "")

    for name in layer_sets:
        kind = "Metal" if name in METALS else name
        global_rule, window_rule = RULE[kind]
        global_max, window_max = RULE_MAX[kind]
        low_before = min(density for _, density in windows(before[name], chip))
        densities = [density for _, density in windows(after[name], chip)]
        low_after, high_after = min(densities), max(densities)
        global_after = global_density(after[name], chip)
        record(f"{name:<8} {100 * global_density(before[name], chip):13.2f}% {100 * global_after:6.2f}% "
               f"{limits(global_rule, global_max):>11}   {100 * low_before:28.2f}% {100 * low_after:11.2f}% "
               f"{100 * high_after:12.2f}% {limits(window_rule, window_max):>11}")
        if global_after < global_rule or (global_max is not None and global_after > global_max):
            failed.append(f"{name} global")
        if window_rule is not None and low_after < window_rule:
            failed.append(f"{name} lowest window")
        if window_max is not None and high_after > window_max:
            failed.append(f"{name} highest window")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)
    say(f"wrote {args.output}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if failed:
        print(f"density_fill: outside the rule after the fill: {', '.join(failed)}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
