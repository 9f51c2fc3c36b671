#!/usr/bin/env python3
"""Writes a small palette PNG of a placed block from the boxes that picture_dump.tcl lists."""

import struct
import sys
import zlib

BACKGROUND, CORE, CELL, MACRO, PIN_EDGE, BLOCKAGE = range(6)
PALETTE = [(16, 16, 16), (40, 40, 48), (150, 160, 170), (205, 175, 95), (60, 200, 90), (200, 70, 70)]


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


def main(boxes_path, png_path, width=900):
    lines = [line.split() for line in open(boxes_path) if line.strip()]
    die = [float(value) for value in lines[0][1:5]]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = [bytearray([CORE]) * width for _ in range(height)]

    def fill(box, colour, outline=False):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((die[3] - box[3]) * scale)
        y1 = max(y0 + 1, int((die[3] - box[1]) * scale))
        for y in range(max(0, y0), min(height, y1)):
            row = image[y]
            for x in range(max(0, x0), min(width, x1)):
                if not outline or y in (y0, y1 - 1) or x in (x0, x1 - 1):
                    row[x] = colour

    for kind, *values in lines[1:]:
        box = [float(value) for value in values[:4]]
        if kind == "blockage":
            fill(box, BLOCKAGE, outline=True)
        elif kind == "cell":
            fill(box, CELL)
    for kind, *values in lines[1:]:
        if kind != "macro":
            continue
        box = [float(value) for value in values[:4]]
        fill(box, MACRO)
        # signal pins lie on the bottom edge of the unrotated macro
        edge = 6 / scale
        pins = box[:3] + [box[1] + edge] if values[4] in ("R0", "MY") else [box[0], box[3] - edge, box[2], box[3]]
        fill(pins, PIN_EDGE)

    raw = b"".join(b"\x00" + bytes(row) for row in image)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    palette = b"".join(bytes(colour) for colour in PALETTE)
    with open(png_path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header) + chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
