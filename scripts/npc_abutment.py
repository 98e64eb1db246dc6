#!/usr/bin/env python3
# NPC spacing between abutting cells

import argparse
import collections
import os
import re
import sys

import klayout.db as db

NPC_LAYER = (95, 20)
NPC_SPACING = 0.27


def fail(message):
    print(f"npc abutment: {message}", file=sys.stderr)
    sys.exit(1)


# Read cell widths
def read_sizes(lef_path):
    text = open(lef_path).read()
    sizes = {}
    for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = float(size.group(1))
    if not sizes:
        fail(f"no cell sizes in {lef_path}")
    return sizes


# Count the masters that the layout places
def read_masters(def_path):
    counts = collections.Counter()
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.strip().startswith("- "):
            fields = line.split()
            if len(fields) < 3:
                fail(f"unparsed component line: {line.strip()}")
            counts[fields[2]] += 1
    if not counts:
        fail(f"no components in {def_path}")
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd"))
arguments = parser.parse_args()
for path in [arguments.def_file, arguments.kit]:
    if not os.path.exists(path):
        fail(f"{path} does not exist")

sizes = read_sizes(os.path.join(arguments.kit, "lef/sky130_fd_sc_hd.lef"))
used = read_masters(arguments.def_file)
layout = db.Layout()
layout.read(os.path.join(arguments.kit, "gds/sky130_fd_sc_hd.gds"))
npc = layout.layer(*NPC_LAYER)
dbu = layout.dbu
reach = int(round(NPC_SPACING / dbu))

# Collect NPC near the side edges
shapes = {}
for cell in layout.each_cell():
    if cell.name not in used or cell.name not in sizes:
        continue
    region = db.Region(cell.begin_shapes_rec(npc))
    region.merge()
    if region.is_empty():
        continue
    width = int(round(sizes[cell.name] / dbu))
    box = region.bbox()
    shapes[cell.name] = (region, width, box.left < reach, width - box.right < reach)
print(f"npc abutment: {len(shapes)} placed masters carry NPC, of {len(used)}")


def oriented(name, mirrored):
    region, width, near_left, near_right = shapes[name]
    if mirrored:
        region = region.transformed(db.Trans(db.Trans.M90, width, 0))
        near_left, near_right = near_right, near_left
    return region, width, near_left, near_right


# Abut every pair in both orientations
pairs = []
involved = collections.Counter()
for left in sorted(shapes):
    for left_mirrored in (False, True):
        left_region, left_width, _, left_near = oriented(left, left_mirrored)
        if not left_near:
            continue
        seam = db.Region(db.Box(left_width - reach, -100000, left_width + reach, 100000))
        for right in sorted(shapes):
            for right_mirrored in (False, True):
                right_region, _, right_near, _ = oriented(right, right_mirrored)
                if not right_near:
                    continue
                joined = left_region + right_region.moved(left_width, 0)
                markers = joined.space_check(reach).polygons().interacting(seam)
                if markers.count():
                    pairs.append((left, left_mirrored, right, right_mirrored))
                    involved[left] += 1
                    involved[right] += 1

# Report the pairs and the masters that cover them
for left, left_mirrored, right, right_mirrored in pairs:
    print(f"npc abutment: {left}{' (FN)' if left_mirrored else ''} | {right}{' (FN)' if right_mirrored else ''}")
print(f"npc abutment: {len(pairs)} abutting pairs break npc.2")
# Pick masters greedily until every pair has one
cover = []
for name, _ in involved.most_common():
    if all(left in cover or right in cover for left, _, right, _ in pairs):
        break
    if any(name in (left, right) and left not in cover and right not in cover for left, _, right, _ in pairs):
        cover.append(name)
for name in cover:
    print(f"npc abutment: pad {name} ({involved[name]} pairs, {used[name]} placed)")
