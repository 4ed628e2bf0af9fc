#!/usr/bin/env python3
# ------------------------------------------------------------------
# abstract_pins.py
# Abstract obstructions cut back from every pin, with the block's drawn
# metal that they leave open covered again
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract written by the layout")
parser.add_argument("--tech", required=True, help="technology LEF with each layer's spacing")
parser.add_argument("--gds", required=True, help="the block's layout, whose metal the abstract must cover")
parser.add_argument("--top", required=True, help="the block's cell in that layout")
parser.add_argument("--map", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ==================================================================
# Layer spacing
# ==================================================================

# The largest of the plain spacing, the spacing table's widest entry (an
# obstruction counts as a wide shape: 72 nm on M5 against 24 nm) and the
# end-of-line spacings and keep-outs (31 nm on M3), since a top wire may end
# on a pin's inner end, right before the obstruction
spacing = {}
routing = []
layer = None
in_table = False
end_of_line = re.compile(r"(?:ENDOFLINE|WITHIN|ENDTOEND|EOLKEEPOUT|EXTENSION)((?:\s+[0-9.]+)+)")
with open(args.tech) as tech:
    for line in tech:
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = words[1]
        elif words[:1] == ["END"] and layer is not None and words[1:2] == [layer]:
            layer = None
            in_table = False
        elif layer is not None and words == ["TYPE", "ROUTING", ";"]:
            routing.append(layer)
        elif layer is not None and len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
            spacing[layer] = max(spacing.get(layer, 0.0), float(words[1]))
        elif layer is not None and words[:1] == ["SPACINGTABLE"]:
            in_table = True
        elif in_table and words[:1] == ["WIDTH"]:
            values = [float(word) for word in words[2:] if word != ";"]
            spacing[layer] = max([spacing.get(layer, 0.0)] + values)
            if words[-1] == ";":
                in_table = False
        elif layer is not None:
            for match in end_of_line.finditer(line.split("#")[0]):
                values = [float(word) for word in match.group(1).split()]
                spacing[layer] = max([spacing.get(layer, 0.0)] + values)

# ==================================================================
# Pins and obstructions
# ==================================================================

with open(args.lef) as source:
    lines = source.read().splitlines()

rect = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
pins = {}
obs_start = obs_end = None
section = None
layer = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        section = "pin"
        pin_name = words[1]
    elif words[:1] == ["OBS"]:
        section = "obs"
        obs_start = number
    elif words[:1] == ["END"] and section == "obs" and len(words) == 1:
        obs_end = number
        section = None
    elif section == "pin" and words == ["END", pin_name]:
        section = None
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif section == "pin" and rect.match(line):
        pins.setdefault(layer, []).append(tuple(float(value) for value in rect.match(line).groups()))
    elif section == "pin" and words[:1] == ["POLYGON"]:
        sys.exit(f"abstract_pins: pin polygon on line {number + 1} is not handled")

if obs_start is None or obs_end is None:
    sys.exit("abstract_pins: no OBS section")
if not pins:
    sys.exit("abstract_pins: no pin shapes")

# ==================================================================
# Cut
# ==================================================================

def subtract(box, hole):
    """Pieces of box outside hole."""
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [box]
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    top = min(y2, hy2)
    bottom = max(y1, hy1)
    if hx1 > x1:
        pieces.append((x1, bottom, hx1, top))
    if hx2 < x2:
        pieces.append((hx2, bottom, x2, top))
    return pieces

# Holes by layer: each pin grown by its layer's spacing, bucketed by x
bucket = 2.0
holes = {}
for name, shapes in pins.items():
    if name not in spacing:
        sys.exit(f"abstract_pins: no spacing for pin layer {name}")
    grow = spacing[name]
    for x1, y1, x2, y2 in shapes:
        hole = (x1 - grow, y1 - grow, x2 + grow, y2 + grow)
        for index in range(int(hole[0] // bucket), int(hole[2] // bucket) + 1):
            holes.setdefault(name, {}).setdefault(index, []).append(hole)

output = lines[:obs_start + 1]
obstructions = {}
layer = None
cut = kept = 0
for line in lines[obs_start + 1:obs_end]:
    words = line.split()
    match = rect.match(line)
    if words[:1] == ["LAYER"]:
        layer = words[1]
        output.append(line)
        continue
    if not match or layer not in holes:
        if match:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
        output.append(line)
        continue
    pieces = [tuple(float(value) for value in match.groups())]
    first = int(pieces[0][0] // bucket)
    last = int(pieces[0][2] // bucket)
    near = {hole for index in range(first, last + 1) for hole in holes[layer].get(index, [])}
    for hole in near:
        pieces = [piece for box in pieces for piece in subtract(box, hole)]
    if len(pieces) != 1 or pieces[0] != tuple(float(value) for value in match.groups()):
        cut += 1
    for x1, y1, x2, y2 in pieces:
        if x2 - x1 > 1e-6 and y2 - y1 > 1e-6:
            output.append(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
            obstructions.setdefault(layer, []).append((x1, y1, x2, y2))
            kept += 1

# ==================================================================
# Open metal covered again
# ==================================================================

# The cut-back opens the tracks between neighbouring pins up to the pins'
# inner ends, where the block's own wires and via pads of other nets may
# stand, and at the top the abstract leaves open a tile's metal that runs
# on past the tile's pin. Each piece of drawn metal that no obstruction
# covers is covered again as it is drawn, unless it touches a pin on its
# layer: then it is that pin's net, and lies within the pin's own spacing.
# The whole shape is covered where it touches no pin, else the open piece
# alone. A parent's wire then keeps its spacing from all the rest.
def layer_map(path):
    """LEF layer name: [(GDS layer, datatype)] for drawn metal and pins."""
    with open(path) as source:
        text = source.read()
    found = {}
    for name, number, datatype in re.findall(r"'(\w+)(?:\.PIN)? : (\d+)/(\d+)'", text):
        found.setdefault(name, []).append((int(number), int(datatype)))
    return found

mapped = layer_map(args.map)
layout = db.Layout()
layout.read(args.gds)
block = layout.cell(args.top)
if block is None:
    sys.exit(f"abstract_pins: no cell {args.top} in {args.gds}")
scale = 1.0 / layout.dbu

def region_of(boxes):
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
    return region.merged()

# Only the metal that touches the area the obstructions leave open is read
covers = {}
outline = db.Region(block.bbox())
for name in routing:
    if name not in mapped:
        if name in pins:
            sys.exit(f"abstract_pins: pin layer {name} is not in the layer map of {args.map}")
        continue
    covered = region_of(obstructions.get(name, []))
    open_area = outline - covered
    metal = db.Region()
    for number, datatype in mapped[name]:
        index = layout.find_layer(number, datatype)
        if index is not None and not open_area.is_empty():
            metal.insert(db.Region(db.RecursiveShapeIterator(layout, block, index, open_area, False)))
    metal.merge()
    if name in pins and metal.is_empty():
        sys.exit(f"abstract_pins: {args.gds} has no metal on pin layer {name}")
    pin_region = region_of(pins.get(name, []))
    pieces = (metal - covered).not_interacting(pin_region)
    whole = metal.not_interacting(pin_region).interacting(pieces)
    foreign = (whole + pieces.not_interacting(whole)).merged()
    covers[name] = [piece.bbox() for polygon in foreign.each() for piece in polygon.decompose_trapezoids()]

added = 0
for name, boxes in covers.items():
    if boxes:
        output.append(f"    # {name}: drawn metal that the obstructions left open and that touches no pin, as drawn")
        output.append(f"    LAYER {name} ;")
    for box in boxes:
        output.append(f"     RECT  {box.left / scale:.3f} {box.bottom / scale:.3f} {box.right / scale:.3f} {box.top / scale:.3f} ;")
        added += 1
output.extend(lines[obs_end:])

with open(args.out, "w") as target:
    target.write("\n".join(output) + "\n")

print(f"abstract_pins: cut back by " + ", ".join(f"{name} {spacing[name]:.3f}" for name in sorted(pins)) + " um, "
      f"{sum(len(shapes) for shapes in pins.values())} pin shapes, "
      f"{cut} obstructions cut back, {kept} obstruction rectangles written, "
      f"{added} rectangles of open drawn metal covered again")
