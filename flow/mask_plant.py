#!/usr/bin/env python3
# Planted mask change

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("mask_plant: the klayout Python module is missing, run this with $PYTHON_EXE")

# Rectangle side and search step in um
SIDE = 2.0
STEP = 25.0


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one extra rectangle on a layer.")
    parser.add_argument("--in", dest="source", required=True, help="GDS to copy")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--layer", required=True, help="layer/datatype of the rectangle, such as 66/20")
    args = parser.parse_args()

    # Parse the layer
    try:
        number, datatype = (int(field) for field in args.layer.split("/"))
    except ValueError:
        sys.exit("mask_plant: --layer must be layer/datatype, not %s" % args.layer)
    if os.path.abspath(args.source) == os.path.abspath(args.out):
        sys.exit("mask_plant: --out must differ from --in")

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.source)
    except RuntimeError as error:
        sys.exit("mask_plant: cannot read %s: %s" % (args.source, str(error).strip()))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("mask_plant: %s has %d top cells, expected one" % (args.source, len(tops)))
    top = tops[0]
    layer = layout.layer(number, datatype)

    # Find an empty spot on the layer
    # The rectangle must touch nothing on its layer, so the XOR shows it as exactly one polygon.
    area = top.dbbox()
    spot = None
    y = area.bottom + STEP
    while spot is None and y + SIDE < area.top:
        x = area.left + STEP
        while x + SIDE < area.right:
            box = db.DBox(x, y, x + SIDE, y + SIDE)
            if top.begin_shapes_rec_touching(layer, box.enlarged(1.0)).at_end():
                spot = box
                break
            x += STEP
        y += STEP
    if spot is None:
        sys.exit("mask_plant: no empty spot on %s in %s" % (args.layer, top.name))

    # Add the rectangle and write the copy
    top.shapes(layer).insert(spot)
    print("mask_plant: added %s on %s in %s" % (spot, args.layer, top.name), flush=True)
    layout.write(args.out)
    print("mask_plant: wrote " + args.out, flush=True)


if __name__ == "__main__":
    main()
