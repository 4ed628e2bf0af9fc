#!/usr/bin/env python3
# ------------------------------------------------------------------
# stream_gds.py
# Routed DEF merged with the kit's cell layouts
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ==================================================================
# Reader options
# ==================================================================

# The technology's own layer map and pin datatypes, with every LEF given by
# its absolute path: the technology's relative paths count from the DEF's
# folder, and a LEF that is not found drops the vias with a warning only
technology = db.Technology()
technology.load(os.path.abspath(args.tech))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

# Cells take their layout from the kit's GDS, not from their LEF abstract
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.abspath(args.def_path), options)

# ==================================================================
# Top cell alone
# ==================================================================

source = layout.cell(args.top)
if source is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_path}")

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(args.top)
top.copy_tree(source)

# ==================================================================
# Checks
# ==================================================================

# Every cell needs its layout, and the top's own vias and pins must be there
empty = sorted(cell.name for cell in merged.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0)
if empty:
    sys.exit(f"stream_gds: {len(empty)} cells without layout, first {empty[:5]}")

counts = {}
for index in merged.layer_indexes():
    info = merged.get_info(index)
    counts[(info.layer, info.datatype)] = top.shapes(index).size()

with open(args.def_path) as def_file:
    pins = int(re.search(r"^PINS\s+(\d+)", def_file.read(), re.M).group(1))

# Routed vias stand as via cells in the top; each cut layer must have some
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
via_counts = dict.fromkeys(via_layers, 0)
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA"):
        continue
    for name, number in via_layers.items():
        index = merged.find_layer(number, 0)
        if index is not None and not cell.shapes(index).is_empty():
            via_counts[name] += 1

missing = [name for name, count in via_counts.items() if count == 0]
pin_shapes = sum(size for (number, datatype), size in counts.items() if datatype == 251)
labels = sum(size for (number, datatype), size in counts.items() if datatype == 2)
if missing:
    sys.exit(f"stream_gds: no vias on {missing}")
if pin_shapes < pins or labels < pins:
    sys.exit(f"stream_gds: {pin_shapes} pin shapes and {labels} labels for {pins} pins")

options_out = db.SaveLayoutOptions()
options_out.format = "GDS2"
# Time fields written as zero, so that one layout always streams to the same
# bytes and a rebuilt GDS can be compared with the one that sign-off judged
options_out.gds2_write_timestamps = False
merged.write(args.out, options_out)

print(f"stream_gds: {args.out}, {len(list(merged.each_cell())) - 1} cells, {pins} pins, "
      + ", ".join(f"{name} {count}" for name, count in via_counts.items()))
