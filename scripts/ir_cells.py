#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_cells.py
# Worst, median and cells over a line in a level's own drop map
# ------------------------------------------------------------------
#
# Reads the per-pin voltages that a sign-off drop analysis writes
# (ir/NET.voltage.csv) and prints, for each rail, the worst and median
# drop over the cells (each cell counted once, at its worst pin), the
# number of cells at or over a line, and the worst cells. A missing file,
# a line that does not parse or an empty map stops it with exit 1.

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ("Instance", "X location", "Y location", "Voltage")


def cell_drops(path, supply):
    cells = {}
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        if reader.fieldnames is None or any(name not in reader.fieldnames for name in COLUMNS):
            raise ValueError(f"{path}: header lacks one of {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                drop = abs(supply - float(row["Voltage"])) * 1000.0
                where = (float(row["X location"]), float(row["Y location"]))
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: not parsed")
            name = row["Instance"].replace("\\", "")
            if name not in cells or drop > cells[name][0]:
                cells[name] = (drop, where)
    if not cells:
        raise ValueError(f"{path}: no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--volts", type=float, required=True, help="supply of the analysis")
    parser.add_argument("--line-mv", type=float, required=True, help="drop at which a cell is counted")
    parser.add_argument("--worst", type=int, default=5, help="worst cells to list per rail")
    arguments = parser.parse_args()

    try:
        for rail, supply in (("VDD", arguments.volts), ("VSS", 0.0)):
            cells = cell_drops(Path(arguments.ir) / f"{rail}.voltage.csv", supply)
            drops = sorted(drop for drop, _ in cells.values())
            median = drops[len(drops) // 2]
            over = sum(1 for drop in drops if drop >= arguments.line_mv)
            print(f"{rail}  worst {drops[-1]:.3f} mV  median {median:.3f} mV  "
                  f"cells {len(drops)}  at or over {arguments.line_mv:.2f} mV: {over}")
            worst = sorted(cells.items(), key=lambda item: -item[1][0])[:arguments.worst]
            for name, (drop, (x, y)) in worst:
                print(f"     {drop:.3f} mV  x {x:.2f}  y {y:.2f}  {name}")
    except (OSError, ValueError) as error:
        print(f"FAIL  ir cells: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
