#!/usr/bin/env python3
# ------------------------------------------------------------------
# abstract_pins.py
# Abstract obstructions cut back from every pin
# ------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract written by the layout")
parser.add_argument("--tech", required=True, help="technology LEF with each layer's spacing")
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
            kept += 1
output.extend(lines[obs_end:])

with open(args.out, "w") as target:
    target.write("\n".join(output) + "\n")

print(f"abstract_pins: cut back by " + ", ".join(f"{name} {spacing[name]:.3f}" for name in sorted(pins)) + " um, "
      f"{sum(len(shapes) for shapes in pins.values())} pin shapes, "
      f"{cut} obstructions cut back, {kept} obstruction rectangles written")
