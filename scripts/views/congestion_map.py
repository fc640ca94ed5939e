#!/usr/bin/env python3
"""Picture of global-route congestion: the die, its macros and every gcell edge that the
router's congestion report lists, shaded by how far its usage exceeds its capacity."""
import argparse
import re
import struct
import sys
import zlib

BBOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")


def read_def(path):
    """Die box and placed block instances (macros) from a DEF, in microns."""
    units = 1000.0
    die = None
    macros = []
    blocks = set()
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("congestion_map: no DIEAREA in " + path)
    die = [int(value) / units for value in match.groups()]
    return units, die, text


def macro_boxes(text, units, lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            name = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    boxes = []
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in component.finditer(text):
        master = match.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if match.group(5) in ("R90", "R270", "MX90", "MY90", "W", "E", "FW", "FE"):
            width, height = height, width
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        boxes.append((x, y, x + width, y + height))
    return boxes


def read_report(path):
    edges = []
    box = None
    comment = None
    with open(path) as handle:
        for line in handle:
            match = COMMENT.search(line)
            if match:
                comment = [int(value) for value in match.groups()]
                continue
            match = BBOX.search(line)
            if match and comment:
                box = [float(value) for value in match.groups()]
                capacity, usage, _ = comment
                edges.append((box, usage - capacity, capacity))
                comment = None
    return edges


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, text = read_def(args.def_file)
    macros = macro_boxes(text, units, args.lef)
    edges = read_report(args.report)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    width = args.width
    pixels = [[0] * (3 * width) for _ in range(height)]

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int((box[2] - x0) * scale)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height, max(top + 1, int((y1 - box[1]) * scale)))
        for row in range(top, bottom):
            line = pixels[row]
            for column in range(left, right):
                line[3 * column:3 * column + 3] = colour

    fill(die, (40, 40, 40))
    for box in macros:
        fill(box, (90, 110, 150))
    worst = {}
    for box, excess, capacity in edges:
        key = tuple(box)
        worst[key] = max(worst.get(key, -10**6), excess)
    over = 0
    for box, excess in worst.items():
        if excess <= 0:
            level = 0.35
        else:
            level = min(1.0, 0.5 + excess / 10.0)
            over += 1
        fill(box, (255, int(220 * (1 - level)), 0))
    write_png(args.output, width, height, pixels)
    print(f"congestion map: {len(edges)} congested edges in {len(worst)} gcells, {over} over capacity, "
          f"{len(macros)} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
