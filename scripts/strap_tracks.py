#!/usr/bin/env python3
# ------------------------------------------------------------------
# strap_tracks.py
# Routing tracks that a DEF's supply stripes take, layer by layer
# ------------------------------------------------------------------
#
# A track of a layer is taken when a wire of the layer's minimum width on
# it would stand closer to a supply stripe of that layer than the given
# spacing (the wide-shape spacing of the layer). Only stripes that run
# along the layer's tracks are counted. A missing file, a layer without
# tracks or stripes, or a DEF without SPECIALNETS stops it with exit 1.

import argparse
import re
import sys

TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", re.M)
STRIPE = r"(?:NEW )?{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"


def taken(text, layer, axis, width_um, spacing_um):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError("no UNITS line")
    dbu = int(units.group(1))
    tracks = []
    for found in TRACKS.finditer(text):
        direction, start, count, step, name = found.groups()
        if name == layer and direction == axis:
            tracks += [int(start) + i * int(step) for i in range(int(count))]
    if not tracks:
        raise ValueError(f"no {axis} tracks on {layer}")
    if "\nSPECIALNETS" not in text:
        raise ValueError("no SPECIALNETS section")
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    reach = []
    for found in re.finditer(STRIPE.format(layer=re.escape(layer)), special):
        wide, x0, y0, x1, y1 = map(int, found.groups())
        # X tracks are vertical lines: the stripe must be vertical, and so on
        if (axis == "X" and x0 != x1) or (axis == "Y" and y0 != y1):
            continue
        centre = x0 if axis == "X" else y0
        half = wide / 2 + spacing_um * dbu + width_um * dbu / 2
        reach.append((centre - half, centre + half))
    if not reach:
        raise ValueError(f"no stripes along the {axis} tracks of {layer}")
    lost = sum(1 for track in tracks if any(low < track < high for low, high in reach))
    return lost, len(tracks), len(reach)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", action="append", nargs=4, required=True,
                        metavar=("LAYER", "AXIS", "WIDTH_UM", "SPACING_UM"),
                        help="layer, X or Y tracks, minimum wire width, spacing to a wide shape")
    arguments = parser.parse_args()
    try:
        with open(arguments.def_file) as source:
            text = source.read()
        for layer, axis, width, spacing in arguments.layer:
            lost, count, stripes = taken(text, layer, axis, float(width), float(spacing))
            print(f"{layer}  {lost} of {count} tracks taken by {stripes} stripes ({100.0 * lost / count:.1f}%)")
    except (OSError, ValueError) as error:
        print(f"FAIL  strap tracks: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
