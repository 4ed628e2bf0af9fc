#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_abstract.py
# A block's abstract covers all of its drawn metal
# ------------------------------------------------------------------
#
# A parent's router sees a hardened block only through its abstract: the
# pins, which it may reach, and the obstructions, from which it keeps its
# spacing. Every piece of the block's metal on a routing layer must
# therefore lie under an obstruction, or touch a pin on that layer (then it
# is the pin's own net, which the parent may meet). Anything else is metal
# that the parent's wires may come too close to or short.
#
# Exit 0 when every layer is covered, 1 with the uncovered places.

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--gds", required=True, help="the block's layout")
parser.add_argument("--top", required=True, help="the block's cell in that layout")
parser.add_argument("--map", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9", help="routing layers to check")
parser.add_argument("--show", type=int, default=10, help="uncovered places to print per layer")
args = parser.parse_args()

# ==================================================================
# Inputs
# ==================================================================

with open(args.map) as source:
    mapped = {}
    for name, number, datatype in re.findall(r"'(\w+)(?:\.PIN)? : (\d+)/(\d+)'", source.read()):
        mapped.setdefault(name, []).append((int(number), int(datatype)))

layout = db.Layout()
layout.read(args.gds)
block = layout.cell(args.top)
if block is None:
    sys.exit(f"FAIL  no cell {args.top} in {args.gds}")
scale = 1.0 / layout.dbu

rect = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
pins, obstructions = {}, {}
section = layer = None
with open(args.lef) as source:
    for number, line in enumerate(source, 1):
        words = line.split("#")[0].split()
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs" and len(words) == 1:
            section = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["POLYGON"] and section:
            sys.exit(f"FAIL  {args.lef}:{number}: polygons are not read by this check")
        elif section and (match := rect.match(line)):
            x1, y1, x2, y2 = (round(float(value) * scale) for value in match.groups())
            (pins if section == "pin" else obstructions).setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))

if not pins:
    sys.exit(f"FAIL  {args.lef} has no pin shapes")
if not obstructions:
    sys.exit(f"FAIL  {args.lef} has no obstructions")

# ==================================================================
# Cover
# ==================================================================

# Only the metal that reaches the area that no obstruction covers is read
failed = 0
outline = db.Region(block.bbox())
for name in args.layers.split():
    if name not in mapped:
        sys.exit(f"FAIL  layer {name} is not in the layer map of {args.map}")
    covered = obstructions.get(name, db.Region()).merged()
    open_area = outline - covered
    metal = db.Region()
    for number, datatype in mapped[name]:
        index = layout.find_layer(number, datatype)
        if index is not None and not open_area.is_empty():
            metal.insert(db.Region(db.RecursiveShapeIterator(layout, block, index, open_area, False)))
    metal.merge()
    pin = pins.get(name, db.Region())
    open_metal = (metal - covered).merged()
    uncovered = open_metal.not_interacting(pin)
    if uncovered.is_empty():
        print(f"PASS  {name}: {open_metal.count()} pieces of drawn metal outside the obstructions, each touching a pin")
        continue
    failed += 1
    places = sorted(polygon.bbox() for polygon in uncovered.each())
    print(f"FAIL  {name}: {len(places)} pieces of drawn metal neither under an obstruction nor touching a pin")
    for box in places[:args.show]:
        print(f"      ({box.left / scale:.3f}, {box.bottom / scale:.3f}) - ({box.right / scale:.3f}, {box.top / scale:.3f}) um")

if failed:
    print(f"FAIL  {args.lef}: {failed} layers leave metal of {args.top} uncovered")
    sys.exit(1)
print(f"PASS  {args.lef} covers the drawn metal of {args.top} on {args.layers}")
