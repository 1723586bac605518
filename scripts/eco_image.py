#!/usr/bin/env python3
# Picture of an ECO's added cells

import argparse
import re
import struct
import sys
import zlib

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Die box and the placed components (name -> master, x, y) of one DEF."""
    print(f"ECO image: reading {path}", flush=True)
    die = None
    components = {}
    section = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            match = DIE.match(line)
            if match:
                die = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS "):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section:
                continue
            pending += line
            if not pending.rstrip().endswith(";"):
                continue
            text = " ".join(pending.split())
            pending = ""
            name = COMPONENT.match(text)
            place = PLACE.search(text)
            if name and place:
                components[name.group(1)] = (name.group(2), int(place.group(1)), int(place.group(2)))
    if die is None or not components:
        sys.exit(f"ECO image: FAIL, no die area or no placed components in {path}")
    return die, components


def write_png(path, pixels):
    """Write an RGB array as a PNG file."""
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Cells that an ECO added, over its start layout")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    die, start = read_def(args.start)
    _, eco = read_def(args.eco)
    added = [name for name in eco if name not in start and not eco[name][0].startswith("FILLER")]
    if not added:
        sys.exit("ECO image: FAIL, the ECO layout adds no cell")

    # Scale the die to the picture, north up
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

    def spot(x, y, colour, size):
        column = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        pixels[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = colour

    # Start cells in grey, then the added cells in red
    for master, x, y in start.values():
        if master.startswith(("FILLER", "TAPCELL", "fake")):
            continue
        spot(x, y, (200, 200, 200), 0)
    for name in added:
        _, x, y = eco[name]
        spot(x, y, (220, 30, 30), 1)
    write_png(args.output, pixels)
    print(f"ECO image: {len(added)} added cells over {len(start)} start components in {args.output}")


if __name__ == "__main__":
    main()
