#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_instances.py
# Static drop of every tile instance, both levels added
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from layout_compare import compare_layouts

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Map levels from the least drop of an instance to its worst, and over the limit
LEVELS = " .:-=+*#%@"
OVER = "X"


class Refused(Exception):
    pass


# ==================================================================
# Inputs
# ==================================================================

def supply_volts(folder, rail):
    """Supply of the rail as the analysis log states it."""
    log = Path(folder) / f"{rail}.log"
    if not log.is_file():
        raise Refused(f"drop analysis log missing: {log}")
    for line in open(log):
        match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V", line)
        if match:
            return float(match.group(1))
    raise Refused(f"no supply voltage in {log}")


def read_map(folder, rail):
    """Rows (instance, x, y, volts) of a voltage map, every line parsed."""
    path = Path(folder) / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Refused(f"voltage map missing: {path}")
    rows = []
    with open(path) as text:
        header = text.readline().rstrip("\n").split(",")
        if header != HEADER:
            raise Refused(f"{path}: unexpected header {','.join(header)}")
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                rows.append((fields[0], float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise Refused(f"{path}: line {number} not parsed: {line.strip()}")
    if not rows:
        raise Refused(f"{path}: no rows")
    return rows


def instance_watts(folder, instances, rail):
    """Power that the top's drop analysis gave each block instance, from its own script."""
    path = Path(folder) / f"{rail}.tcl"
    if not path.is_file():
        raise Refused(f"the top's drop analysis script is missing: {path}")
    listing = None
    with open(path) as text:
        for line in text:
            if line.startswith("set ::so::watts [list "):
                listing = line
                break
    if listing is None:
        raise Refused(f"{path}: no power list of the instances")
    words = [word.replace("\\", "") for word in re.findall(r'"((?:[^"\\]|\\.)*)"', listing)]
    if len(words) % 2:
        raise Refused(f"{path}: the power list has an odd number of words")
    watts = {}
    for name, value in zip(words[0::2], words[1::2]):
        if name in instances:
            try:
                watts[name] = float(value)
            except ValueError:
                raise Refused(f"{path}: power of {name} not parsed: {value}")
    for instance in instances:
        if watts.get(instance, 0.0) <= 0.0:
            raise Refused(f"the top's drop analysis gave {instance} no power ({path}), so its drop leaves the tiles out")
    return watts


def block_instances(netlist, top, block):
    names = []
    inside = False
    pattern = re.compile(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(")
    if not Path(netlist).is_file():
        raise Refused(f"top netlist missing: {netlist}")
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
            elif inside:
                match = pattern.match(line)
                if match:
                    names.append(match.group(1).lstrip("\\"))
    if not names:
        raise Refused(f"no instance of {block} in module {top} of {netlist}")
    return names


def analysed_layout(folder, layout, script):
    """Line naming the layout that the analysis read. A drop belongs to the
    layout that was analysed, so another than the flow's last one fails."""
    analysed = Path(folder).parent / "layout" / "final.def"
    if not Path(layout).is_file():
        raise Refused(f"layout missing: {layout}")
    if not analysed.is_file():
        return f"NOTE  {script}: no layout beside {folder}, so its age against {layout} is unknown"
    same, how = compare_layouts(analysed, layout)
    if not same:
        raise Refused(f"{folder} was analysed on another layout than {layout}: {how}")
    return f"NOTE  {script}: {folder} was analysed on {layout}, {how}"


# ==================================================================
# Maps
# ==================================================================

def drop_of(volts, supply, ground):
    return volts if ground else supply - volts


def text_map(rows, offset, supply, ground, scale, limit_pct, bin_um):
    """Worst drop in bins of the block, in percent at the scaled power, one character a bin."""
    xs = [row[1] for row in rows]
    ys = [row[2] for row in rows]
    left, bottom = min(xs), min(ys)
    columns = int((max(xs) - left) / bin_um) + 1
    lines = int((max(ys) - bottom) / (2 * bin_um)) + 1
    worst = [[None] * columns for _ in range(lines)]
    for _, x, y, volts in rows:
        column = int((x - left) / bin_um)
        line = int((y - bottom) / (2 * bin_um))
        percent = 100.0 * scale * (drop_of(volts, supply, ground) + offset) / supply
        if worst[line][column] is None or percent > worst[line][column]:
            worst[line][column] = percent
    values = [percent for line in worst for percent in line if percent is not None]
    low, high = min(values), max(values)
    step = max(high - low, 1e-9) / len(LEVELS)
    picture = []
    for line in reversed(worst):
        characters = []
        for percent in line:
            if percent is None:
                characters.append(" ")
            elif percent > limit_pct:
                characters.append(OVER)
            else:
                characters.append(LEVELS[min(int((percent - low) / step), len(LEVELS) - 1)])
        picture.append("".join(characters).rstrip())
    legend = f"levels '{LEVELS}' from {low:.2f}% to {high:.2f}% in steps of {step:.3f}%, '{OVER}' over {limit_pct}%"
    return picture, legend


# ==================================================================
# Figures
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Drop of every block instance: the top's at its pins plus the block's own")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-ir", required=True, help="folder of the top's NET.voltage.csv and NET.log")
    parser.add_argument("--block-ir", required=True, help="folder of the block's NET.voltage.csv and NET.log")
    parser.add_argument("--top-def", required=True, help="the top's last layout, to tell a stale analysis")
    parser.add_argument("--block-def", required=True, help="the block's last layout, to tell a stale analysis")
    parser.add_argument("--power-rail", default="VDD")
    parser.add_argument("--ground-rail", default="VSS")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit per rail at the scaled power")
    parser.add_argument("--top-share-pct", type=float, default=1.9)
    parser.add_argument("--block-share-pct", type=float, default=0.5)
    parser.add_argument("--bin-um", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    (out / "maps").mkdir(parents=True, exist_ok=True)
    rails = [(arguments.power_rail, False), (arguments.ground_rail, True)]
    try:
        for folder, layout in ((arguments.top_ir, arguments.top_def), (arguments.block_ir, arguments.block_def)):
            print(analysed_layout(folder, layout, "ir instances"))
        block_supply = supply_volts(arguments.block_ir, arguments.power_rail)
        instances = block_instances(arguments.top_netlist, arguments.top, arguments.block)
        watts = instance_watts(arguments.top_ir, instances, arguments.power_rail)
        supply = supply_volts(arguments.top_ir, arguments.power_rail)
        if abs(supply - block_supply) > 1e-6:
            raise Refused(f"supplies differ: {supply} V at the top, {block_supply} V in the block")
        if supply <= 0:
            raise Refused(f"supply of {arguments.power_rail} is {supply} V")
        for rail, ground in rails:
            expected = 0.0 if ground else supply
            for folder in (arguments.top_ir, arguments.block_ir):
                if abs(supply_volts(folder, rail) - expected) > 1e-6:
                    raise Refused(f"{rail} in {folder} is not at {expected} V")
        figures = []
        for rail, ground in rails:
            block_rows = read_map(arguments.block_ir, rail)
            block_worst = max(block_rows, key=lambda row: drop_of(row[3], supply, ground))
            block_drop = drop_of(block_worst[3], supply, ground)
            top_rows = read_map(arguments.top_ir, rail)
            for instance in instances:
                pins = [row for row in top_rows if row[0] == instance]
                if not pins:
                    raise Refused(f"{rail}: no pin of {instance} in the top's voltage map")
                top_drop = max(drop_of(row[3], supply, ground) for row in pins)
                figures.append((instance, rail, top_drop, block_drop, len(pins)))
                picture, legend = text_map(block_rows, top_drop, supply, ground, arguments.scale,
                                                   arguments.limit_pct, arguments.bin_um)
                total = top_drop + block_drop
                with open(out / "maps" / f"{instance}_{rail}.txt", "w") as text:
                    text.write(f"{instance} {rail}: worst drop {100 * arguments.scale * total / supply:.2f}% at "
                               f"{arguments.scale} times the workload's power, limit {arguments.limit_pct}%\n")
                    text.write(f"top {1000 * top_drop:.2f} mV at the pins, block up to {1000 * block_drop:.2f} mV "
                               f"at {block_worst[0]} ({block_worst[1]:.1f}, {block_worst[2]:.1f}) um\n")
                    text.write(f"one character is {arguments.bin_um:g} x {2 * arguments.bin_um:g} um, north up\n")
                    text.write(f"{legend}\n\n")
                    text.write("\n".join(picture) + "\n")
    except Refused as refusal:
        print(f"FAIL  ir instances: {refusal}")
        return 1

    # Judgement

    print(f"power of each instance in the top's analysis: " + ", ".join(
        f"{instance} {1000 * watts[instance]:.2f} mW" for instance in instances))

    failures = 0
    print(f"{'instance':10} {'rail':4} {'top mV':>7} {'tile mV':>7} {'sum %':>6} "
          f"{f'x{arguments.scale:g} %':>7} {'top %':>6} {'tile %':>6}")
    with open(out / "summary.tsv", "w") as summary:
        summary.write("instance\trail\ttop_mv\tblock_mv\tsum_pct\tscaled_pct\ttop_pins\n")
        for instance, rail, top_drop, block_drop, pins in figures:
            percent = 100.0 * (top_drop + block_drop) / supply
            scaled = arguments.scale * percent
            top_pct = 100.0 * top_drop / supply
            block_pct = 100.0 * block_drop / supply
            summary.write(f"{instance}\t{rail}\t{1000 * top_drop:.3f}\t{1000 * block_drop:.3f}\t"
                          f"{percent:.3f}\t{scaled:.3f}\t{pins}\n")
            print(f"{instance:10} {rail:4} {1000 * top_drop:7.2f} {1000 * block_drop:7.2f} {percent:6.2f} "
                  f"{scaled:7.2f} {top_pct:6.2f} {block_pct:6.2f}")
            if scaled > arguments.limit_pct:
                print(f"FAIL  ir {instance} {rail}: {scaled:.2f}% at {arguments.scale:g} times the power, "
                      f"limit {arguments.limit_pct}%")
                failures += 1
            if top_pct > arguments.top_share_pct:
                print(f"NOTE  ir {instance} {rail}: top {top_pct:.2f}% over its share of {arguments.top_share_pct}%")
            if block_pct > arguments.block_share_pct:
                print(f"NOTE  ir {instance} {rail}: tile {block_pct:.2f}% over its share of {arguments.block_share_pct}%")
    if failures:
        print(f"FAIL  ir instances: {failures} of {len(figures)} instance rails over the limit, maps in {out / 'maps'}")
        return 1
    worst = max(figures, key=lambda figure: figure[2] + figure[3])
    print(f"PASS  ir instances: worst {worst[0]} {worst[1]} "
          f"{100 * arguments.scale * (worst[2] + worst[3]) / supply:.2f}% at {arguments.scale:g} times the power, "
          f"limit {arguments.limit_pct}%, maps in {out / 'maps'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
