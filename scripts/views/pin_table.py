import argparse
import re
import sys
from pathlib import Path

BEGIN = ".. pin tables begin\n"
END = ".. pin tables end\n"
EDGES = ("north", "east", "south", "west")


def read_lef(path):
    macro = None
    size = None
    pins = {}
    name = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "signal", "direction": "", "shapes": []}
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1].lower()
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
    if not macro or not size or not pins:
        sys.exit(f"{path}: no macro, size or pins")
    return macro, size, pins


def edge_of(shape, size):
    layer, x1, y1, x2, y2 = shape
    width, height = size
    touching = [edge for edge, ok in (("north", y2 >= height - 0.001), ("south", y1 <= 0.001),
                                      ("east", x2 >= width - 0.001), ("west", x1 <= 0.001)) if ok]
    return touching[0] if touching else None


def position(shape, edge):
    _, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2


def bus_rows(macro, size, pins):
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        for shape in pin["shapes"]:
            edge = edge_of(shape, size)
            if edge:
                break
        else:
            sys.exit(f"{macro}: pin {name} has no shape on the outline")
        key = (edge, base, shape[0], pin["direction"])
        groups.setdefault(key, []).append((bit, position(shape, edge), shape))
    rows = []
    for (edge, base, layer, direction), members in groups.items():
        bits = sorted(member[0] for member in members if member[0] is not None)
        label = f"{base}[{bit_ranges(bits)}]" if bits else base
        places = [member[1] for member in members]
        where = f"{min(places):,.2f}" if len(members) == 1 else f"{min(places):,.2f} to {max(places):,.2f}"
        _, x1, y1, x2, y2 = members[0][2]
        rows.append((EDGES.index(edge), min(places), edge, label, direction, layer, where,
                     f"{x2 - x1:.2f} x {y2 - y1:.2f}"))
    rows.sort()
    return [row[2:] for row in rows]


# Bits as descending ranges, such as 31:0 or 7, 5:4, 1
def bit_ranges(bits):
    spans = []
    for bit in sorted(bits, reverse=True):
        if spans and spans[-1][1] == bit + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in spans)


def supply_rows(pins, size):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("power", "ground"):
            continue
        by_layer = {}
        for shape in pin["shapes"]:
            by_layer.setdefault(shape[0], []).append(shape)
        for layer, shapes in sorted(by_layer.items()):
            sizes = [span([x2 - x1 for _, x1, _, x2, _ in shapes]), span([y2 - y1 for _, _, y1, _, y2 in shapes])]
            centres = ", ".join(f"{(x1 + x2) / 2:,.1f} {edge_of((layer, x1, y1, x2, y2), size) or ''}".strip()
                                for _, x1, y1, x2, y2 in sorted(shapes, key=lambda shape: shape[1]))
            rows.append((name, layer, str(len(shapes)), " x ".join(sizes), centres))
    return rows


def span(values):
    low, high = min(values), max(values)
    return f"{low:,.2f}" if high - low < 0.005 else f"{low:,.2f} to {high:,.2f}"


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser(description="Write the pin tables of integration notes from the LEF views.")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--doc", required=True)
parser.add_argument("--check", action="store_true", help="compare the tables with the document's and write nothing")
args = parser.parse_args()

text = "The tables between here and the section's end are generated from the abstracts by\n" \
       "``scripts/views/pin_table.py`` (``make pin-table``), and are not edited by hand.\n" \
       "Positions are the pin centres in um from the block's lower left corner, along the edge.\n"
for path in args.lef:
    macro, size, pins = read_lef(path)
    text += f"\n``{macro}``, {size[0]:,.2f} x {size[1]:,.2f} um, signal pins\n\n"
    text += table(("edge", "pins", "dir", "layer", "position (um)", "size (um)"), bus_rows(macro, size, pins))
    text += f"\n``{macro}`` supply pins, with the edge that each tap lies on\n\n"
    text += table(("net", "layer", "shapes", "size (um)", "x of the centres (um)"), supply_rows(pins, size))

document = Path(args.doc).read_text()
if document.count(BEGIN) != 1 or document.count(END) != 1:
    sys.exit(f"{args.doc}: the markers '{BEGIN.strip()}' and '{END.strip()}' must stand once each")
head, rest = document.split(BEGIN)
old, tail = rest.split(END)
if args.check:
    current = old == "\n" + text + "\n"
    print(f"views: pin tables of {args.doc} against the abstracts, {'the same' if current else 'out of date'}: "
          f"{'PASS' if current else 'FAIL'}")
    sys.exit(0 if current else 1)
Path(args.doc).write_text(head + BEGIN + "\n" + text + "\n" + END + tail)
print(f"pin-table: {len(args.lef)} levels written into {args.doc}")
