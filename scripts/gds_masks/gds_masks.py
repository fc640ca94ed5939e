import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CompareError(Exception):
    pass


def kit_layers(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}")
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        try:
            layer, datatype = (int(part) for part in source.split("@")[0].split("/"))
        except ValueError:
            continue
        names.setdefault((layer, datatype), name)
    if not names:
        raise CompareError(f"no layers in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


# Layers that hold shapes or texts anywhere in the hierarchy, by layer and datatype
def used_layers(layout, top):
    used = {}
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def point_box(x, y):
    return db.Box(x - 1, y - 1, x + 1, y + 1)


class Side:
    def __init__(self, path):
        self.layout, self.top = read_layout(path)
        self.layers = used_layers(self.layout, self.top)
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}

    def local_region(self, cell, key):
        index = self.layers.get(key)
        if cell is None or index is None:
            return db.Region()
        return db.Region(cell.shapes(index))

    def local_texts(self, cell, key):
        texts = collections.Counter()
        index = self.layers.get(key)
        if cell is not None and index is not None:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                texts[(shape.text_string, shape.text_pos.x, shape.text_pos.y)] += 1
        return texts

    # Placements of a cell by child name, transformation and array steps
    def instances(self, cell):
        placements = collections.defaultdict(list)
        if cell is not None:
            for instance in cell.each_inst():
                array = instance.cell_inst
                key = (self.layout.cell(array.cell_index).name, str(array.cplx_trans))
                if array.is_regular_array():
                    key += (str(array.a), str(array.b), array.na, array.nb)
                placements[key].append(array)
        return placements

    # Flat shapes or texts of one layer where the search boxes touch
    def flat(self, key, search, texts):
        index = self.layers.get(key)
        if index is None:
            return collections.Counter() if texts else db.Region()
        shapes = db.RecursiveShapeIterator(self.layout, self.top, index, search, False)
        if not texts:
            shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
            return db.Region(shapes)
        shapes.shape_flags = db.Shapes.STexts
        found = collections.Counter()
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, text.x, text.y)] += 1
            shapes.next()
        return found


# WINDOWS
# Cells are matched by name. Two cells of one name whose own shapes, texts and
# placements are equal, and whose children are equal in turn, give equal flat geometry.
# The flat comparison is therefore needed only in a window made of the difference of a
# cell's own shapes, boxes around its texts that differ, the extent of placements found
# in one layout alone, and the windows of differing children at each common placement.
class Windows:
    def __init__(self, reference, other, keys):
        self.sides = (reference, other)
        self.keys = keys
        self.windows = {}
        self.extents = {}

    def extent(self, side, name):
        if (id(side), name) not in self.extents:
            cell = side.cells[name]
            boxes = {}
            for key, index in side.layers.items():
                if not cell.bbox_per_layer(index).empty():
                    boxes[key] = index
            self.extents[(id(side), name)] = boxes
        return self.extents[(id(side), name)]

    def window(self, name):
        if name in self.windows:
            return self.windows[name]
        reference, other = self.sides
        cells = (reference.cells.get(name), other.cells.get(name))
        regions = collections.defaultdict(db.Region)

        # OWN SHAPES AND TEXTS
        for key in self.keys:
            difference = reference.local_region(cells[0], key) ^ other.local_region(cells[1], key)
            if not difference.is_empty():
                regions[key] += difference
            texts = (reference.local_texts(cells[0], key), other.local_texts(cells[1], key))
            for string, x, y in (texts[0] - texts[1]) + (texts[1] - texts[0]):
                regions[key].insert(point_box(x, y))

        # PLACEMENTS IN ONE LAYOUT ALONE
        placements = (reference.instances(cells[0]), other.instances(cells[1]))
        for side, own, theirs in ((reference, placements[0], placements[1]),
                                  (other, placements[1], placements[0])):
            for key, arrays in own.items():
                for array in arrays[len(theirs.get(key, ())):]:
                    for layer, index in self.extent(side, key[0]).items():
                        regions[layer].insert(array.bbox_per_layer(side.layout, index))

        # COMMON PLACEMENTS OF DIFFERING CHILDREN
        for key, arrays in placements[0].items():
            common = min(len(arrays), len(placements[1].get(key, ())))
            inner = self.window(key[0]) if common else {}
            for array in arrays[:common] if inner else ():
                for transformation in array.each_cplx_trans():
                    for layer, region in inner.items():
                        regions[layer] += region.transformed(transformation)

        window = {key: region.merged() for key, region in regions.items() if not region.is_empty()}
        self.windows[name] = window
        return window


def compare(reference_path, other_path, names):
    reference = Side(reference_path)
    other = Side(other_path)
    if abs(reference.layout.dbu - other.layout.dbu) > 1e-12:
        raise CompareError(f"database units differ: {reference.layout.dbu} and {other.layout.dbu} um")
    if reference.top.name != other.top.name:
        raise CompareError(f"top cells differ: {reference.top.name} and {other.top.name}")
    keys = sorted(set(reference.layers) | set(other.layers))
    unknown = [key for key in keys if key not in names]
    if unknown:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown)
        raise CompareError(f"layers not in the kit's layer table: {listed}")
    windows = Windows(reference, other, keys).window(reference.top.name)

    # FLAT COMPARISON
    # Shapes are taken where the window's boxes touch and clipped to the window, which
    # holds every difference, so the XOR of the clipped regions is the whole difference.
    rows = []
    unit = reference.layout.dbu ** 2
    for key in keys:
        area = 0.0
        text_changes = 0
        window = windows.get(key)
        if window is not None:
            search = db.Region()
            for polygon in window.each():
                search.insert(polygon.bbox())
            search.merge()
            shapes = (reference.flat(key, search, False) & window) ^ (other.flat(key, search, False) & window)
            area = shapes.area() * unit
            texts = (reference.flat(key, search, True), other.flat(key, search, True))
            text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        rows.append((key, names[key], area, text_changes))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("reference")
    parser.add_argument("other")
    default_layers = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                  "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    parser.add_argument("--layers", default=default_layers, help="the kit's layer properties (.lyp)")
    arguments = parser.parse_args()

    start = time.time()
    try:
        names = kit_layers(arguments.layers)
        rows = compare(arguments.reference, arguments.other, names)
    except CompareError as error:
        print(f"gds_masks: {error}")
        return 2

    print(f"reference {arguments.reference}")
    print(f"compared  {arguments.other}")
    differing = []
    masks = set()
    for (layer, datatype), name, area, text_changes in rows:
        state = "same"
        if area > 0 or text_changes:
            differing.append((name, layer, datatype))
            state = f"differs  area {area:.6f} um2, texts {text_changes}"
        if area > 0:
            masks.add(name.split(".")[0])
        print(f"{name:<24} {layer:>3}/{datatype:<3} {state}")

    print(f"{len(rows)} layers compared in {time.time() - start:.0f} s, {len(differing)} differ")
    print("layers that differ: " + (", ".join(f"{name} ({layer}/{datatype})" for name, layer, datatype
                                               in differing) or "none"))
    # A mask takes the kit's layer name without the purpose (Metal5 for Metal5.drawing),
    # and a layer whose texts alone differ changes no mask.
    print("masks that differ: " + (", ".join(sorted(masks)) or "none"))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"gds_masks: failed: {error!r}")
        sys.exit(3)
