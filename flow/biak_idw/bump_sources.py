#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_sources.py
# Bump feed points of biak_idw for the drop analysis
# ------------------------------------------------------------------

import argparse
import re
import sys

BUMP_PITCH_UM = 50.0
RAIL_OFFSET_UM = 25.0
PAD_UM = 25.0

# VDD starts half a pitch in from the die's lower-left corner, VSS a further 25 um in both directions
FIRST_BUMP_UM = {"VDD": 25.0, "VSS": 25.0 + RAIL_OFFSET_UM}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {"VDD": {"M8": [], "M9": []}, "VSS": {"M8": [], "M9": []}}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / units / 2
            if layer == "M9":
                centre = float(x1) / units
                span = sorted((float(y1) / units, float(y2) / units))
            else:
                centre = float(y1) / units
                span = sorted((float(x1) / units, float(x2) / units))
            straps[net][layer].append((centre, half, span))
    return die, straps


def bumps(net, die):
    x0, y0, x1, y1 = die
    found = []
    y = y0 + FIRST_BUMP_UM[net]
    while y < y1:
        x = x0 + FIRST_BUMP_UM[net]
        while x < x1:
            found.append((x, y))
            x += BUMP_PITCH_UM
        y += BUMP_PITCH_UM
    return found


def under_pad(strap, low, high):
    centre, half, span = strap
    return centre - half < high and centre + half > low


# Feed points where the net's M9 and M8 straps cross under the pad, so each point sits on a via stack
def feed_points(net, die, straps):
    points = []
    half_pad = PAD_UM / 2
    for x, y in bumps(net, die):
        columns = [strap for strap in straps[net]["M9"] if under_pad(strap, x - half_pad, x + half_pad)]
        rows = [strap for strap in straps[net]["M8"] if under_pad(strap, y - half_pad, y + half_pad)]
        for column in columns:
            for row in rows:
                if column[2][0] <= row[0] <= column[2][1] and row[2][0] <= column[0] <= row[2][1]:
                    points.append((column[0], row[0]))
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the [power] sources of biak_idw from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("--pads", nargs=2, metavar=("NET", "VOLTS"),
                        help="write one pad a line (x, y, size, volts) for the router's own drop analysis")
    arguments = parser.parse_args()
    die, straps = read_def(arguments.def_file)
    if arguments.pads:
        net, volts = arguments.pads
        for x, y in bumps(net, die):
            print(f"{x:.3f}, {y:.3f}, {PAD_UM:.0f}, {volts}")
        return
    print("[power]")
    for net in ("VDD", "VSS"):
        points = feed_points(net, die, straps)
        if not points:
            sys.exit(f"bump_sources: no {net} strap crossing under any bump")
        print(f"# {net}: {len(bumps(net, die))} bumps, {len(points)} points")
        print(f"sources.{net} = [")
        print(",\n".join(f'  ["M9", {x:.3f}, {y:.3f}]' for x, y in points))
        print("]")


if __name__ == "__main__":
    main()
