#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_straps.py
# Every supply strap and rail of a layout has a width that its grid sets
# ------------------------------------------------------------------
#
# Where a channel between a macro and the core's edge is too narrow for a
# strap, the grid builder may squeeze in a narrower one of its own, whose
# via arrays then lack the kit's enclosure. The sign-off deck reads only
# some windows of a large die, so this check reads every supply wire of the
# routed DEF: each stripe, ring and rail on a layer must have one of the
# widths given for that layer, and a layer with no width given may hold none.
# Supply shapes of the kind DRCFILL are no straps or rails: they are counted
# and not judged, and the gap check measures them with all other metal.
#
# Exit 0 when every supply wire has a given width, 1 with the others.

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                    help="a width that the grid sets on a layer; repeat for more")
parser.add_argument("--show", type=int, default=10)
args = parser.parse_args()

allowed = collections.defaultdict(set)
for entry in args.width:
    layer, _, value = entry.partition("=")
    try:
        allowed[layer].add(float(value))
    except ValueError:
        sys.exit(f"FAIL  --width {entry}: no LAYER=UM")

wire = re.compile(r"(?:\+ ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
units = None
in_special = False
counts, fill, wrong = collections.Counter(), collections.Counter(), []
with open(args.def_path) as source:
    for line in source:
        if units is None and (match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)):
            units = int(match.group(1))
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special and (match := wire.search(line)):
            layer, width, shape, x1, y1, x2, y2 = match.groups()
            width_um = int(width) / units
            if shape == "DRCFILL":
                fill[layer] += 1
                continue
            counts[layer] += 1
            if not any(abs(width_um - value) < 0.5 / units for value in allowed.get(layer, ())):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wrong.append((layer, width_um, shape, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))

if units is None:
    sys.exit(f"FAIL  {args.def_path} gives no distance units")
if not counts:
    sys.exit(f"FAIL  {args.def_path} has no supply wires")

for layer in sorted(counts):
    given = ", ".join(f"{value:.3f}" for value in sorted(allowed.get(layer, ()))) or "none given"
    odd = [entry for entry in wrong if entry[0] == layer]
    print(f"{'FAIL' if odd else 'PASS'}  {layer}: {counts[layer]} supply wires, {len(odd)} of a width other than {given} um")
    for _, width, shape, x1, y1, x2, y2 in odd[:args.show]:
        print(f"      {shape.lower()} {width:.3f} um wide from ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um")

if fill:
    print("note  fill shapes on supply nets, not judged: " + ", ".join(f"{layer} {fill[layer]}" for layer in sorted(fill)))
if wrong:
    print(f"FAIL  {args.def_path}: {len(wrong)} supply wires of a width that the grid does not set")
    sys.exit(1)
print(f"PASS  {args.def_path}: every supply wire has a width that the grid sets")
