#!/usr/bin/env python3
import argparse

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties, for the names of the drawn layers")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--wire-length", type=float, default=50.0, help="shortest corridor wire drawn, in um")
args = parser.parse_args()

source = kdb.Layout()
source.read(args.gds)
top = source.top_cell()
WIRE_LAYERS = ((10, 0), (50, 0))

# LAYER NAMES
# Taken from the kit's layer properties, so that the caption names what is drawn.
names = {}
kit_view = klay.LayoutView()
kit_view.load_layer_props(args.layers)
node = kit_view.begin_layers()
while not node.at_end():
    properties = node.current()
    names[(properties.source_layer, properties.source_datatype)] = properties.name.split(".")[0] if properties.name else ""
    node.next()
missing = [key for key in WIRE_LAYERS if not names.get(key)]
if missing:
    raise SystemExit(f"picture: no name for layers {missing} in {args.layers}")

# CELLS AND MACROS
# Standard cells are drawn as their outlines merged, fill and decap cells left out, and the SRAMs as outlined boxes.
picture = kdb.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
LOGIC, FLOPS, MACROS, WIRES, OUTLINE = 1, 2, 3, 4, 5
layers = {number: picture.layer(number, 0) for number in (LOGIC, FLOPS, MACROS, WIRES, OUTLINE)}

logic = kdb.Region()
flops = kdb.Region()
macros = 0
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA") or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(layers[MACROS]).insert(instance.bbox())
        macros += 1
    elif "sdf" in master or "dfr" in master:
        flops.insert(instance.bbox())
    else:
        logic.insert(instance.bbox())
canvas.shapes(layers[LOGIC]).insert(logic.merged())
canvas.shapes(layers[FLOPS]).insert(flops.merged())
canvas.shapes(layers[OUTLINE]).insert(top.bbox())
if macros == 0 or logic.is_empty():
    raise SystemExit("picture: no SRAM or no logic cell in the GDS")

# PASS-THROUGH CORRIDOR
# Its wires run upright between the adc_in and adc_out pins, whose labels give the corridor's span.
span = []
for index in source.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string.startswith(("adc_in[", "adc_out[")):
            span.append(shape.text_pos.x)
if not span:
    raise SystemExit("picture: no adc_in or adc_out pin label in the GDS")
left, right = min(span), max(span)
shortest = args.wire_length / source.dbu
for key in WIRE_LAYERS:
    for shape in top.shapes(source.find_layer(*key)).each():
        box = shape.bbox()
        if box.height() > shortest and box.left >= left and box.right <= right:
            canvas.shapes(layers[WIRES]).insert(box)

# DRAWING
# Layers are drawn in the order inserted, each over the one before, so the corridor wires lie under the logic and
# the outline on top.
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

def draw(number, fill, frame, width=1):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

draw(WIRES, 0x64B5F6, 0x64B5F6)
draw(LOGIC, 0x9CCC65, 0x9CCC65)
draw(FLOPS, 0x33691E, 0x33691E)
draw(MACROS, 0xD0D0D0, 0x202020, 2)
draw(OUTLINE, 0xFFFFFF, 0x000000)
node = view.begin_layers()
while not node.at_end():
    if node.current().source_layer == OUTLINE:
        properties = node.current()
        properties.dither_pattern = 1
        view.set_layer_properties(node, properties)
    node.next()

box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(args.out, args.width, height)
wire_names = " and ".join(names[key] for key in WIRE_LAYERS)
print(f"picture: {args.out}, {args.width} x {height} pixels, {macros} SRAMs outlined, corridor wires on {wire_names} "
      f"over {args.wire_length:g} um, TopMetal1 and TopMetal2 left out")
