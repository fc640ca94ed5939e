#!/usr/bin/env python3
"""Signal pin positions of a routed DEF, for a later implementation that keeps them."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{args.def_file}: no PINS section")
    rows = []
    for entry in section.group(1).split("\n    - ")[0:]:
        entry = entry.strip().lstrip("- ")
        if not entry or "+ SPECIAL" in entry:
            continue
        name = entry.split()[0].replace("\\", "")
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or len(places) != 1 or places[0][2] != "N":
            sys.exit(f"{args.def_file}: pin {name} has {len(shapes)} shapes and {len(places)} places, or is turned")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y, _ = places[0]
        centre_x = (int(x) + (int(x1) + int(x2)) / 2) / units
        centre_y = (int(y) + (int(y1) + int(y2)) / 2) / units
        rows.append((name, layer, centre_x, centre_y, (int(x2) - int(x1)) / units, (int(y2) - int(y1)) / units))
    with open(args.output, "w") as out:
        out.write(f"# Written by scripts/grade/pin_positions.py from {args.source}\n")
        out.write("# pin\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for row in rows:
            out.write("%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % row)
    print(f"pin_positions: {len(rows)} signal pins of {args.def_file} into {args.output}")


if __name__ == "__main__":
    main()
