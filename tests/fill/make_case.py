"""Writes a small layout on which flow/density_fill.py is tried.

The layout is 850 x 820 um inside a seal ring, with an array of standard-cell
sized cells, a macro-sized block, and wires on Metal1 to Metal5 along their
routing tracks. With --block-metal2 a Metal2:nofill shape covers the chip, so
that no Metal2 fill can go in and the fill must report Metal2 below its rule.

Usage: python make_case.py OUT.gds [--block-metal2]
"""

import argparse

import klayout.db as db

CHIP = (850000, 820000)
SEAL_WIDTH = 20000
ROW_HEIGHT = 3780
CELL_WIDTH = 9600


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--block-metal2", action="store_true")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dcu")
    layer = lambda number, datatype=0: layout.layer(number, datatype)

    # Seal ring: EdgeSeal around the chip and its boundary marker
    seal = layout.create_cell("sealring")
    chip = db.Box(0, 0, *CHIP)
    ring = db.Region(chip) - db.Region(chip.enlarged(-SEAL_WIDTH, -SEAL_WIDTH))
    seal.shapes(layer(39)).insert(ring)
    seal.shapes(layer(39, 4)).insert(chip)
    for number in (8, 10, 30, 50, 67):
        seal.shapes(layer(number)).insert(ring)
    top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))

    # Standard-cell sized cell: Activ, GatPoly, NWell and Metal1 rails
    cell = layout.create_cell("case_cell")
    cell.shapes(layer(1)).insert(db.Box(400, 300, CELL_WIDTH - 400, 1600))
    cell.shapes(layer(1)).insert(db.Box(400, 2200, CELL_WIDTH - 400, 3480))
    cell.shapes(layer(5)).insert(db.Box(2000, 100, 2300, 3680))
    cell.shapes(layer(31)).insert(db.Box(-100, 1900, CELL_WIDTH + 100, 3900))
    cell.shapes(layer(8)).insert(db.Box(0, -150, CELL_WIDTH, 150))
    cell.shapes(layer(8)).insert(db.Box(0, ROW_HEIGHT - 150, CELL_WIDTH, ROW_HEIGHT + 150))
    rows, columns = 80, 40
    core = db.Point(120000, 120000)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(core), db.Vector(CELL_WIDTH, 0),
                                db.Vector(0, ROW_HEIGHT), columns, rows))

    # Macro-sized block with its own Activ and Metal1 to Metal4
    block = layout.create_cell("case_block")
    outline = db.Box(0, 0, 200000, 150000)
    for number in (1, 8, 10, 30, 50):
        block.shapes(layer(number)).insert(outline.enlarged(-2000, -2000))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Point(520000, 500000))))

    # Wires on the routing tracks over the cell array: Metal2 and Metal4 run in
    # y on a 0.48 um pitch, Metal3 and Metal5 in x on a 0.42 um pitch; every
    # third track is used, which leaves gaps of several widths.
    span = db.Box(core.x, core.y, core.x + columns * CELL_WIDTH, core.y + rows * ROW_HEIGHT)
    for number, vertical, pitch in ((10, True, 480), (30, False, 420), (50, True, 480), (67, False, 420)):
        low, high = (span.left, span.right) if vertical else (span.bottom, span.top)
        first = -(-low // pitch) * pitch
        for index, track in enumerate(range(first, high, pitch)):
            if index % 3:
                continue
            if vertical:
                top.shapes(layer(number)).insert(db.Box(track - 100, span.bottom, track + 100, span.top))
            else:
                top.shapes(layer(number)).insert(db.Box(span.left, track - 100, span.right, track + 100))

    if args.block_metal2:
        top.shapes(layer(10, 23)).insert(chip.enlarged(-SEAL_WIDTH, -SEAL_WIDTH))

    layout.write(args.output)


if __name__ == "__main__":
    main()
