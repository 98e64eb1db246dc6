# Cut nets at the pins that leave them

import argparse
import re
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIA_LAYERS = {"L1M1": "li1", "M1M2": "met1", "M2M3": "met2", "M3M4": "met3", "M4M5": "met4"}


def parse_elements(routing):
    """Split a net's routing into elements of (text, kind, layer, points, via)."""
    elements = []
    for text in re.split(r"\s+NEW\s+", routing.strip()):
        tokens = text.split()
        layer = tokens[0]
        points = []
        via = None
        rect = False
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif tokens[index] == "RECT":
                rect = True
                index = tokens.index(")", index) + 1
            else:
                via = tokens[index]
                index += 1
        if via is not None and len(points) == 1:
            bottom = VIA_LAYERS.get(via[:4])
            if bottom is None:
                sys.exit(f"eco2_trim: unknown via {via}")
            elements.append({"text": text, "kind": "via", "layer": bottom, "points": points, "via": via})
        elif rect or len(points) == 1:
            elements.append({"text": text, "kind": "patch", "layer": layer, "points": points})
        elif len(points) == 2 and via is None:
            elements.append({"text": text, "kind": "segment", "layer": layer, "points": points})
        else:
            sys.exit(f"eco2_trim: can't read routing element '{text}'")
    return elements


def nodes(element):
    if element["kind"] == "via":
        top = LAYERS[LAYERS.index(element["layer"]) + 1]
        point = element["points"][0]
        return [(element["layer"], point), (top, point)]
    return [(element["layer"], point) for point in element["points"]]


def touches(element, node):
    layer, (x, y) = node
    if element["kind"] == "segment":
        if element["layer"] != layer:
            return False
        (x1, y1), (x2, y2) = element["points"]
        return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)
    return node in nodes(element)


HALF_WIDTH = 70


def place_box(location, orient, size, box):
    """Return a master's box placed at a DEF location and orientation."""
    (x, y), (width, height) = location, size
    x1, y1, x2, y2 = box
    if orient in ("R0", "N"):
        return (x + x1, y + y1, x + x2, y + y2)
    if orient in ("MX", "FS"):
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient in ("MY", "FN"):
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient in ("R180", "S"):
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    sys.exit(f"eco2_trim: orientation {orient} is not handled")


def overlaps(element, layer, box):
    x1, y1, x2, y2 = (box[0] - HALF_WIDTH, box[1] - HALF_WIDTH, box[2] + HALF_WIDTH, box[3] + HALF_WIDTH)
    if element["kind"] == "segment":
        if element["layer"] != layer:
            return False
        (a, b), (c, d) = element["points"]
        return min(a, c) <= x2 and max(a, c) >= x1 and min(b, d) <= y2 and max(b, d) >= y1
    return any(node[0] == layer and x1 <= node[1][0] <= x2 and y1 <= node[1][1] <= y2 for node in nodes(element))


def components(elements):
    groups = list(range(len(elements)))

    def root(index):
        while groups[index] != index:
            groups[index] = groups[groups[index]]
            index = groups[index]
        return index

    for index, element in enumerate(elements):
        for other_index in range(index + 1, len(elements)):
            other = elements[other_index]
            if any(touches(other, node) for node in ends_of(element)) or any(touches(element, node) for node in ends_of(other)):
                groups[root(index)] = root(other_index)
    return len({root(index) for index in range(len(elements))})


def ends_of(element):
    if element["kind"] == "segment":
        return [(element["layer"], point) for point in element["points"]]
    return nodes(element)


def on_shape(node, shapes):
    layer, (x, y) = node
    return any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for shape_layer, box, _ in shapes)


def trim(elements, cut_shapes, kept_shapes):
    """Drop the wiring on the cut pins' shapes and the wire left dangling."""
    removed = [element for element in elements if any(overlaps(element, layer, box) for layer, box, _ in cut_shapes)]
    kept = [element for element in elements if element not in removed]
    pins_with_wire = {pin for layer, box, pin in cut_shapes if any(overlaps(element, layer, box) for element in elements)}

    # Prune wire that no longer leads anywhere
    # An end on a kept pin's shape is a terminal. Any other end that touches no
    # other element is dangling.
    while True:
        dangling = []
        for element in kept:
            if element["kind"] == "patch":
                continue
            for end in ends_of(element):
                if on_shape(end, kept_shapes):
                    continue
                if not any(other is not element and touches(other, end) for other in kept):
                    dangling.append(element)
                    break
        if not dangling:
            break
        kept = [element for element in kept if element not in dangling]
        removed.extend(dangling)
    return kept, removed, pins_with_wire


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cuts", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cuts = {}
    keeps = {}
    for line in open(arguments.cuts):
        if line.strip():
            kind, net, inst, pin, layer, x, y, orient, width, height, *box = line.split()
            placed = place_box((int(x), int(y)), orient, (int(width), int(height)), tuple(int(value) for value in box))
            (cuts if kind == "cut" else keeps).setdefault(net, []).append((layer, placed, f"{inst}/{pin}"))
    text = open(arguments.def_path).read()

    for net, boxes in sorted(cuts.items()):
        pattern = re.compile(r"^(\s*- " + re.escape(net) + r" .*?)(\+ ROUTED .*?) ;\s*$", flags=re.M | re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"eco2_trim: no routed entry for net {net}")
        elements = parse_elements(match.group(2)[len("+ ROUTED"):])
        kept, removed, reached = trim(elements, boxes, keeps.get(net, []))
        pins = {pin for _, _, pin in boxes}
        if len(reached) != len(pins):
            sys.exit(f"eco2_trim: {net}: no wire found on {sorted(pins - reached)}")
        if kept and components(kept) != 1:
            sys.exit(f"eco2_trim: {net}: the wire left after the cut falls apart")
        if kept:
            lines = ["+ ROUTED " + kept[0]["text"]] + ["NEW " + element["text"] for element in kept[1:]]
            routing = "\n      ".join(lines) + " ;"
        else:
            routing = ";"
        text = text[:match.start(2)] + routing + text[match.end():]
        print(f"eco2_trim: {net}: {len(pins)} pins cut, {len(removed)} of {len(elements)} routing elements removed")

    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    main()
