"""Draws the global route's overflow over the macros of a DEF as a PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 2  # pixels a micron


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    width, height = (float(die.group(3)) / units, float(die.group(4)) / units)
    macros = []
    for match in re.finditer(r"- \S+ (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text):
        master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros.append((float(x) / units, float(y) / units, w, h))
    return width, height, macros


def read_overflow(path):
    boxes = []
    amount = None
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for line in Path(path).read_text().splitlines():
        found = re.search(r"congestion:(-?\d+)", line)
        if found:
            amount = int(found.group(1))
        found = box.search(line)
        if found:
            if amount is None:
                raise ValueError(f"{path}: a box with no congestion figure: {line.strip()}")
            boxes.append((*map(float, found.groups()), amount))
            amount = None
    return boxes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the macros")
    parser.add_argument("--png", required=True)
    options = parser.parse_args()

    width, height, macros = read_def(options.def_file, macro_sizes(options.lef))
    boxes = read_overflow(options.congestion)
    columns, rows = int(width * SCALE) + 1, int(height * SCALE) + 1
    pixels = bytearray([255] * (columns * rows * 3))

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * SCALE)), min(rows, int(y1 * SCALE) + 1)):
            row = (rows - 1 - py) * columns
            for px in range(max(0, int(x0 * SCALE)), min(columns, int(x1 * SCALE) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    # MACROS
    for x, y, w, h in macros:
        fill(x, y, x + w, y + h, (190, 190, 200))

    # OVERFLOW
    # One track over is orange, four or more red; gcells are widened to a
    # pixel so that none is lost.
    for x0, y0, x1, y1, amount in boxes:
        if amount <= 0:
            continue
        shade = min(amount, 4)
        fill(x0, y0, max(x1, x0 + 1.0 / SCALE), max(y1, y0 + 1.0 / SCALE), (255, 170 - 40 * shade, 0))

    write_png(options.png, pixels, columns, rows)
    print(f"{options.png}: {len(boxes)} gcell edges over, {sum(b[4] for b in boxes)} tracks, "
          f"{len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
