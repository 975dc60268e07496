#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--gds")
parser.add_argument("--top-signal-layer", default="Metal5")
parser.add_argument("--chip-layers", default="TopVia2,TopMetal2")
args = parser.parse_args()

# GDS numbers of the kit's layers above the signal range
GDS_LAYERS = {"TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134}
SUPPLY_NETS = {"VDD", "VSS"}

chip_layers = set(args.chip_layers.split(","))
faults = []

# LAYER ORDER
layers = []
via_layers = {}
with open(args.tech_lef) as lef:
    current_via = None
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and current_via is None and words[1] not in layers:
            layers.append(words[1])
        elif len(words) >= 2 and words[0] == "VIA":
            current_via = words[1]
            via_layers[current_via] = set()
        elif current_via and len(words) >= 2 and words[0] == "LAYER":
            via_layers[current_via].add(words[1])
        elif current_via and words[:1] == ["END"] and words[1:2] == [current_via]:
            current_via = None
if args.top_signal_layer not in layers:
    sys.exit(f"top_layers: {args.top_signal_layer} is not a layer of {args.tech_lef}")
above = set(layers[layers.index(args.top_signal_layer) + 1 :])

# DEF
with open(args.def_file) as handle:
    text = handle.read()

for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+VIARULE.*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M | re.S):
    via_layers[match.group(1)] = {match.group(2), match.group(3), match.group(4)}


def section(name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


def statements(body):
    return [entry.strip() for entry in re.split(r";\s*\n", body) if entry.strip().startswith("-")]


def used_layers(statement):
    found = set()
    for word in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|\+ LAYER|\+ POLYGON|\+ RECT)\s+(\S+)", statement):
        found.add(word)
    for word in re.findall(r"\)\s+(\w+)", statement):
        found |= via_layers.get(word, set())
    return found


for statement in statements(section("NETS")):
    name = statement.split()[1]
    high = used_layers(statement) & above
    if high:
        faults.append(f"signal net {name} uses {', '.join(sorted(high))}")

for statement in statements(section("PINS")):
    name = statement.split()[1]
    if "+ USE POWER" in statement or "+ USE GROUND" in statement:
        high = used_layers(statement) & chip_layers
    else:
        high = used_layers(statement) & above
    if high:
        faults.append(f"pin {name} on {', '.join(sorted(high))}")

for statement in statements(section("SPECIALNETS")):
    name = statement.split()[1]
    high = used_layers(statement) & chip_layers
    if high:
        faults.append(f"supply net {name} uses {', '.join(sorted(high))}")

print(f"top_layers: {args.def_file} read, signals allowed up to {args.top_signal_layer}")

# GDS
if args.gds:
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name in chip_layers:
            if info.layer == GDS_LAYERS.get(name) and not top.begin_shapes_rec(index).at_end():
                faults.append(f"GDS has shapes on {name} ({info.layer}/{info.datatype})")
        if info.layer in {GDS_LAYERS[name] for name in above if name in GDS_LAYERS}:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_text() and shape.text_string not in SUPPLY_NETS:
                    faults.append(f"GDS labels {shape.text_string} on {info.layer}/{info.datatype}")
                shapes.next()
    print(f"top_layers: {args.gds} read, {', '.join(sorted(chip_layers))} must be empty")

for fault in faults[:50]:
    print(f"top_layers: {fault}")
if faults:
    print(f"top_layers: FAIL, {len(faults)} faults")
    sys.exit(1)
print("top_layers: PASS")
