#!/usr/bin/env python3
# ============================================================================
# placement_picture.py
# Placement picture from a routed ECP5 design
# ============================================================================
"""Usage: placement_picture.py ROUTED.config OUTPUT.png
       placement_picture.py --units ROUTED.json OUTPUT.png [--floorplan FLOORPLAN.py]

Each device tile becomes a square. From the text configuration its shade
grows with the number of configuration settings in it other than routing
arcs: logic tiles in grey, block RAM tiles in blue, I/O and clock tiles in
red. From the routed netlist (nextpnr --write) each tile takes the colour of
the unit that owns most of the cells placed in it. The placement regions of
the floorplan script (syn/floorplan.py unless given) are outlined in black,
its fixed block RAM sites are ringed in black, and a strip of numbered
swatches below gives the units in the order of the printed table."""

import json
import os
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


# Units by cell name prefix, first match wins, in the order of the legend
UNITS = [
    ("port 0",                     r"u_core\.g_port\[0\]\.",                  (230, 25, 75)),
    ("port 1",                     r"u_core\.g_port\[1\]\.",                  (245, 130, 48)),
    ("port 2",                     r"u_core\.g_port\[2\]\.",                  (60, 180, 75)),
    ("port 3",                     r"u_core\.g_port\[3\]\.",                  (0, 130, 200)),
    ("host receive lanes",         r"u_core\.g_rx_lane\[[0-7]\]\.",           (255, 225, 25)),
    ("line receive lanes",         r"u_core\.g_rx_lane\[(8|9|1[0-5])\]\.",    (70, 240, 240)),
    ("line transmit lanes",        r"u_core\.g_tx_lane\[[0-7]\]\.",           (240, 50, 230)),
    ("host transmit lanes",        r"u_core\.g_tx_lane\[(8|9|1[0-5])\]\.",    (145, 30, 180)),
    ("receive and transmit banks", r"u_(host|line)_(rx|tx)\.",                (128, 128, 0)),
    ("trace unit",                 r"u_core\.u_trace\.",                      (250, 190, 190)),
    ("SDRAM controller",           r"u_core\.u_sdram\.",                      (0, 0, 128)),
    ("bridge",                     r"u_core\.u_bridge\.",                     (0, 0, 0)),
    ("registers and counters",     r"u_core\.u_registers\.",                  (0, 128, 128)),
]
OTHER = (160, 160, 160)
MARK = (0, 0, 0)
FLOORPLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "syn", "floorplan.py")

# Digits of the legend, three pixels wide and five high
DIGITS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "010", "010", "010"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
}


def read_units(path):
    with open(path) as handle:
        design = json.load(handle)
    top = [module for module in design["modules"].values()
           if module.get("attributes", {}).get("top")]
    cells = (top[0] if top else next(iter(design["modules"].values())))["cells"]
    patterns = [(name, re.compile(pattern), rgb) for name, pattern, rgb in UNITS]
    counts = {}
    spots = {}
    rams = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise SystemExit(f"{path}: unparsed location {bel} of {name}")
        placed += 1
        unit = next((unit for unit, pattern, _ in patterns if pattern.match(name)), None)
        tile = (int(match.group(2)), int(match.group(1)))
        counts.setdefault(tile, {}).setdefault(unit, 0)
        counts[tile][unit] += 1
        spots.setdefault(unit, []).append(tile)
        if cell.get("type") == "DP16KD":
            rams[bel] = unit
    if not placed:
        raise SystemExit(f"{path}: no placed cell, not a routed netlist")
    return counts, spots, rams


def read_floorplan(path):
    with open(path) as handle:
        text = handle.read()
    regions = [tuple(int(value) for value in match.groups()) for match in
               re.finditer(r"createRectangularRegion\(\s*\"\w+\",\s*(\d+),\s*(\d+),\s*(\d+),\s*(\d+)\)", text)]
    sites = re.findall(r"\"(X\d+/Y\d+/EBR\d)\"", text)
    if not regions and not sites:
        raise SystemExit(f"{path}: no region and no fixed site found")
    return regions, sites


