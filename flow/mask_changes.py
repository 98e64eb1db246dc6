#!/usr/bin/env python3
# Mask changes between two releases

import argparse
import os
import sys
import time

try:
    import klayout.db as db
except ImportError:
    sys.exit("mask_changes: the klayout Python module is missing, run this with $PYTHON_EXE")

# Layers a metal-only change may touch
METAL_LAYERS = {(67, 44)}
for number in range(68, 73):
    METAL_LAYERS |= {(number, 20), (number, 16), (number, 5)}
    if number < 72:
        METAL_LAYERS.add((number, 44))

# Layers without a mask of their own
MARKER_NUMBERS = {81, 83, 235, 236}

# Layer names
DRAWING_NAMES = {
    11: "ldntm", 18: "hvtr", 22: "cfom", 33: "cp1m", 61: "nsm", 64: "nwell", 65: "diff", 66: "poly",
    67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5", 74: "rdl", 75: "hvi",
    76: "pad", 79: "urpm", 80: "tunm", 82: "npn", 86: "rpm", 95: "npc", 125: "hvntm",
}
PURPOSE_NAMES = {16: "pin", 5: "label"}
SPECIAL_NAMES = {
    (64, 18): "dnwell", (64, 44): "pwell", (64, 59): "pwell.label", (122, 16): "pwell.pin",
    (65, 44): "tap", (65, 6): "diff.label", (66, 9): "poly.gate", (66, 13): "poly.res",
    (66, 15): "poly.short", (66, 83): "poly.model", (66, 44): "licon1", (67, 44): "mcon",
    (68, 44): "via", (69, 44): "via2", (70, 44): "via3", (71, 44): "via4",
    (78, 44): "hvtp", (93, 44): "nsdm", (94, 20): "psdm", (125, 44): "lvtn", (89, 44): "capm",
    (97, 44): "cap2m", (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop",
    (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 23): "areaid.diode",
    (83, 44): "text", (235, 4): "prBoundary", (235, 0): "boundary", (236, 0): "boundary",
}


class Parser(argparse.ArgumentParser):
    # Exit 1 on a bad command line, like every other failure to run
    def error(self, message):
        self.print_usage(sys.stderr)
        sys.exit("mask_changes: " + message)


def layer_name(key):
    if key in SPECIAL_NAMES:
        return SPECIAL_NAMES[key]
    number, datatype = key
    if number not in DRAWING_NAMES:
        return "-"
    if datatype == 20:
        return DRAWING_NAMES[number]
    if datatype in PURPOSE_NAMES:
        return DRAWING_NAMES[number] + "." + PURPOSE_NAMES[datatype]
    return "-"


def layer_class(key):
    if key in METAL_LAYERS:
        return "metal"
    if key[0] in MARKER_NUMBERS or layer_name(key) == "-":
        return "marker"
    return "base"


def read_layout(label, path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("mask_changes: cannot read the %s GDS %s: %s" % (label, path, str(error).strip()))
    print("mask_changes: read %s (%d cells, %d layers)" % (path, layout.cells(), len(layout.layer_indexes())),
          flush=True)
    return layout


def shape_kinds(layout):
    """Return the layers of a layout that hold polygons and those that hold labels."""
    polygons = set()
    labels = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            if any(True for _ in shapes.each(db.Shapes.STexts)):
                labels.add(key)
            if any(True for _ in shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths)):
                polygons.add(key)
    return polygons, labels


def deep_region(layout, top, key, store):
    layer = layout.find_layer(*key)
    if layer is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(layer), store)


def deep_label_boxes(layout, top, key, store):
    layer = layout.find_layer(*key)
    if layer is None:
        return db.Region()
    return db.Texts(top.begin_shapes_rec(layer), store).polygons(1)


