#!/usr/bin/env python3
# Bad case for the gap check: a copy of a layout with two M3 wires planted
# west of the block, on one track, the first ending 2 nm short of the
# second

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
m3 = layout.layer(30, 0)
top.shapes(m3).insert(db.DBox(-2.000, 0.000, -1.982, 1.000))
top.shapes(m3).insert(db.DBox(-2.000, 1.002, -1.982, 2.000))
layout.write(args.out)