def central(values):
    # The middle 90 % of a unit's cells, so that a few synchronizers beside
    # the pins do not stretch its extent
    ordered = sorted(values)
    return ordered[len(ordered) // 20], ordered[(len(ordered) * 19) // 20]


def fill(pixels, left, top, width, height, rgb):
    for y in range(top, top + height):
        for x in range(left, left + width):
            pixels[y][x] = rgb


def frame(pixels, left, top, right, bottom, rgb):
    for x in range(left, right + 1):
        pixels[top][x] = rgb
        pixels[bottom][x] = rgb
    for y in range(top, bottom + 1):
        pixels[y][left] = rgb
        pixels[y][right] = rgb


def legend(width, entries):
    # Swatches in rows of 64 pixels each, numbered from 1 at double size
    per_row = max(1, width // 64)
    strip = [[(255, 255, 255)] * width for _ in range(20 * -(-len(entries) // per_row) + 4)]
    for index, rgb in enumerate(entries):
        left = (index % per_row) * 64 + 4
        top = (index // per_row) * 20 + 6
        frame(strip, left, top, left + 13, top + 13, (96, 96, 96))
        fill(strip, left + 1, top + 1, 12, 12, rgb)
        for place, digit in enumerate(str(index + 1)):
            for row, bits in enumerate(DIGITS[digit]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        fill(strip, left + 20 + place * 8 + column * 2, top + 2 + row * 2, 2, 2, MARK)
    return strip


def units_picture(source, output, floorplan):
    counts, spots, rams = read_units(source)
    regions, sites = read_floorplan(floorplan)
    colours = {name: rgb for name, _, rgb in UNITS}
    rows = max(row for row, _ in counts) + 2
    cols = max(col for _, col in counts) + 2
    pixels = [[(255, 255, 255)] * (cols * SCALE) for _ in range(rows * SCALE)]
    owned = {}
    for (row, col), units in counts.items():
        unit = max(units, key=lambda name: (units[name], name or ""))
        owned[unit] = owned.get(unit, 0) + 1
        fill(pixels, col * SCALE, row * SCALE, SCALE - 1, SCALE - 1, colours.get(unit, OTHER))

    # Outlines and rings run in the blank pixels between the tiles
    for low_col, low_row, high_col, high_row in regions:
        frame(pixels, low_col * SCALE - 1, low_row * SCALE - 1,
              high_col * SCALE + SCALE - 1, high_row * SCALE + SCALE - 1, MARK)
    for site in sites:
        col, row = (int(value) for value in re.match(r"X(\d+)/Y(\d+)/", site).groups())
        frame(pixels, col * SCALE - 1, row * SCALE - 1, col * SCALE + SCALE - 1, row * SCALE + SCALE - 1, MARK)

    pixels += legend(cols * SCALE, [rgb for _, _, rgb in UNITS] + [OTHER])
    write_png(output, cols * SCALE, len(pixels), pixels)

    print(f"{'no.':>3} {'unit':28} {'colour':7} {'tiles':>5} {'cells':>6}  middle 90 % of the cells")
    for number, (name, _, rgb) in enumerate(UNITS + [("other", None, OTHER)], 1):
        key = None if name == "other" else name
        if key not in spots:
            raise SystemExit(f"{source}: no placed cell of {name}")
        low_row, high_row = central([row for row, _ in spots[key]])
        low_col, high_col = central([col for _, col in spots[key]])
        print(f"{number:3} {name:28} #{rgb[0]:02x}{rgb[1]:02x}{rgb[2]:02x} {owned.get(key, 0):5} "
              f"{len(spots[key]):6}  X{low_col} to X{high_col}, Y{low_row} to Y{high_row}")
    for low_col, low_row, high_col, high_row in regions:
        print(f"region X{low_col} to X{high_col}, Y{low_row} to Y{high_row} outlined")
    held = [site for site in sites if site in rams]
    print(f"{len(sites)} fixed block RAM sites ringed, {len(held)} hold a block RAM: " +
          ", ".join(f"{site} {rams[site] or 'other'}" for site in held))


def main():
    arguments = sys.argv[1:]
    floorplan = FLOORPLAN
    if "--floorplan" in arguments[:-1]:
        index = arguments.index("--floorplan")
        floorplan = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) == 3 and arguments[0] == "--units":
        units_picture(arguments[1], arguments[2], floorplan)
        return
    if len(arguments) != 2 or arguments != sys.argv[1:]:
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
