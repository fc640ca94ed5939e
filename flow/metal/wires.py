"""Routed wiring of DEF nets as shapes, their connectivity, and stub pruning."""
import re
from collections import defaultdict

CUT_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


# TECHNOLOGY
def read_technology(lef_path, units=1000):
    widths, vias = {}, {}
    layer = via = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths and len(words) >= 2:
                widths[layer] = round(float(words[1].rstrip(";")) * units)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                current = None
            elif via and words[0] == "LAYER":
                current = words[1]
            elif via and words[0] == "RECT" and current:
                x1, y1, x2, y2 = (round(float(v) * units) for v in words[1:5])
                vias[via].append((current, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    return widths, vias


# PARSING
def split_nets(def_path, names):
    """The NETS entries of the named nets, as their text."""
    found = {}
    inside = False
    current = None
    lines = []
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                lines = [line]
            elif current is not None:
                lines.append(line)
            if current is not None and line.rstrip().endswith(";"):
                if current in names:
                    found[current] = "".join(lines)
                current = None
    return found


def parse_routing(text, widths, vias):
    """Items of one net's routing, each a wire segment, a patch or a via, with its shapes as
    (layer, rect) and the DEF path that draws it alone."""
    items = []
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return items
    for path in re.split(r"\bNEW\b", body[1].rsplit(";", 1)[0]):
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", path)
        layer = tokens[0]
        point = None
        k = 1
        while k < len(tokens):
            token = tokens[k]
            if token.startswith("("):
                values = token.strip("()").split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    half = widths[layer] // 2
                    rect = (min(point[0], x) - half, min(point[1], y) - half,
                            max(point[0], x) + half, max(point[1], y) + half)
                    items.append({"kind": "wire", "shapes": [(layer, rect)],
                                  "text": f"{layer} ( {point[0]} {point[1]} ) ( {x} {y} )"})
                point = (x, y)
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[k + 1].strip("()").split())
                rect = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                items.append({"kind": "patch", "shapes": [(layer, rect)],
                              "text": f"{layer} ( {point[0]} {point[1]} ) RECT ( {dx1} {dy1} {dx2} {dy2} )"})
                k += 1
            elif token in vias:
                shapes = [(via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                          for via_layer, (x1, y1, x2, y2) in vias[token]]
                items.append({"kind": "via", "shapes": shapes,
                              "text": f"{layer} ( {point[0]} {point[1]} ) {token}"})
                metals = [l for l, _ in vias[token] if l.startswith(("Metal", "TopMetal")) and l != layer]
                layer = metals[0] if metals else layer
            elif token in ("MASK", "VIRTUAL"):
                k += 1
            else:
                raise ValueError(f"unread routing token {token!r}")
            k += 1
    return items


def items_layers(items):
    return {layer for item in items for layer, _ in item["shapes"]}


# CONNECTIVITY
def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connectivity(items, pins):
    """Items carry (layer, rect) shapes; pins map a name to (layer, rect) shapes. Returns the
    neighbours of each item and the pins each item touches."""
    neighbours = defaultdict(set)
    reaches = defaultdict(set)
    for a in range(len(items)):
        for b in range(a + 1, len(items)):
            if any(la == lb and touches(ra, rb) for la, ra in items[a]["shapes"] for lb, rb in items[b]["shapes"]):
                neighbours[a].add(b)
                neighbours[b].add(a)
        for pin, pin_shapes in pins.items():
            if any(la == lp and touches(ra, rp) for la, ra in items[a]["shapes"] for lp, rp in pin_shapes):
                reaches[a].add(pin)
    return neighbours, reaches
