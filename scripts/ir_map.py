#!/usr/bin/env python3
"""Static IR drop map of one sign-off run, VDD beside VSS, written as a PNG from its voltage files."""

import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

from ir_budget import RAILS, InputError, number, read_report, read_run

TILE_INSTANCE = re.compile(r"u_tile\d+$")
VIRIDIS = ((68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
           (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37))
EMPTY = (255, 255, 255)
OUTLINE = (128, 128, 128)
MARK = (228, 26, 28)
GAP = 12
BAR = 10


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(VIRIDIS) - 1)
    low = min(int(position), len(VIRIDIS) - 2)
    share = position - low
    return tuple(round(a + (b - a) * share) for a, b in zip(VIRIDIS[low], VIRIDIS[low + 1]))


def write_png(path, width, height, pixels, notes):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    text = b"".join(chunk(b"tEXt", key.encode() + b"\x00" + value.encode()) for key, value in notes.items())
    header = chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + header + text + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run, for example build/signoff/bira_tile-workload")
    parser.add_argument("png", type=Path)
    parser.add_argument("--size", type=int, default=240, help="pixels along the die's longer side")
    args = parser.parse_args()

    try:
        run = read_run(args.run)
        figures = read_report(args.run)["figures"]
        die = [number(figures.get(name), f"{args.run}/report.json: {name}")
               for name in ("die_width_um", "die_height_um")]
    except InputError as error:
        print(f"ERROR {error}")
        return 1
    print(f"{run['name']}: {run['power_mw']:.3f} mW, supply {run['supply']:g} V")

    # One colour scale for both rails, from no drop to the worse rail's worst
    scale = max(run["rails"][rail]["mv"] for rail in RAILS) / 1e3
    step = max(die) / args.size
    columns, rows = math.ceil(die[0] / step), math.ceil(die[1] / step)
    width = len(RAILS) * columns + (len(RAILS) - 1) * GAP + GAP + BAR + 2 * len(RAILS)
    height = rows + 2
    pixels = bytearray(EMPTY * width * height)

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)

    for index, rail in enumerate(RAILS):
        found = run["rails"][rail]
        left = index * (columns + 2 + GAP)
        worst = {}
        tiles = []
        for (name, x, y, _), drop in zip(found["pins"], found["drops"]):
            column = min(int(x / step), columns - 1)
            row = min(int((die[1] - y) / step), rows - 1)
            worst[column, row] = max(drop, worst.get((column, row), drop))
            if TILE_INSTANCE.match(name):
                tiles.append((column, row, drop))

        # Pins sit on the rails, so a bin between two rows of them can be empty. Such a bin takes the
        # worse of the neighbours on both of its sides, which leaves the edges of empty areas alone.
        binned = dict(worst)
        for column in range(columns):
            for row in range(rows):
                if (column, row) not in binned:
                    pairs = [(binned.get((column + dx, row + dy)), binned.get((column - dx, row - dy)))
                             for dx, dy in ((0, 1), (1, 0), (1, 1), (1, -1))]
                    filled = [max(pair) for pair in pairs if None not in pair]
                    if filled:
                        worst[column, row] = max(filled)

        # Outline, then each bin at its worst pin
        for column in range(-1, columns + 1):
            paint(left + 1 + column, 0, OUTLINE)
            paint(left + 1 + column, rows + 1, OUTLINE)
        for row in range(-1, rows + 1):
            paint(left, row + 1, OUTLINE)
            paint(left + columns + 1, row + 1, OUTLINE)
        for (column, row), drop in worst.items():
            paint(left + 1 + column, row + 1, colour(drop / scale))

        # A tile of the top is a single pin in the voltage file, so it is drawn as a 7 by 7 block
        # to be seen.
        for column, row, drop in tiles:
            for dx in range(-3, 4):
                for dy in range(-3, 4):
                    edge = 3 in (abs(dx), abs(dy))
                    paint(left + 1 + column + dx, row + 1 + dy, OUTLINE if edge else colour(drop / scale))

        # Cross on the worst pin
        column = min(int(found["x"] / step), columns - 1)
        row = min(int((die[1] - found["y"]) / step), rows - 1)
        for offset in range(-5, 6):
            paint(left + 1 + column + offset, row + 1, MARK)
            paint(left + 1 + column, row + 1 + offset, MARK)
        print(f"{rail}: {found['mv']:.3f} mV, {found['pct']:.5f} % (at most {found['limit_pct']:g} %) at "
              f"{found['instance']} ({found['x']:.3f}, {found['y']:.3f}); mean "
              f"{1e3 * sum(found['drops']) / len(found['drops']):.3f} mV over {len(found['drops'])} pins")

    # Colour bar, no drop at the bottom
    bar_left = width - BAR
    for row in range(rows):
        for x in range(bar_left, width):
            paint(x, row + 1, colour(1 - row / max(rows - 1, 1)))

    notes = {"Software": "scripts/ir_map.py",
             "Source": f"{run['name']}, ir/{{{','.join(RAILS)}}}.voltage.csv",
             "Description": f"static IR drop, VDD left and VSS right, colour 0 to {1e3 * scale:.3f} mV"}
    write_png(args.png, width, height, pixels, notes)
    print(f"wrote {args.png}: {width} by {height} pixels, {step:.3f} um a pixel, "
          f"colour 0 to {1e3 * scale:.3f} mV, {args.png.stat().st_size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
