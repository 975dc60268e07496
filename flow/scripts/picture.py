#!/usr/bin/env python3
import argparse

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

view = klay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# LAYERS SHOWN
# Cell interiors are left out and the routing layers kept, with the supply straps on top.
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"picture: {args.out}, {args.width} x {height} pixels")
