#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--map", dest="layer_map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH ABSTRACTS
# Every path is made absolute and LEF files beside the DEF are not picked up: relative LEF paths would be
# taken from the DEF's folder, and a layout read from elsewhere then loses its vias with only a warning.
options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.abspath(args.layer_map)
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.produce_pin_names = False
options.lefdef_config = lefdef

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top.name != args.top:
    sys.exit(f"merge_gds: top cell is {top.name}, expected {args.top}")

# DRAWN CELLS
# The abstracts of cells and macros are emptied and the kit's drawn cells of the same names take their place.
via_cells = set()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        via_cells.add(instance.cell.cell_index())
abstract_cells = [
    cell.cell_index()
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in via_cells
]
for index in abstract_cells:
    layout.cell(index).clear()

gds_options = kdb.LoadLayoutOptions()
gds_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, gds_options)

# Empty cells left behind are abstracts that no GDS supplied; the SRAMs' own empty placeholder cells are fine.
missing = []
for index in abstract_cells:
    cell = layout.cell(index)
    if cell.is_empty() and cell.parent_cells() > 0 and not cell.name.startswith("RM_IHPSG13_"):
        missing.append(cell.name)
if missing:
    sys.exit("merge_gds: no drawn view of " + ", ".join(sorted(missing)))

# Cells of the libraries that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Without timestamps, a rebuild writes the same bytes.
save_options = kdb.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"merge_gds: {args.out}, {sum(1 for _ in top.each_inst())} instances")
