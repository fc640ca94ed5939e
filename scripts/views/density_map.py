#!/usr/bin/env python3
"""Placed density of a cluster: standard-cell area over row area in square bins, as a
picture, and the density of the floorplan's regions (north end, spine, and the whole core)."""
import argparse
import re
import sys

from congestion_map import macro_boxes, read_def, write_png

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def cell_sizes(lefs):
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
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs")
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--width", type=int, default=300)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, text = read_def(args.def_file)
    macros = macro_boxes(text, units, args.lef)
    if len(macros) < 5:
        sys.exit(f"density_map: {len(macros)} macros found, a cluster has five")
    sizes = cell_sizes([args.cell_lef])

    # Rows, each as a box in microns
    rows = []
    for match in ROW.finditer(text):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units, y / units + args.row_height))
    if not rows:
        sys.exit("density_map: no ROW in " + args.def_file)

    # Cells by their centre; fillers and macros left out
    cells = []
    for match in COMPONENT.finditer(text):
        master = match.group(2)
        if master not in sizes or "fill" in master:
            continue
        width, height = sizes[master]
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        cells.append((x + width / 2, y + height / 2, width * height))
    if not cells:
        sys.exit("density_map: no placed standard cells in " + args.def_file)

    # Regions: the north end lies above the table columns and their halo, the spine between
    # the columns below it
    tables = sorted(macros, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))[-4:]
    north_y = max(box[3] for box in tables) + args.halo
    west_right = min(box[2] for box in tables if box[0] < (die[0] + die[2]) / 2) + args.halo
    east_left = max(box[0] for box in tables if box[0] > (die[0] + die[2]) / 2) - args.halo
    regions = {
        "north end": (die[0], north_y, die[2], die[3]),
        "spine": (west_right, die[1], east_left, north_y),
        "core": tuple(die),
    }

    def overlap(a, b):
        width = min(a[2], b[2]) - max(a[0], b[0])
        height = min(a[3], b[3]) - max(a[1], b[1])
        return max(0.0, width) * max(0.0, height)

    def inside(x, y, box):
        return box[0] <= x < box[2] and box[1] <= y < box[3]

    for name, box in regions.items():
        row_area = sum(overlap(row, box) for row in rows)
        cell_area = sum(area for x, y, area in cells if inside(x, y, box))
        if row_area <= 0:
            sys.exit(f"density_map: region {name} has no rows")
        print(f"region {name}: {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um, "
              f"cells {cell_area:.0f} um2 in rows of {row_area:.0f} um2, {100 * cell_area / row_area:.1f}%")

    # Bins
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) / args.bin) + 1
    lines = int((y1 - y0) / args.bin) + 1
    row_bins = [[0.0] * columns for _ in range(lines)]
    cell_bins = [[0.0] * columns for _ in range(lines)]
    for row in rows:
        for line in range(int((row[1] - y0) / args.bin), int((row[3] - y0) / args.bin) + 1):
            for column in range(int((row[0] - x0) / args.bin), int((row[2] - x0) / args.bin) + 1):
                if line < lines and column < columns:
                    bin_box = (x0 + column * args.bin, y0 + line * args.bin,
                               x0 + (column + 1) * args.bin, y0 + (line + 1) * args.bin)
                    row_bins[line][column] += overlap(row, bin_box)
    for x, y, area in cells:
        cell_bins[int((y - y0) / args.bin)][int((x - x0) / args.bin)] += area
    full = 0
    for line in range(lines):
        for column in range(columns):
            if row_bins[line][column] > 0 and cell_bins[line][column] / row_bins[line][column] > 0.8:
                full += 1

    scale = args.width / (x1 - x0)
    width = args.width
    height = int((y1 - y0) * scale) + 1
    pixels = [[0] * (3 * width) for _ in range(height)]

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int((box[2] - x0) * scale)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height, max(top + 1, int((y1 - box[1]) * scale)))
        for pixel_row in range(top, bottom):
            for pixel_column in range(left, right):
                pixels[pixel_row][3 * pixel_column:3 * pixel_column + 3] = colour

    fill(die, (40, 40, 40))
    for line in range(lines):
        for column in range(columns):
            if row_bins[line][column] <= 0:
                continue
            density = min(1.0, cell_bins[line][column] / row_bins[line][column])
            level = int(255 * density)
            fill((x0 + column * args.bin, y0 + line * args.bin,
                  x0 + (column + 1) * args.bin, y0 + (line + 1) * args.bin), (level, level, 255 - level))
    for box in macros:
        fill(box, (90, 110, 150))
    write_png(args.output, width, height, pixels)
    print(f"density map: {len(cells)} cells, {columns} x {lines} bins of {args.bin:.0f} um, "
          f"{full} over 80%, {width} x {height} pixels")


if __name__ == "__main__":
    main()
