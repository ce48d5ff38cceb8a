#!/usr/bin/env python3
"""Draw the global route's overflowing gcells over the slices of the top as a PNG.

usage: congestion_map.py DEF CONGESTION_REPORT OUT.png
"""
import re
import struct
import sys
import zlib

SCALE = 3


def png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    def_path, report_path, out_path = sys.argv[1:4]
    text = open(def_path).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width = int(int(die.group(1)) / dbu * SCALE) + 1
    height = int(int(die.group(2)) / dbu * SCALE) + 1
    image = [[255, 255, 255] * width for _ in range(height)]

    def fill(x1, y1, x2, y2, colour):
        for y in range(max(0, int(y1 * SCALE)), min(height, int(y2 * SCALE) + 1)):
            row = image[height - 1 - y]
            for x in range(max(0, int(x1 * SCALE)), min(width, int(x2 * SCALE) + 1)):
                row[3 * x:3 * x + 3] = colour

    size = (48.87, 97.74)
    for name, x, y, orient in re.findall(r"\n    - (u_slice\d) pdu_slice \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", text):
        x, y = int(x) / dbu, int(y) / dbu
        fill(x, y, x + size[0], y + size[1], [200, 200, 200])

    report = open(report_path).read()
    for kind, capacity, usage, x1, y1, x2, y2 in re.findall(
            r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
            report, re.S):
        over = int(usage) - int(capacity)
        shade = max(0, 160 - 40 * abs(over))
        colour = [255, shade, shade] if kind == "Horizontal" else [shade, shade, 255]
        fill(float(x1), float(y1), float(x2), float(y2), colour)
    png(out_path, width, height, image)


if __name__ == "__main__":
    main()
