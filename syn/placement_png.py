"""Draw a small PNG of cell density from nextpnr's placement SVG."""

import re
import struct
import sys
import zlib

TILE = 50.0    # SVG units between tiles
ZOOM = 4       # pixels per tile
RECT = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="([0-9.]+)" height="([0-9.]+)" '
                  r'stroke="#([0-9A-Fa-f]{6})" fill="([^"]+)"/>')


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    view = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', text)
    if view is None:
        sys.exit("placement_png: no viewBox in " + source)
    width = int(float(view.group(1)) / TILE) + 1
    height = int(float(view.group(2)) / TILE) + 1
    used = [[0] * width for _ in range(height)]
    total = [[0] * width for _ in range(height)]

    count = 0
    for match in RECT.finditer(text):
        x, y = float(match.group(1)), float(match.group(2))
        if float(match.group(3)) > 1000:
            continue
        column, row = int(x / TILE), int(y / TILE)
        total[row][column] += 1
        if match.group(6) != "none":
            used[row][column] += 1
            count += 1
    if count == 0:
        sys.exit("placement_png: no placed cell in " + source)

    rows = []
    for row in range(height):
        pixels = []
        for column in range(width):
            if total[row][column] == 0:
                colour = [255, 255, 255]
            else:
                share = used[row][column] / total[row][column]
                colour = [int(230 - 200 * share), int(230 - 200 * share), 255]
            pixels += colour * ZOOM
        rows += [pixels] * ZOOM
    write_png(target, width * ZOOM, height * ZOOM, rows)
    print(f"placement_png: {count} placed cells, {width} x {height} tiles")


if __name__ == "__main__":
    main()
