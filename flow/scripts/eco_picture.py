#!/usr/bin/env python3
import argparse

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties, for the names of the drawn layers")
parser.add_argument("--added", help="cells that the ECO added, one name a line, repair cells included; a layout laid out "
                    "afresh has none")
parser.add_argument("--patch-prefix", default="", help="name prefix of the patch's own cells among the added")
parser.add_argument("--spares", required=True, help="spare cells, one a line with the name first")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--marker", type=float, default=4.0, help="side of the square drawn on each cell, in pixels")
parser.add_argument("--wire-length", type=float, default=50.0, help="shortest corridor wire drawn, in um")
args = parser.parse_args()

source = kdb.Layout()
source.read(args.gds)
top = source.top_cell()
WIRE_LAYERS = ((10, 0), (50, 0))

# LAYER NAMES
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
    raise SystemExit(f"eco_picture: no name for layers {missing} in {args.layers}")

# CELL LISTS
def read_names(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip()]

added = set(read_names(args.added)) if args.added else set()
spares = set(read_names(args.spares))
if (args.added and not added) or not spares:
    raise SystemExit(f"eco_picture: no added cell in {args.added} or no spare cell in {args.spares}")
both = added & spares
if both:
    raise SystemExit(f"eco_picture: {len(both)} cells are both added and spare, for example {sorted(both)[0]}")

# CELLS AND MACROS
# The GDS keeps each instance's DEF name as property 1, which is how the added and spare cells are found.
picture = kdb.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
LOGIC, FLOPS, MACROS, WIRES, OUTLINE, PATCH, SPARES = 1, 2, 3, 4, 5, 6, 7
layers = {number: picture.layer(number, 0) for number in (LOGIC, FLOPS, MACROS, WIRES, OUTLINE, PATCH, SPARES)}

box = top.dbbox()
height = int(args.width * box.height() / box.width())
half = round(args.marker * box.width() / args.width / source.dbu / 2)

def marker(instance):
    center = instance.bbox().center()
    return kdb.Box(center.x - half, center.y - half, center.x + half, center.y + half)

logic = kdb.Region()
flops = kdb.Region()
patch_markers = kdb.Region()
spare_markers = kdb.Region()
macros = 0
found = set()
patch_cells = 0
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA") or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    name = instance.property(1)
    if name in added:
        patch_markers.insert(marker(instance))
        found.add(name)
        patch_cells += name.startswith(args.patch_prefix)
    elif name in spares:
        spare_markers.insert(marker(instance))
        found.add(name)
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(layers[MACROS]).insert(instance.bbox())
        macros += 1
    elif "sdf" in master or "dfr" in master:
        flops.insert(instance.bbox())
    else:
        logic.insert(instance.bbox())
canvas.shapes(layers[LOGIC]).insert(logic.merged())
canvas.shapes(layers[FLOPS]).insert(flops.merged())
canvas.shapes(layers[PATCH]).insert(patch_markers.merged())
canvas.shapes(layers[SPARES]).insert(spare_markers.merged())
canvas.shapes(layers[OUTLINE]).insert(top.bbox())
if macros == 0 or logic.is_empty():
    raise SystemExit("eco_picture: no SRAM or no logic cell in the GDS")

# A list from another build of the level names cells that this layout does not hold.
absent = sorted((added | spares) - found)
if absent:
    raise SystemExit(f"eco_picture: {len(absent)} listed cells are not in {args.gds}, for example {absent[0]}")

# PASS-THROUGH CORRIDOR
span = []
for index in source.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string.startswith(("adc_in[", "adc_out[")):
            span.append(shape.text_pos.x)
if not span:
    raise SystemExit("eco_picture: no adc_in or adc_out pin label in the GDS")
left, right = min(span), max(span)
shortest = args.wire_length / source.dbu
for key in WIRE_LAYERS:
    for shape in top.shapes(source.find_layer(*key)).each():
        wire = shape.bbox()
        if wire.height() > shortest and wire.left >= left and wire.right <= right:
            canvas.shapes(layers[WIRES]).insert(wire)

# DRAWING
# Each layer is drawn over those before it in the list. The standing layout is pale, so that the markers stand out.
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

draw(LOGIC, 0xE3ECD9, 0xE3ECD9)
draw(FLOPS, 0xBCCBAE, 0xBCCBAE)
draw(WIRES, 0xCFD8E3, 0xCFD8E3)
draw(MACROS, 0xF0F0F0, 0x808080, 2)
draw(OUTLINE, 0xFFFFFF, 0x000000)
draw(SPARES, 0x2C7BB6, 0x08306B)
draw(PATCH, 0xD7191C, 0x7F0000)
node = view.begin_layers()
while not node.at_end():
    if node.current().source_layer == OUTLINE:
        properties = node.current()
        properties.dither_pattern = 1
        view.set_layer_properties(node, properties)
    node.next()

view.zoom_box(box)
view.save_image(args.out, args.width, height)
wire_names = " and ".join(names[key] for key in WIRE_LAYERS)
print(f"eco_picture: {args.out}, {args.width} x {height} pixels, {len(added)} added cells in red "
      f"({patch_cells} of the patch, {len(added) - patch_cells} from repair), {len(spares)} spare cells in blue, "
      f"each as a square of {2 * half * source.dbu:.0f} um, over {macros} SRAMs, logic, flops and corridor wires "
      f"on {wire_names} drawn pale")
