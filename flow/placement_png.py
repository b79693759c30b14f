#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 design as a small PNG, one colour a unit."""

import argparse
import collections
import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import area_rules, groups  # noqa: E402

SCALE = 3
COLUMNS = 127
ROWS = 96
LEGEND_WIDTH = 150
MARGIN = 6
AREA, HISTOGRAM_CELLS = area_rules()

# Colours by instance path, checked in order. A cell is given the unit that most of its
# connected nets name, because many mapped cells carry no hierarchy of their own.
UNITS = [
    ("histograms", HISTOGRAM_CELLS, (255, 127, 0)),
    ("crossing FIFO", re.compile(r"^capture\[\d\]\.u_port\.crossing_fifo\."), (244, 165, 130)),
    ("capture", re.compile(r"^capture\[\d\]\."), (214, 96, 77)),
    ("cell buffer", re.compile(r"^u_cell_core\.buffer\."), (67, 147, 195)),
    ("allocator", re.compile(r"^u_cell_core\.allocator\."), (146, 197, 222)),
    ("ingress writers", re.compile(r"^u_cell_core\.ports\["), (33, 102, 172)),
    ("merge", re.compile(r"^u_cell_core\.merge\."), (118, 42, 131)),
    ("reassembly", re.compile(r"^u_cell_core\.reassembly\."), (194, 165, 207)),
    ("cell core", re.compile(r"^u_cell_core\."), (5, 48, 97)),
    ("link", re.compile(r"^u_link\."), (27, 158, 119)),
    ("time base", re.compile(r"^u_time_base\."), (230, 171, 2)),
    ("register bus", re.compile(r"^u_regbus\."), (102, 166, 30)),
    ("management port", re.compile(r"^u_mgmt\."), (141, 211, 199)),
    ("flash update", re.compile(r"^u_flash\."), (190, 186, 218)),
    ("top and clocks", re.compile(r"^u_(clock_gen|mgmt_io|regbus_stub)\."), (102, 102, 102)),
]
OTHER = (160, 160, 160)
EMPTY = (240, 240, 240)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# 5 x 7 glyphs, one row a number with the left column in bit 4
GLYPHS = {
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (30, 17, 17, 17, 17, 17, 30), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 10, 4, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31), " ": (0, 0, 0, 0, 0, 0, 0),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), "-": (0, 0, 0, 31, 0, 0, 0), ".": (0, 0, 0, 0, 0, 12, 12),
    ",": (0, 0, 0, 0, 12, 4, 8), "/": (1, 1, 2, 4, 8, 16, 16),
}


def text(pixels, x, y, words, colour=BLACK):
    for character in words.upper():
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise ValueError(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits & (16 >> column):
                    pixels[y + row][x + column] = colour
        x += 6


def box(pixels, x0, y0, x1, y1, colour, fill=None):
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if fill is not None or y in (y0, y1) or x in (x0, x1):
                pixels[y][x] = colour if y in (y0, y1) or x in (x0, x1) else fill


def unit_of_name(name):
    for unit, pattern, colour in UNITS[1:]:
        if pattern.search(name):
            return unit, colour
    return None


def unit_of(name, cell, bit_names, histogram_cells):
    # Histogram cells are those the floorplan check counts, so a cell that follows a base LUT or
    # carry chain out of the area is drawn with its group.
    if name in histogram_cells:
        return UNITS[0][0], UNITS[0][2]
    found = unit_of_name(name)
    if found:
        return found
    votes = collections.Counter()
    for bits in cell.get("connections", {}).values():
        for bit in bits:
            for net in bit_names.get(bit, ()):
                found = unit_of_name(net)
                if found:
                    votes[found] += 1
    if votes:
        return votes.most_common(1)[0][0]
    return "other", OTHER


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("output")
    parser.add_argument("--title", default="", help="line above the legend, such as the seed and commit")
    args = parser.parse_args()

    x0, y0, x1, y1 = AREA
    try:
        with open(args.routed) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        print(f"placement_png: cannot read {args.routed}: {error}", file=sys.stderr)
        return 1
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        print("placement_png: expected one flattened module", file=sys.stderr)
        return 1

    # NET NAMES
    bit_names = collections.defaultdict(list)
    for net, entry in modules[0].get("netnames", {}).items():
        if entry.get("hide_name"):
            continue
        for bit in entry.get("bits", []):
            if isinstance(bit, int):
                bit_names[bit].append(net)

    # TILE CONTENTS
    histogram_cells = groups(modules[0].get("cells", {}), HISTOGRAM_CELLS)
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in modules[0].get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"placement_png: unparsed bel {bel}", file=sys.stderr)
            return 1
        tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name, cell, bit_names, histogram_cells)] += 1
        placed += 1
    if placed == 0:
        print("placement_png: no placed cells", file=sys.stderr)
        return 1

    # PICTURE
    width = MARGIN + COLUMNS * SCALE + MARGIN + LEGEND_WIDTH
    height = max(MARGIN + ROWS * SCALE + MARGIN, MARGIN + 12 * (len(UNITS) + 4))
    pixels = [[WHITE] * width for _ in range(height)]
    box(pixels, MARGIN - 1, MARGIN - 1, MARGIN + COLUMNS * SCALE, MARGIN + ROWS * SCALE, BLACK, EMPTY)
    for (x, y), counts in tiles.items():
        (_, colour), _ = counts.most_common(1)[0]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[MARGIN + y * SCALE + dy][MARGIN + x * SCALE + dx] = colour
    box(pixels, MARGIN + x0 * SCALE - 1, MARGIN + y0 * SCALE - 1, MARGIN + (x1 + 1) * SCALE - 1,
        MARGIN + (y1 + 1) * SCALE - 1, BLACK)

    # LEGEND
    left = MARGIN + COLUMNS * SCALE + MARGIN + 4
    top = MARGIN
    if args.title:
        text(pixels, left, top, args.title[:(LEGEND_WIDTH - 4) // 6])
        top += 14
    totals = collections.Counter()
    for counts in tiles.values():
        for (name, _), count in counts.items():
            totals[name] += count
    for unit, _, colour in UNITS + [("other", None, OTHER)]:
        box(pixels, left, top, left + 8, top + 6, BLACK, colour)
        text(pixels, left + 12, top, unit)
        top += 12
    box(pixels, left, top, left + 8, top + 6, BLACK, WHITE)
    text(pixels, left + 12, top, "histogram area")

    with open(args.output, "wb") as handle:
        handle.write(png(width, height, pixels))
    for name, count in totals.most_common():
        print(f"{name:<16} {count:>7} cells")
    print(f"placement_png: {width} x {height} pixels, {os.path.getsize(args.output)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
