#!/usr/bin/env python3
# ============================================================================
# placement_picture.py
# Placement picture from a routed ECP5 text configuration
# ============================================================================
"""Usage: placement_picture.py ROUTED.config OUTPUT.png

Each device tile becomes a square whose shade grows with the number of
configuration settings in it other than routing arcs: logic tiles in grey,
block RAM tiles in blue, I/O and clock tiles in red."""

import re
import struct
import sys
import zlib

SCALE = 4


def read_tiles(path):
    tiles = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\.tile (?:\w+_)?R(\d+)C(\d+):(\S+)", line)
            if match:
                current = (int(match.group(1)), int(match.group(2)), match.group(3))
                tiles[current] = 0
            elif current and line.strip() and not line.startswith((".", "arc:")):
                tiles[current] += 1
            elif line.startswith("."):
                current = None
    if not tiles:
        raise SystemExit(f"{path}: no tile found")
    return tiles


def colour(kind, weight):
    level = min(255, 40 + int(215 * weight))
    if kind.startswith("PLC"):
        return (255 - level, 255 - level, 255 - level)
    if "EBR" in kind or "MIB_EBR" in kind:
        return (255 - level, 255 - level, 255)
    return (255, 255 - level, 255 - level)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    tiles = read_tiles(sys.argv[1])
    rows = max(row for row, _, _ in tiles) + 1
    cols = max(col for _, col, _ in tiles) + 1
    peak = {}
    for (row, col, kind), count in tiles.items():
        group = kind[:3]
        peak[group] = max(peak.get(group, 1), count)
    pixels = [[(255, 255, 255)] * (cols * SCALE) for _ in range(rows * SCALE)]
    for (row, col, kind), count in sorted(tiles.items(), key=lambda item: item[1]):
        if count == 0:
            continue
        shade = colour(kind, count / peak[kind[:3]])
        for y in range(row * SCALE, row * SCALE + SCALE - 1):
            for x in range(col * SCALE, col * SCALE + SCALE - 1):
                pixels[y][x] = shade
    write_png(sys.argv[2], cols * SCALE, rows * SCALE, pixels)
    print(f"{len(tiles)} tiles, {rows} rows, {cols} columns")


if __name__ == "__main__":
    main()
