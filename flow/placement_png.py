#!/usr/bin/env python3
# Placement picture from a routed nextpnr netlist
import argparse
import json
import re
import struct
import zlib

COLUMNS, ROWS, SCALE = 127, 96, 4
BACKGROUND = (250, 250, 250)
PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207)]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of(name, depth):
    parts = [part for part in name.split(".") if part]
    return ".".join(parts[:depth]) if len(parts) > depth else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    cells = json.load(open(args.routed))["modules"]
    top = next(iter(cells.values()))["cells"]
    placed = []
    for name, cell in top.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            placed.append((unit_of(name, args.depth), int(match[1]), int(match[2])))
    units = sorted({unit for unit, _, _ in placed}, key=lambda u: -sum(1 for p in placed if p[0] == u))
    colour = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}

    # draw each placed cell as a dot on its tile
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [BACKGROUND] * (width * height)
    for unit, x, y in placed:
        for dy in range(1, SCALE - 1):
            for dx in range(1, SCALE - 1):
                pixels[(y * SCALE + dy) * width + x * SCALE + dx] = colour[unit]
    write_png(args.png, pixels, width, height)
    print(f"placement_png: {len(placed)} cells, {len(units)} groups, wrote {args.png}")
    for unit in units[:len(PALETTE)]:
        print(f"  {unit}: rgb{colour[unit]}")


if __name__ == "__main__":
    main()
