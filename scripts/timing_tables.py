#!/usr/bin/env python3
# ------------------------------------------------------------------
# timing_tables.py
# Final timing tables from the sign-off runs
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True, metavar="NAME=DIR",
                    help="level and its sign-off output folder")
parser.add_argument("--paths", type=int, default=3, help="worst paths listed per mode, corner and side")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    print(f"FAIL  timing tables: {text}")
    sys.exit(1)


# ==================================================================
# Slack rows
# ==================================================================

def read_slacks(path):
    """Setup and hold rows of one mode and corner: (slack ps, endpoint, startpoint)."""
    if not path.is_file():
        fail(f"missing {path}")
    rows = {"setup": [], "hold": []}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: slack row with {len(fields)} fields")
        kind = fields[2].split()[-1]
        if kind not in rows:
            fail(f"{path}:{number}: unknown check '{fields[2]}'")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: slack '{fields[4]}' not a number")
        rows[kind].append((slack, fields[5], fields[6]))
    if not rows["setup"] or not rows["hold"]:
        fail(f"{path}: no setup or no hold rows")
    return rows


levels = []
for entry in args.level:
    if "=" not in entry:
        fail(f"--level {entry}: expected NAME=DIR")
    name, folder = entry.split("=", 1)
    table = {}
    for mode in MODES:
        for corner in CORNERS:
            table[(mode, corner)] = read_slacks(Path(folder) / "timing" / mode / corner / "sta.tsv")
    levels.append((name, table))

# ==================================================================
# Tables
# ==================================================================

def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def ps(value):
    return f"{value:+.1f}"


output = []
for name, table in levels:
    summary = []
    for (mode, corner), rows in table.items():
        setup = [row[0] for row in rows["setup"]]
        hold = [row[0] for row in rows["hold"]]
        summary.append([mode, corner, ps(min(setup)), f"{sum(min(0.0, value) for value in setup):.1f}",
                        ps(min(hold)), f"{sum(min(0.0, value) for value in hold):.1f}",
                        f"{len(setup):,}", f"{len(hold):,}"])
    output.append(f"Slack of {name} by mode and corner, in ps:")
    output.append("")
    output.extend(rst_table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS",
                             "Setup ends", "Hold ends"], summary))
    output.append("")
    for mode, corner, side in [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold")]:
        worst = sorted(table[(mode, corner)][side])[:args.paths]
        output.append(f"Worst {side} paths of {name} in {mode} at {corner}:")
        output.append("")
        output.extend(rst_table(["Slack ps", "From", "To"],
                                [[ps(slack), start, end] for slack, end, start in worst]))
        output.append("")

Path(args.out).write_text("\n".join(output) + "\n")
print(f"PASS  timing tables: {len(levels)} levels, {len(MODES) * len(CORNERS)} modes and corners each, written to {args.out}")
