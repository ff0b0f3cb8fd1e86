#!/usr/bin/env python3
"""Draw a level's outline, macros, cells and spare groups as a PNG.

Reads the shapes that scripts/spare_shapes.tcl writes (microns).
"""

import argparse
import struct
import sys
import zlib

COLOURS = {
    "macro": (150, 190, 110),
    "cell": (120, 120, 120),
    "decap": (40, 60, 90),
    "spare": (235, 40, 40),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("shapes")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=3.5, help="microns a pixel")
    parser.add_argument("--mark", type=float, default=30.0, help="side of a spare group's mark in microns")
    arguments = parser.parse_args()

    die = None
    shapes = []
    with open(arguments.shapes) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            try:
                values = [float(word) for word in words[1:]]
            except ValueError:
                sys.exit(f"spare_picture: line {number} is not numeric: {line.strip()}")
            if words[0] == "die" and len(values) == 2:
                die = values
            elif words[0] in COLOURS and len(values) == 4:
                shapes.append((words[0], values))
            else:
                sys.exit(f"spare_picture: line {number} is not understood: {line.strip()}")
    if die is None or not any(kind == "spare" for kind, _ in shapes):
        sys.exit("spare_picture: no die or no spare group in the shapes")

    scale = arguments.scale
    width, height = int(die[0] / scale) + 1, int(die[1] / scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value / scale) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for kind in ("decap", "macro", "cell"):
        for shape_kind, box in shapes:
            if shape_kind == kind:
                fill(box, COLOURS[kind])
    half = arguments.mark / 2
    for shape_kind, (x0, y0, x1, y1) in shapes:
        if shape_kind == "spare":
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            fill((x - half, y - half, x + half, y + half), COLOURS["spare"])
    fill((0, 0, die[0], 0), (200, 200, 200))
    fill((0, die[1], die[0], die[1]), (200, 200, 200))
    fill((0, 0, 0, die[1]), (200, 200, 200))
    fill((die[0], 0, die[0], die[1]), (200, 200, 200))
    write_png(arguments.png, width, height, pixels)


if __name__ == "__main__":
    main()
