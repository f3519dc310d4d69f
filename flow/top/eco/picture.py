#!/usr/bin/env python3
"""Picture of the ECO's cells in a window of the routed top, from its DEF."""

import argparse
import re
import struct
import sys
import zlib

COLOURS = {"filler": (225, 225, 225), "cell": (120, 130, 150), "block": (190, 200, 220), "eco": (220, 30, 30)}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    text = open(args.def_path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    x1, y1, x2, y2 = args.window
    width = int((x2 - x1) * args.scale)
    height = int((y2 - y1) * args.scale)
    pixels = bytearray([255] * (width * height * 3))
    shapes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        if master not in sizes:
            print(f"picture: no size for {master}", file=sys.stderr)
            return 1
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        kind = ("eco" if name.startswith("eco_") else "filler" if "_fill_" in master
                else "block" if not master.startswith("sg13g2_") else "cell")
        shapes.append((kind, int(x) / 1000, int(y) / 1000, cell_width, cell_height))
    shapes.sort(key=lambda shape: shape[0] == "eco")
    for kind, x, y, cell_width, cell_height in shapes:
        left = max(int((x - x1) * args.scale), 0)
        right = min(int((x + cell_width - x1) * args.scale), width)
        top = max(int((y2 - y - cell_height) * args.scale), 0)
        bottom = min(int((y2 - y) * args.scale), height)
        if left >= right or top >= bottom:
            continue
        colour = bytes(COLOURS[kind])
        for row in range(top, bottom):
            edge = row in (top, bottom - 1)
            for column in range(left, right):
                border = edge or column in (left, right - 1)
                start = (row * width + column) * 3
                pixels[start:start + 3] = b"\xff\xff\xff" if border and kind != "eco" else colour
    write_png(args.output, width, height, pixels)
    print(f"picture: {width} x {height} pixels, {sum(1 for shape in shapes if shape[0] == 'eco')} ECO cells on the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
