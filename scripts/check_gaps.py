#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_gaps.py
# No gap on a metal layer below the layer's least spacing, at any edge
# ------------------------------------------------------------------
#
# The kit's deck judges metal spacing by the lengths of the two facing
# edges, and on M1 to M3 it drops a gap whose marker touches both a short
# and a long edge: a wire's end that stops a few nanometres from another
# wire passes unseen. This check measures every gap on every metal layer of
# the whole layout, whatever the edges' lengths, against the least spacing
# that the technology LEF gives the layer (its plain SPACING statements and
# its spacing table's entries):
# no two edges of different shapes, and no two edges across a notch, may lie
# closer, corner to corner included (Euclidean distance). Where the LEF
# gives the layer an end-of-line rule with an end-to-end spacing, two line
# ends (edges shorter than the rule's end-of-line width) that face each
# other must also stand that far apart.
#
# Exit 0 when no gap is found, 1 with the places.

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="technology LEF with each layer's spacing")
parser.add_argument("--map", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--show", type=int, default=10, help="places to print per layer")
parser.add_argument("--out", help="file for every place found, one a line")
args = parser.parse_args()

# ==================================================================
# Least spacing of each layer
# ==================================================================

least, ends = {}, {}
layer = None
in_table = False
with open(args.tech) as tech:
    for line in tech:
        words = line.split("#")[0].split()
        values = []
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer, in_table = words[1], False
        elif words[:1] == ["END"] and layer is not None and words[1:2] == [layer]:
            layer = None
        elif layer is not None and len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
            values = [float(words[1])]
        elif layer is not None and words == ["SPACINGTABLE"]:
            in_table = True
        elif in_table and words[:1] == ["WIDTH"] and len(words) > 3:
            values = [float(word) for word in words[2:] if word != ";"]
            in_table = words[-1] != ";"
        if values:
            least[layer] = min([least.get(layer, values[0])] + values)
        if layer is not None and (match := re.search(r"ENDOFLINE\s+([\d.]+).*ENDTOEND\s+([\d.]+)", line)):
            ends[layer] = (float(match.group(1)), float(match.group(2)))

with open(args.map) as source:
    mapped = {}
    for name, number, datatype in re.findall(r"'(\w+)(?:\.PIN)? : (\d+)/(\d+)'", source.read()):
        mapped.setdefault(name, []).append((int(number), int(datatype)))

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL  no cell {args.top} in {args.gds}")
scale = 1.0 / layout.dbu

# ==================================================================
# Gaps
# ==================================================================

found, places = 0, []
store = db.DeepShapeStore()
store.threads = args.threads
for name in args.layers.split():
    if name not in least:
        sys.exit(f"FAIL  the technology LEF gives {name} no spacing")
    if name not in mapped:
        sys.exit(f"FAIL  layer {name} is not in the layer map of {args.map}")
    metal = db.Region()
    for number, datatype in mapped[name]:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index), store)
    metal.merge()
    measures = [("gaps", f"under {least[name] * 1000:.0f} nm",
                 metal.space_check(round(least[name] * scale), False, db.Metrics.Euclidian))]
    if name in ends:
        width, spacing = ends[name]
        line_ends = metal.edges().with_length(0, round(width * scale), False)
        measures.append(("line ends", f"facing closer than {spacing * 1000:.0f} nm (ends under {width * 1000:.1f} nm)",
                         line_ends.space_check(round(spacing * scale), False, db.Metrics.Projection)))
    for kind, rule, pairs in measures:
        boxes = sorted({pair.bbox() for pair in pairs.each()}, key=lambda box: (box.left, box.bottom))
        found += len(boxes)
        if not boxes:
            print(f"PASS  {name}: no {kind} {rule}")
            continue
        print(f"FAIL  {name}: {len(boxes)} {kind} {rule}")
        for box in boxes[:args.show]:
            print(f"      ({(box.left + box.right) / 2 / scale:.3f}, {(box.bottom + box.top) / 2 / scale:.3f}) um, "
                  f"{box.width() / scale * 1000:.0f} x {box.height() / scale * 1000:.0f} nm")
        places += [f"{name} {kind.replace(' ', '_')} {box.left / scale:.3f} {box.bottom / scale:.3f} "
                   f"{box.right / scale:.3f} {box.top / scale:.3f}" for box in boxes]

if args.out:
    with open(args.out, "w") as target:
        target.write("".join(place + "\n" for place in places))
if found:
    print(f"FAIL  {args.gds}: {found} places closer than their layer's spacing")
    sys.exit(1)
print(f"PASS  {args.gds}: no gap under the least spacing, and no line ends too close, on {args.layers}")
