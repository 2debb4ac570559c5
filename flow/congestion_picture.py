#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

# Usage in percent of the summed capacity, in steps: blue under 50, then green,
# yellow, orange and red at 100. Gcells with overflow are drawn magenta.
SCALE = [(50, (40, 60, 140)), (70, (40, 150, 80)), (85, (220, 200, 40)), (100, (240, 130, 30))]
FULL = (210, 40, 40)
OVERFLOW = (230, 0, 230)
EMPTY = (20, 20, 20)
MACRO = (255, 255, 255)
BLOCKED = (90, 90, 90)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def colour(usage, capacity, overflow):
    if overflow > 0:
        return OVERFLOW
    if capacity == 0:
        return EMPTY
    percent = 100.0 * usage / capacity
    for limit, rgb in SCALE:
        if percent < limit:
            return rgb
    return FULL


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("macros", help="x0,y0,x1,y1,name of each macro")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    options = parser.parse_args()

    try:
        with open(options.csv) as stream:
            cells = []
            for number, row in enumerate(csv.DictReader(stream), 2):
                try:
                    cells.append(tuple(float(row[key]) for key in ("x0", "y0", "usage", "capacity", "overflow")))
                except (KeyError, TypeError, ValueError):
                    fail(f"{options.csv}:{number}: unreadable line")
    except OSError as error:
        fail(f"cannot read {options.csv}: {error.strerror}")
    if not cells:
        fail(f"{options.csv}: no gcells")

    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    if len(xs) < 2 or len(ys) < 2:
        fail(f"{options.csv}: fewer than two gcells a side")
    column = {x: index for index, x in enumerate(xs)}
    line = {y: index for index, y in enumerate(ys)}
    scale = options.scale
    width, height = len(xs) * scale, len(ys) * scale
    pixels = [[EMPTY] * len(xs) for _ in ys]
    for x0, y0, usage, capacity, overflow in cells:
        pixels[len(ys) - 1 - line[y0]][column[x0]] = colour(usage, capacity, overflow)

    # macros, grey inside a white outline
    pitch_x, pitch_y = xs[1] - xs[0], ys[1] - ys[0]
    try:
        with open(options.macros) as stream:
            macros = [tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")) for row in csv.DictReader(stream)]
    except (OSError, KeyError, TypeError, ValueError):
        fail(f"cannot read the macro boxes in {options.macros}")
    if not macros:
        fail(f"{options.macros}: no macros")
    for x0, y0, x1, y1 in macros:
        left = max(0, int((x0 - xs[0]) // pitch_x))
        right = min(int((x1 - xs[0]) // pitch_x), len(xs) - 1)
        bottom = max(0, int((y0 - ys[0]) // pitch_y))
        top = min(int((y1 - ys[0]) // pitch_y), len(ys) - 1)
        for i in range(left, right + 1):
            for j in range(bottom, top + 1):
                pixels[len(ys) - 1 - j][i] = BLOCKED
        for i in range(left, right + 1):
            for j in (bottom, top):
                pixels[len(ys) - 1 - j][i] = MACRO
        for j in range(bottom, top + 1):
            for i in (left, right):
                pixels[len(ys) - 1 - j][i] = MACRO

    rows = []
    for row in pixels:
        flat = [value for rgb in row for value in rgb * scale]
        rows.extend([flat] * scale)
    write_png(options.png, width, height, rows)
    overflowing = sum(1 for cell in cells if cell[4] > 0)
    print(f"{options.png}: {len(xs)} x {len(ys)} gcells, {overflowing} with overflow")


if __name__ == "__main__":
    main()
