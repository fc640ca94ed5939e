#!/usr/bin/env python3
"""Every signal pin of a layout stands on the same edge as in an earlier release's pin
table, and no two pins of an edge stand in the other order along it. Pins that share a
coordinate in either layout are in no order."""
import argparse
import re
import sys


def read_table(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            pins[fields[0]] = (float(fields[2]), float(fields[3]))
    if not pins:
        sys.exit(f"pin_order: no pins in {path}")
    return pins


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        sys.exit(f"pin_order: no PINS section in {path}")
    pins = {}
    for block in text[start:end].split("\n    - ")[1:]:
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        name = block.split()[0].replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not place:
            sys.exit(f"pin_order: pin {name} of {path} is not placed")
        pins[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return die, pins


def edge_of(die, x, y):
    distance = {"north": die[3] - y, "south": y - die[1], "west": x - die[0], "east": die[2] - x}
    return min(distance, key=distance.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="earlier release's pin table")
    parser.add_argument("--table-die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    table = read_table(args.table)
    die, pins = read_def(args.def_file)
    missing = sorted(set(table) ^ set(pins))
    moved = []
    edges = {}
    for name in sorted(set(table) & set(pins)):
        before = edge_of(args.table_die, *table[name])
        after = edge_of(die, *pins[name])
        if before != after:
            moved.append(f"{name} {before} to {after}")
        edges.setdefault(after, []).append(name)

    inverted = []
    for edge, names in edges.items():
        along = 0 if edge in ("north", "south") else 1
        for first in range(len(names)):
            for second in range(first + 1, len(names)):
                a, b = names[first], names[second]
                was = table[a][along] - table[b][along]
                now = pins[a][along] - pins[b][along]
                if was * now < 0:
                    inverted.append(f"{a} and {b} on the {edge} edge")
    for edge in sorted(edges):
        print(f"pin_order: {edge} edge, {len(edges[edge])} pins")
    for line in moved[:5] + inverted[:5]:
        print(f"pin_order: {line}")
    passed = not missing and not moved and not inverted
    print(f"target: pins of {args.def_file.split('/')[-1]} off their earlier edge {len(moved)}, pairs in the other "
          f"order {len(inverted)}, pins not in both {len(missing)}, limit 0: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
