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


# Tables of the document, as rows of cells under each caption
def document_tables(block):
    tables = {}
    caption = None
    lines = block.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("``"):
            caption = line
        elif re.fullmatch(r"=+( +=+)*", line) and caption:
            spans = [match.span() for match in re.finditer(r"=+", line)]
            rules = [position for position in range(index, len(lines)) if lines[position] == line][:3]
            if len(rules) < 3:
                sys.exit(f"{args.doc}: table under {caption} not closed")
            rows = []
            for row in lines[rules[1] + 1:rules[2]]:
                cells = [row[start:spans[number + 1][0]] if number + 1 < len(spans) else row[start:]
                         for number, (start, _) in enumerate(spans)]
                rows.append(tuple(cell.strip() for cell in cells))
            tables[caption] = rows
            caption = None
            index = rules[2]
        index += 1
    return tables


# Edge, direction and pin size of every port, and the edges of the supply taps
def port_summary(signal_rows, supply_rows):
    ports = {}
    for edge, label, direction, _, _, size in signal_rows:
        ports.setdefault(re.sub(r"\[.*\]$", "", label), set()).add((edge, direction, size))
    taps = {}
    for net, layer, _, _, centres in supply_rows:
        edges = [item.split()[1] for item in centres.split(", ") if len(item.split()) > 1]
        taps[(net, layer)] = edges
    return ports, taps


def check_ports(document_block, levels):
    tables = document_tables(document_block)
    passed = True
    for macro, size, pins in levels:
        signal = next((rows for caption, rows in tables.items()
                       if caption.startswith(f"``{macro}``, ") and caption.endswith("signal pins")), None)
        supply = tables.get(f"``{macro}`` supply pins, with the edge that each tap lies on")
        if signal is None or supply is None:
            print(f"views: {macro} has no pin tables in {args.doc}: FAIL")
            passed = False
            continue
        wanted_ports, wanted_taps = port_summary(signal, supply)
        found_ports, found_taps = port_summary(bus_rows(macro, size, pins), supply_rows(pins, size))
        moved = sorted(name for name in set(wanted_ports) | set(found_ports)
                       if wanted_ports.get(name) != found_ports.get(name))
        for name in moved[:8]:
            print(f"views:   {macro} {name}: tables {sorted(wanted_ports.get(name, []))}, "
                  f"abstract {sorted(found_ports.get(name, []))}")
        ok = not moved
        print(f"views: {macro} ports against the tables of {args.doc} by edge, direction and pin size, "
              f"{len(found_ports)} ports, {len(moved)} differ: {'PASS' if ok else 'FAIL'}")
        differ = sorted(key for key in set(wanted_taps) | set(found_taps) if wanted_taps.get(key) != found_taps.get(key))
        for key in differ:
            print(f"views:   {macro} {' '.join(key)} taps: tables {wanted_taps.get(key)}, abstract {found_taps.get(key)}")
        taps_ok = not differ
        print(f"views: {macro} supply taps on the outline against the tables, "
              f"{sum(len(edges) for edges in found_taps.values())} taps, {len(differ)} rails differ: "
              f"{'PASS' if taps_ok else 'FAIL'}")
        passed = passed and ok and taps_ok
    return passed


parser = argparse.ArgumentParser(description="Write the pin tables of integration notes from the LEF views.")
parser.add_argument("--marker", default="", help="name in the markers of the tables, for a document with several sets")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--doc", required=True)
parser.add_argument("--check", action="store_true", help="compare the tables with the document's and write nothing")
parser.add_argument("--check-ports", action="store_true",
                    help="compare each port's edge, direction and pin size and the supply taps' edges with the "
                         "document's tables, without positions, layers or bus widths, and write nothing")
args = parser.parse_args()

text = "The tables between here and the section's end are generated from the abstracts by\n" \
       "``scripts/views/pin_table.py`` (``make pin-table``), and are not edited by hand.\n" \
       "Positions are the pin centres in um from the block's lower left corner, along the edge.\n"
levels = [read_lef(path) for path in args.lef]
for macro, size, pins in levels:
    text += f"\n``{macro}``, {size[0]:,.2f} x {size[1]:,.2f} um, signal pins\n\n"
    text += table(("edge", "pins", "dir", "layer", "position (um)", "size (um)"), bus_rows(macro, size, pins))
    text += f"\n``{macro}`` supply pins, with the edge that each tap lies on\n\n"
    text += table(("net", "layer", "shapes", "size (um)", "x of the centres (um)"), supply_rows(pins, size))

if args.marker:
    BEGIN = f".. pin tables {args.marker} begin\n"
    END = f".. pin tables {args.marker} end\n"
document = Path(args.doc).read_text()
if document.count(BEGIN) != 1 or document.count(END) != 1:
    sys.exit(f"{args.doc}: the markers '{BEGIN.strip()}' and '{END.strip()}' must stand once each")
head, rest = document.split(BEGIN)
old, tail = rest.split(END)
if args.check_ports:
    sys.exit(0 if check_ports(old, levels) else 1)
if args.check:
    current = old == "\n" + text + "\n"
    print(f"views: pin tables of {args.doc} against the abstracts, {'the same' if current else 'out of date'}: "
          f"{'PASS' if current else 'FAIL'}")
    sys.exit(0 if current else 1)
Path(args.doc).write_text(head + BEGIN + "\n" + text + "\n" + END + tail)
print(f"pin-table: {len(args.lef)} levels written into {args.doc}")
