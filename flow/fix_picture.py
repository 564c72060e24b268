#!/usr/bin/env python3
"""Picture of a metal-only fix: the wiring of M1 to M4 around the change, with the shapes that the fix
added and removed against its release, and the cells whose pins the map moved.

usage: fix_picture.py RELEASE.gds FIX.gds FIX.def MAP.tsv MASK_REPORT IMAGE --lef LEF...
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("release_gds")
parser.add_argument("fix_gds")
parser.add_argument("fix_def")
parser.add_argument("map")
parser.add_argument("mask_report")
parser.add_argument("image")
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"fix picture: FAIL {text}")


# the changed area from the mask comparison, with a margin
boxes = []
for line in open(args.mask_report):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 8 and fields[6] not in ("-", "box um"):
        boxes.append([float(value) for value in fields[6].split()])
if not boxes:
    fail(f"no changed layer in {args.mask_report}")
margin = 3.0
area = db.DBox(min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
               max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)

METALS = [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40)]
VIAS = [("V1", 21), ("V2", 25), ("V3", 35)]
GREYS = {"M1": 0xeeeeee, "M2": 0xdfe6f0, "M3": 0xe2edd9, "M4": 0xf0e3cf}


def regions(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    window = area.to_itype(layout.dbu)
    found = {}
    for name, number in METALS + VIAS:
        index = layout.find_layer(number, 0)
        region = db.Region()
        if index is not None:
            region = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
        found[name] = region
    return found, layout.dbu


release, dbu = regions(args.release_gds)
fix, _ = regions(args.fix_gds)

# cells whose pins the map moves, placed from the DEF and sized from the LEF
sizes = {}
macro = None
for path in args.lef:
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
mapped = set()
for line in open(args.map):
    fields = line.rstrip("\n").split("\t")
    if fields[0] in ("spare", "move"):
        mapped.add(fields[1])
cells = []
with open(args.fix_def) as handle:
    for line in handle:
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1) in mapped:
            width, height = sizes.get(match.group(2), (0.0, 0.0))
            x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
            cells.append((match.group(1).startswith("spare_"), db.DBox(x, y, x + width, y + height)))
if len(cells) != len(mapped):
    fail(f"{len(cells)} of the map's {len(mapped)} cells found in {args.fix_def}")

# drawing: unchanged metal in pale colours, added metal red, removed metal blue, cells outlined
picture = db.Layout()
picture.dbu = dbu
top = picture.create_cell("fix")
layers = []
for name, _ in METALS:
    index = picture.layer(db.LayerInfo(len(layers) + 1, 0, name))
    top.shapes(index).insert(fix[name] & release[name])
    layers.append((index, GREYS[name], 0, 1))
added = picture.layer(db.LayerInfo(100, 0, "added"))
removed = picture.layer(db.LayerInfo(101, 0, "removed"))
spares = picture.layer(db.LayerInfo(102, 0, "spares"))
design = picture.layer(db.LayerInfo(103, 0, "design cells"))
for name, _ in METALS + VIAS:
    top.shapes(added).insert(fix[name] - release[name])
    top.shapes(removed).insert(release[name] - fix[name])
for spare, box in cells:
    top.shapes(spares if spare else design).insert(box.to_itype(dbu))
layers += [(removed, 0x1f5fd0, 0, 2), (added, 0xd0201f, 0, 2), (design, 0x303030, 1, 3), (spares, 0x008000, 1, 3)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, colour, hollow, width in layers:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area)
view.save_image(args.image, 1200, int(1200 * area.height() / area.width()))
print(f"fix picture: {args.image}, {area.width():.1f} by {area.height():.1f} um at x {area.left:.1f}, "
      f"y {area.bottom:.1f}; {len(cells)} cells of the map outlined")
