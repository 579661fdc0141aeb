#!/usr/bin/env python3
import argparse
import csv
import sys

import klayout.db as kdb
import klayout.lay as klay

BANDS = 8
TILE = 4.0
COLOURS = [0x2040a0, 0x2070c0, 0x30a0c0, 0x40b080, 0x90c040, 0xe0c030, 0xe08020, 0xc02020]

parser = argparse.ArgumentParser()
parser.add_argument("--rail", required=True, help="signoff ir/RAIL.voltage.csv")
parser.add_argument("--supply", type=float, required=True, help="ideal rail voltage (0.63 for VDD, 0 for VSS)")
parser.add_argument("--limit", type=float, default=0.03, help="drop limit as a fraction of 0.63 V")
parser.add_argument("--sources", default="", help="feed points as x,y;x,y in um, drawn as crosses")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# worst drop per tile
tiles = {}
with open(args.rail) as handle:
    for row in csv.DictReader(handle):
        x, y = float(row["X location"]), float(row["Y location"])
        drop = abs(float(row["Voltage"]) - args.supply)
        key = (int(x // TILE), int(y // TILE))
        if drop > tiles.get(key, -1.0):
            tiles[key] = drop
if not tiles:
    sys.exit(f"drop_map: no nodes in {args.rail}")

limit = args.limit * 0.63
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop")
layers = [layout.layer(band + 1, 0) for band in range(BANDS)]
marks = layout.layer(20, 0)
for (i, j), drop in tiles.items():
    band = min(BANDS - 1, int(BANDS * drop / limit))
    top.shapes(layers[band]).insert(kdb.DBox(i * TILE, j * TILE, (i + 1) * TILE, (j + 1) * TILE))
for point in filter(None, args.sources.split(";")):
    x, y = (float(value) for value in point.split(","))
    top.shapes(marks).insert(kdb.DBox(x - 2.5, y - 0.4, x + 2.5, y + 0.4))
    top.shapes(marks).insert(kdb.DBox(x - 0.4, y - 2.5, x + 0.4, y + 2.5))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for band in range(BANDS):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{band + 1}/0@1"
    properties.fill_color = COLOURS[band]
    properties.frame_color = COLOURS[band]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = klay.LayerPropertiesNode()
properties.source = "20/0@1"
properties.fill_color = 0x000000
properties.frame_color = 0x000000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(args.out, args.width, int(args.width * box.height() / box.width()))

worst = sorted(tiles.items(), key=lambda item: -item[1])[:5]
for (i, j), drop in worst:
    print(f"drop_map: {1000 * drop:.2f} mV ({100 * drop / 0.63:.2f} %) in the tile at "
          f"x {i * TILE:.0f}-{(i + 1) * TILE:.0f} um, y {j * TILE:.0f}-{(j + 1) * TILE:.0f} um")
print(f"drop_map: {len(tiles)} tiles of {TILE} um, {BANDS} bands of {1000 * limit / BANDS:.2f} mV up to "
      f"{1000 * limit:.1f} mV, {args.out}")
