#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py : global route overflow drawn over the floorplan
# ----------------------------------------------------------------------------
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

ENTRY = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)

BACKGROUND = (20, 20, 28)
CORE = (44, 44, 56)
MACRO = (150, 200, 120)
PIN = (255, 110, 160)
GRID = (70, 70, 90)


# ============================================================================
# Inputs
# ============================================================================

def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_floorplan(def_path, sizes):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))
    pins = [(float(x) / units, float(y) / units) for x, y in re.findall(
        r"^\s*- \S+ \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M | re.S)]
    return die, macros, pins


def read_overflow(report):
    entries = []
    for kind, _, _, overflow, x0, y0, x1, y1 in ENTRY.findall(Path(report).read_text()):
        entries.append((kind[0], int(overflow), float(x0), float(y0), float(x1), float(y1)))
    return entries


# ============================================================================
# Drawing
# ============================================================================

def heat(value):
    """Dark red to yellow to white as the value goes from 0 to 1."""
    value = min(max(value, 0.0), 1.0)
    red = min(255, int(120 + 400 * value))
    green = int(255 * max(0.0, min(1.0, 2 * value - 0.3)))
    blue = int(255 * max(0.0, 2 * value - 1.0))
    return red, green, blue


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw(die, macros, pins, entries, scale, tile, kinds):
    x0, y0, x1, y1 = die
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = np.zeros((height, width, 3), dtype=np.int32)
    image[:, :] = CORE

    def box(left, bottom, right, top, colour):
        columns = slice(max(0, int((left - x0) * scale)), min(width, int((right - x0) * scale) + 1))
        rows = slice(max(0, height - 1 - int((top - y0) * scale)),
                     min(height, height - int((bottom - y0) * scale)))
        image[rows, columns] = colour

    # Tiles summed over the overflow of their gcells
    columns, rows = int((x1 - x0) / tile) + 1, int((y1 - y0) / tile) + 1
    tiles = np.zeros((rows, columns))
    for kind, overflow, left, bottom, right, top in entries:
        if kind not in kinds:
            continue
        column = int(((left + right) / 2 - x0) / tile)
        row = int(((bottom + top) / 2 - y0) / tile)
        tiles[row, column] += overflow
    peak = tiles.max() if tiles.max() > 0 else 1.0
    for row in range(rows):
        for column in range(columns):
            if tiles[row, column] > 0:
                box(x0 + column * tile, y0 + row * tile, x0 + (column + 1) * tile,
                    y0 + (row + 1) * tile, heat(0.25 + 0.75 * tiles[row, column] / peak))

    for left, bottom, macro_w, macro_h in macros:
        box(left, bottom, left + macro_w, bottom + macro_h, MACRO)
        box(left, bottom, left + macro_w, bottom + 0.4, GRID)
        box(left, bottom + macro_h - 0.4, left + macro_w, bottom + macro_h, GRID)

    # Single overflowing gcells on top, so that none hides under a tile
    for kind, overflow, left, bottom, right, top in entries:
        if kind in kinds:
            box(left, bottom, right, top, heat(1.0))

    for x, y in pins:
        box(x - 0.3, y - 1.0, x + 0.3, y + 1.0, PIN)

    frame = np.full((height + 8, width + 8, 3), BACKGROUND, dtype=np.int32)
    frame[4:-4, 4:-4] = image
    return frame, peak


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draws global route overflow over the floorplan.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with die, macros and pins")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=float, default=2.5, help="pixels per um")
    parser.add_argument("--tile", type=float, default=5.7, help="tile edge in um")
    parser.add_argument("--kinds", default="HV", help="H, V or HV")
    args = parser.parse_args()

    die, macros, pins = read_floorplan(args.def_path, macro_sizes(args.lef))
    entries = read_overflow(args.report)
    if not macros:
        sys.exit("congestion_map: no macro of the LEF files is placed in the DEF")
    image, peak = draw(die, macros, pins, entries, args.scale, args.tile, set(args.kinds))
    write_png(args.out, image)
    total = sum(entry[1] for entry in entries if entry[0] in args.kinds)
    print(f"congestion_map: {len(entries)} gcells, overflow {total}, "
          f"peak {peak:.0f} a {args.tile} um tile, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
