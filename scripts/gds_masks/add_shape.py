import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS file with one box added to its top cell.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 67/0")
    parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
    arguments = parser.parse_args()

    layer, datatype = (int(part) for part in arguments.layer.split("/"))
    left, bottom, right, top = (float(part) for part in arguments.box.split(","))
    layout = db.Layout()
    layout.read(arguments.input)
    cell = layout.top_cell()
    box = db.DBox(left, bottom, right, top).to_itype(layout.dbu)

    # The box must land where the layer is empty, so that the whole box is the difference.
    index = layout.find_layer(layer, datatype)
    if index is not None:
        shapes = db.RecursiveShapeIterator(layout, cell, index, box, False)
        if not shapes.at_end():
            print(f"add_shape: {arguments.layer} already has shapes at {arguments.box}")
            return 1
    else:
        index = layout.layer(layer, datatype)
    cell.shapes(index).insert(box)
    layout.write(arguments.output)
    print(f"add_shape: {arguments.output} has a box of {box.area() * layout.dbu ** 2:.6f} um2 on {arguments.layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