def main():
    parser = Parser(description="Per-layer XOR of two GDS releases and the metal-only verdict.")
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the ECO release")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR (default 4)")
    args = parser.parse_args()
    if args.threads < 1:
        parser.error("--threads must be at least 1")
    start = time.time()

    # Remove a stale report
    # A report left from an earlier run must never be read as this run's verdict.
    if os.path.exists(args.report):
        os.remove(args.report)

    # Read both streams
    for label, path in (("before", args.before), ("after", args.after)):
        if not os.path.isfile(path):
            sys.exit("mask_changes: the %s GDS %s does not exist" % (label, path))
    before = read_layout("before", args.before)
    after = read_layout("after", args.after)
    if before.dbu != after.dbu:
        sys.exit("mask_changes: the database units differ (%g and %g um)" % (before.dbu, after.dbu))

    # Find the common top cell
    before_tops = {cell.name for cell in before.top_cells()}
    after_tops = {cell.name for cell in after.top_cells()}
    common = sorted(before_tops & after_tops)
    if len(common) != 1:
        sys.exit("mask_changes: need exactly one common top cell, found %d (before: %s, after: %s)"
                 % (len(common), " ".join(sorted(before_tops)) or "none", " ".join(sorted(after_tops)) or "none"))
    top_name = common[0]
    before_top = before.cell(top_name)
    after_top = after.cell(top_name)

    # List the layers of either file
    before_polygons, before_labels = shape_kinds(before)
    after_polygons, after_labels = shape_kinds(after)
    keys = set()
    for layout in (before, after):
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    print("mask_changes: comparing %d layers of %s with %d threads" % (len(keys), top_name, args.threads), flush=True)

    # XOR each layer
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for index, key in enumerate(keys, 1):
        layer_start = time.time()
        polygons = 0
        if key in before_polygons or key in after_polygons:
            xor = deep_region(before, before_top, key, store) ^ deep_region(after, after_top, key, store)
            polygons = xor.count()
            # Rejoin pieces that the hierarchical XOR left in separate cells
            if polygons:
                polygons = xor.flatten().merged().count()
        labels = 0
        if key in before_labels or key in after_labels:
            xor = (deep_label_boxes(before, before_top, key, store)
                   ^ deep_label_boxes(after, after_top, key, store))
            labels = xor.count()
        rows.append((key, polygons, labels))
        print("mask_changes: [%d/%d] %d/%d %s: %d polygons, %d labels differ (%.1f s)"
              % (index, len(keys), key[0], key[1], layer_name(key), polygons, labels, time.time() - layer_start),
              flush=True)
    elapsed = time.time() - start

    # Judge the change
    changed = [key for key, polygons, labels in rows if polygons or labels]
    base_changed = [key for key in changed if layer_class(key) != "metal"]
    if base_changed:
        verdict = "NOT metal only: %d layers below mcon differ: %s" % (
            len(base_changed), ", ".join("%d/%d %s" % (key[0], key[1], layer_name(key)) for key in base_changed))
    else:
        verdict = "metal only: no layer below mcon differs"

    # Write the report
    lines = [
        "Mask changes of %s" % top_name,
        "",
        "Before: %s" % os.path.abspath(args.before),
        "After: %s" % os.path.abspath(args.after),
        "Compared: %d layers of the flattened top cell, %d threads, %.0f s" % (len(keys), args.threads, elapsed),
        "Differing layers: %s" % (" ".join("%d/%d" % key for key in changed) or "none"),
        "",
        "%-8s %-18s %-7s %-10s %9s %7s" % ("Layer", "Name", "Class", "Below mcon", "Polygons", "Labels"),
    ]
    for key, polygons, labels in rows:
        below = "no" if layer_class(key) == "metal" else "yes"
        lines.append("%-8s %-18s %-7s %-10s %9d %7d"
                     % ("%d/%d" % key, layer_name(key), layer_class(key), below, polygons, labels))
    lines += [
        "",
        "Polygons counts the polygons of the merged XOR of the flattened layer. Labels counts the text labels",
        "that have no label at the same position in the other file, and label strings are not compared.",
        "A layer differs when either count is not zero.",
        "Layers of class marker (boundaries, area identifiers, text and unnamed layers) are neither mask layers",
        "below mcon nor metal layers. They are treated as below mcon, so a change to them fails the verdict.",
        "",
        verdict,
    ]
    with open(args.report + ".tmp", "w") as report:
        report.write("\n".join(lines) + "\n")
    os.replace(args.report + ".tmp", args.report)

    print("mask_changes: %d of %d layers differ, run time %.0f s" % (len(changed), len(keys), elapsed))
    print("mask_changes: " + verdict)
    print("mask_changes: wrote " + args.report)
    return 1 if base_changed else 0


if __name__ == "__main__":
    sys.exit(main())
