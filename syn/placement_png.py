"""Draw a small PNG of a placed design, each tile coloured by the unit that owns most of its cells."""

import re
import struct
import sys
import zlib

from placed_design import load

ZOOM = 4                                  # pixels per tile

# UNIT COLOURS
UNITS = [
    (re.compile(r"expanders\[\d+\]"), (200, 60, 60), "expanders"),
    (re.compile(r"groups\[0\]\.u_merge_tree"), (40, 90, 220), "tree 0"),
    (re.compile(r"groups\[1\]\.u_merge_tree"), (20, 170, 200), "tree 1"),
    (re.compile(r"groups\[2\]\.u_merge_tree"), (130, 60, 200), "tree 2"),
    (re.compile(r"groups\[3\]\.u_merge_tree"), (200, 60, 180), "tree 3"),
    (re.compile(r"groups\[\d\]\.u_pin_group"), (230, 150, 30), "pin path"),
    (re.compile(r"u_pattern_memory|u_sram_io"), (40, 160, 60), "pattern memory"),
    (re.compile(r"u_fail_logger"), (120, 90, 40), "fail logger"),
]
OTHER = ((110, 110, 110), "other")


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def unit_of(name):
    for index, (pattern, _, _) in enumerate(UNITS):
        if pattern.match(name):
            return index
    return len(UNITS)


def main():
    source, target = sys.argv[1], sys.argv[2]
    _, sites = load(source, "placement_png")

    tiles = {}
    for name, key in sites.items():
        counts = tiles.setdefault(key, [0] * (len(UNITS) + 1))
        counts[unit_of(name)] += 1
    placed = len(sites)

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    palette = [colour for _, colour, _ in UNITS] + [OTHER[0]]
    rows = []
    for y in range(height):
        pixels = []
        for x in range(width):
            counts = tiles.get((x, y))
            if counts is None:
                colour = [255, 255, 255]
            else:
                owner = max(range(len(counts)), key=lambda index: counts[index])
                share = min(1.0, sum(counts) / 16.0)
                colour = [int(255 - (255 - part) * (0.35 + 0.65 * share)) for part in palette[owner]]
            pixels += colour * ZOOM
        rows += [pixels] * ZOOM
    write_png(target, width * ZOOM, height * ZOOM, rows)

    legend = ", ".join(f"{label} rgb{colour}" for _, colour, label in UNITS)
    print(f"placement_png: {placed} placed cells, {width} x {height} tiles; {legend}, {OTHER[1]} grey")


if __name__ == "__main__":
    main()
