#!/usr/bin/env python3
"""Draw a static IR drop map of one rail from the sign-off drop analysis' voltage file."""
import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"ir_map: no voltages in {path}")
    return numpy.array(points)


# COLOUR RAMP
# Blue for no drop through green and yellow to red at the largest drop in the map.
RAMP = numpy.array([
    [0.0, 30, 60, 200],
    [0.35, 0, 190, 90],
    [0.7, 240, 220, 0],
    [1.0, 220, 20, 20],
])


def colour(share):
    channels = [numpy.interp(share, RAMP[:, 0], RAMP[:, index]) for index in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for ground")
    parser.add_argument("--width", type=int, default=600, help="map width in pixels")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True)
    options = parser.parse_args()

    points = read_voltages(options.voltages)
    drop = numpy.abs(points[:, 2] - options.supply)
    worst = float(drop.max())

    # RASTER
    # Each pixel shows the worst drop of the pins inside it; pixels with no pin stay dark.
    die_width, die_height = options.die
    scale = options.width / die_width
    height = max(1, int(round(die_height * scale)))
    columns = numpy.clip((points[:, 0] * scale).astype(int), 0, options.width - 1)
    rows = numpy.clip(((die_height - points[:, 1]) * scale).astype(int), 0, height - 1)
    grid = numpy.full((height, options.width), -1.0)
    numpy.maximum.at(grid, (rows, columns), drop)

    share = numpy.where(grid >= 0, grid / worst if worst > 0 else 0.0, 0.0)
    image = colour(share)
    image[grid < 0] = (16, 16, 16)

    # COLOUR BAR
    # A bar on the right runs from no drop at the bottom to the worst drop at the top.
    bar = colour(numpy.linspace(1.0, 0.0, height))[:, None, :].repeat(20, axis=1)
    gap = numpy.full((height, 8, 3), 255, dtype=numpy.uint8)
    write_png(options.png, numpy.concatenate([image, gap, bar], axis=1))

    print(f"ir_map: {options.voltages}: {len(points)} pins, worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / max(options.supply, 1.2):.3f}% of 1.2 V), map {options.png}")


if __name__ == "__main__":
    main()
