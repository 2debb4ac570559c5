import argparse
import json
import re
import sys

import klayout.db as db

# SRAM sub-cells that are drawn empty in the kit's own GDS
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def read_def(def_file, inputs):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.dbu = 0.001
    lefdef.map_file = inputs["map"]
    lefdef.lef_files = inputs["lef"]
    lefdef.read_lef_with_def = False
    lefdef.produce_net_names = True
    lefdef.produce_inst_names = True
    lefdef.produce_pin_names = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_via_geometry = True
    lefdef.produce_pins = True
    lefdef.produce_lef_pins = True
    lefdef.produce_labels = True
    lefdef.produce_lef_labels = True
    lefdef.produce_routing = True
    lefdef.produce_special_routing = True
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_fills = True
    lefdef.via_cellname_prefix = "VIA_"
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--inputs", required=True, help="JSON with the LEF, GDS and layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.inputs) as handle:
        inputs = json.load(handle)

    layout = read_def(args.def_file, inputs)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL VIEWS
    # The DEF reader gives each master its LEF abstract. These are emptied and
    # filled again from the kit's GDS, which merges cells by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in inputs["gds"]:
        layout.read(gds)

    # MISSING CELLS
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not ALLOWED_EMPTY.fullmatch(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.select_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"gds: wrote {args.out}, {len(list(top.each_child_cell()))} masters under {args.top}")


if __name__ == "__main__":
    main()
