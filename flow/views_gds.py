"""Reads the handed-off GDS back and holds it to the final DEF's die outline.

Usage: python views_gds.py GDS DEF TOP
"""

import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, def_path, top = sys.argv[1:]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        sys.exit(f"VIEWS FAIL: {gds} has top cells {tops}, not {top}")
    box = layout.top_cell().dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 0.001 for a, b in zip(outline, die)):
        sys.exit(f"VIEWS FAIL: {gds} spans {outline}, the final DEF's die {die}")
    print(f"VIEWS PASS dcu.gds: top cell {top}, {len(list(layout.each_cell()))} cells, "
          f"outline {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um as in the final DEF")


if __name__ == "__main__":
    main()
