#!/usr/bin/env python3
"""Draw the cells of an ECO in its layout: the die with the new cells marked, and a window around them."""
import argparse
import json
import os
import subprocess
import sys
import tempfile

DUMP = r'''
import json, odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
marked = set(json.load(open(sys.argv[3])))
micron = block.getDbUnitsPerMicron()
def box(b):
    return [b.xMin() / micron, b.yMin() / micron, b.xMax() / micron, b.yMax() / micron]
core = [[p.getX() / micron, p.getY() / micron] for p in block.getCoreAreaPolygon().getPoints()]
macros, cells, new = [], [], []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(box(inst.getBBox()))
    elif master.getType() == "CORE":
        (new if inst.getName() in marked or inst.getName().startswith("eco_") else cells).append(box(inst.getBBox()))
json.dump({"die": box(block.getDieArea()), "core": core, "macros": macros, "cells": cells, "new": new},
          open(sys.argv[2], "w"))
'''

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--patch", required=True, help="the ECO's patch.json, for the names of its new flip-flops")
parser.add_argument("--out", required=True, help="picture of the whole die")
parser.add_argument("--zoom", required=True, help="picture of the window around the new cells")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--margin", type=float, default=6.0, help="um around the new cells in the window")
args = parser.parse_args()

names = [register["name"] for register in json.load(open(args.patch))["added_registers"]]
with tempfile.TemporaryDirectory() as folder:
    script = os.path.join(folder, "dump.py")
    data = os.path.join(folder, "shapes.json")
    marked = os.path.join(folder, "marked.json")
    open(script, "w").write(DUMP)
    json.dump(names, open(marked, "w"))
    subprocess.run(["openroad", "-python", "-exit", script, args.odb, data, marked], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    shapes = json.load(open(data))
if len(shapes["new"]) < len(names):
    sys.exit(f"eco_picture: {len(shapes['new'])} new cells found, fewer than the {len(names)} new flip-flops")

import klayout.db as kdb
import klayout.lay as klay

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, name in enumerate(("outline", "macro", "cell", "new", "mark"), 1)}
top.shapes(layers["outline"]).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in shapes["core"]]))
for x0, y0, x1, y1 in shapes["macros"]:
    top.shapes(layers["macro"]).insert(kdb.DBox(x0, y0, x1, y1))
for x0, y0, x1, y1 in shapes["cells"]:
    top.shapes(layers["cell"]).insert(kdb.DBox(x0, y0, x1, y1))
for x0, y0, x1, y1 in shapes["new"]:
    top.shapes(layers["new"]).insert(kdb.DBox(x0, y0, x1, y1))
    # a ring that stays visible on the whole-die picture
    top.shapes(layers["mark"]).insert(kdb.DPolygon(kdb.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2)).round_corners(0, 2, 16))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, colour, pattern in ((1, 0x000000, 1), (3, 0xb0b8c8, 0), (2, 0x808080, 0), (5, 0xe03030, 1), (4, 0xe03030, 0)):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

view.zoom_fit()
die = shapes["die"]
view.save_image(args.out, args.width, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))

x0 = min(b[0] for b in shapes["new"]) - args.margin
y0 = min(b[1] for b in shapes["new"]) - args.margin
x1 = max(b[2] for b in shapes["new"]) + args.margin
y1 = max(b[3] for b in shapes["new"]) + args.margin
view.zoom_box(kdb.DBox(x0, y0, x1, y1))
view.save_image(args.zoom, args.width, int(args.width * (y1 - y0) / (x1 - x0)))
print(f"eco_picture: {len(shapes['new'])} new cells in a window of {x1 - x0:.1f} x {y1 - y0:.1f} um, "
      f"{args.out}, {args.zoom}", file=sys.stderr)
