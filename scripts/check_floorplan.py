#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed block
# ------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ==================================================================
# Inputs
# ==================================================================

def read_settings(paths):
    """Plain 'set name value' lines of Tcl files; later files win."""
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_package(path):
    values = {}
    with open(path) as text:
        for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text.read()):
            values[match.group(1)] = int(match.group(2))
    return values


def macro_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """DEF statements of a section, each from '-' to ';'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = [stripped]
        elif current:
            current.append(stripped)
        if current and stripped.endswith(";"):
            yield " ".join(current)
            current = []


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.rows = []
        sections = defaultdict(list)
        section = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section:
                    sections[section].append(line)
                elif words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    self.die = numbers[:4]
                elif words[0] == "ROW":
                    self.rows.append(words)

        for statement in statements(sections["COMPONENTS"]):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            self.components[unescape(words[1])] = {
                "master": words[2],
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }

        for statement in statements(sections["PINS"]):
            name = unescape(statement.split()[1])
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }

        for statement in statements(sections["NETS"]):
            name = unescape(statement.split()[1])
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement)]

        for statement in statements(sections["BLOCKAGES"]):
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if "PLACEMENT" in statement and box:
                self.blockages.append([int(value) for value in box.groups()])

        self.pin_net = {}
        for net, members in self.nets.items():
            for member in members:
                self.pin_net[member] = net

    def core(self):
        left = min(int(row[3]) for row in self.rows)
        bottom = min(int(row[4]) for row in self.rows)
        right = max(int(row[3]) + int(row[7]) * int(row[11]) for row in self.rows)
        top = max(int(row[4]) for row in self.rows)
        return left, bottom, right, top


# ==================================================================
# Checks
# ==================================================================

class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, passed, text):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {text}")


def utilization(design, sizes, report, target, tolerance):
    left, bottom, right, top = design.core()
    row_height = sizes.get(design.components[next(iter(design.components))]["master"], (0, 0.27))[1]
    core_area = (right - left) / design.dbu * ((top - bottom) / design.dbu + row_height)
    missing = sorted({part["master"] for part in design.components.values() if part["master"] not in sizes})
    if missing:
        report.item("utilization", False, f"no size for {', '.join(missing[:5])}")
        return
    cell_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in design.components.values())
    percent = 100.0 * cell_area / core_area
    report.item("utilization", abs(percent - target) <= tolerance,
                f"{percent:.1f}% of a {core_area:.0f} um2 core at the floorplan, target {target:.0f} +- {tolerance:.0f}")


def keepouts(design, sizes, report):
    left, bottom, right, top = design.core()
    row_height = 0.27 * design.dbu
    outside = []
    inside_blockage = []
    for name, part in design.components.items():
        if part["x"] is None:
            outside.append(name)
            continue
        width, height = sizes.get(part["master"], (0, 0))
        x1 = part["x"] + width * design.dbu
        y1 = part["y"] + height * design.dbu
        if part["x"] < left or part["y"] < bottom or x1 > right or y1 > top + row_height:
            outside.append(name)
        for bx0, by0, bx1, by1 in design.blockages:
            if part["x"] < bx1 and x1 > bx0 and part["y"] < by1 and y1 > by0:
                inside_blockage.append(name)
    report.item("keep-outs", not outside and not inside_blockage,
                f"{len(outside)} cells unplaced or off the rows, {len(inside_blockage)} in "
                f"{len(design.blockages)} placement blockages" + (f" ({outside[0]})" if outside else ""))


def pin_sides(design, report, south_patterns, lanes):
    _, die_bottom, _, die_top = design.die
    die_left, die_right = design.die[0], design.die[2]
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        south = any(fnmatch.fnmatchcase(name, pattern) for pattern in south_patterns)
        gaps = {"south": pin["y"] - die_bottom, "north": die_top - pin["y"],
                "west": pin["x"] - die_left, "east": die_right - pin["x"]}
        edge = min(gaps, key=gaps.get)
        if edge != ("south" if south else "north"):
            wrong.append(f"{name} on the {edge} edge")
    report.item("pin sides", not wrong,
                f"{len(wrong)} of {len(design.pins)} pins off their edge" + (f" ({wrong[0]})" if wrong else ""))

    # Lane k's cache bits under the k-th quarter of the edge
    widths = {"sc_rd_mask": 1, "sc_wr_mask": 1, "sc_rd_addr": 20, "sc_wr_addr": 20, "sc_rt_data": 128, "sc_wr_data": 128}
    quarter = (die_right - die_left) / lanes
    misplaced = []
    for name, pin in design.pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and match.group(1) in widths:
            lane = int(match.group(2)) // widths[match.group(1)]
            if not die_left + lane * quarter <= pin["x"] <= die_left + (lane + 1) * quarter:
                misplaced.append(name)
    report.item("lane pins", not misplaced,
                f"{len(misplaced)} cache pins outside their lane's quarter" + (f" ({misplaced[0]})" if misplaced else ""))


def orientation(design, report, macro, orient):
    placed = [part["orient"] for part in design.components.values() if part["master"] == macro]
    if not placed:
        report.item("orientation", True, f"no instance of {macro} in this design; the rule binds its parent")
        return
    wrong = sum(1 for value in placed if value != orient)
    report.item("orientation", wrong == 0, f"{wrong} of {len(placed)} {macro} instances not in {orient}")


def layers(design, settings, report, top_layer, supply_layer):
    signal_top = settings["route_signal_layers"].split("-")[-1]
    clock_top = settings["route_clock_layers"].split("-")[-1]
    limit = LAYER_ORDER.index(top_layer)
    bad = [f"signal layers end on {signal_top}"] if LAYER_ORDER.index(signal_top) > limit else []
    bad += [f"clock layers end on {clock_top}"] if LAYER_ORDER.index(clock_top) > limit else []
    for name, pin in design.pins.items():
        wanted_ok = (pin["layer"] == supply_layer) if pin["use"] in ("POWER", "GROUND") \
            else LAYER_ORDER.index(pin["layer"]) <= limit
        if not wanted_ok:
            bad.append(f"pin {name} on {pin['layer']}")
    report.item("layers", not bad,
                f"signals to {signal_top}, clock to {clock_top}, limit {top_layer}, supply pins on {supply_layer}"
                + (f"; {bad[0]}" if bad else ""))


def chains(design, settings, report, expected, max_length, scan_in, scan_out):
    scan_flops = {name for name, part in design.components.items()
                  if fnmatch.fnmatchcase(part["master"], "SDF*")}
    first_stage = settings.get("scan_first_stage", "*stage1_q*")

    def next_flop(net, seen):
        """The scan input or port that a net reaches, through buffers and inverters."""
        for member, pin in design.nets.get(net, []):
            if pin == "SI" and member in scan_flops:
                return member
            if member == "PIN" and pin.startswith(scan_out + "["):
                return pin
        for member, pin in design.nets.get(net, []):
            master = design.components.get(member, {}).get("master", "")
            if member not in seen and pin == "A" and master.startswith(("BUF", "INV", "HB")):
                seen.add(member)
                found = next_flop(design.pin_net.get((member, "Y"), ""), seen)
                if found:
                    return found
        return None

    lengths = []
    problems = []
    visited = set()
    for port in sorted(name for name in design.pins if name.startswith(scan_in + "[")):
        index = port[len(scan_in):]
        node = next_flop(design.pin_net.get(("PIN", port), ""), set())
        length = 0
        last = None
        while node and not node.startswith(scan_out + "["):
            if node in visited:
                problems.append(f"{node} on two chains")
                break
            visited.add(node)
            length += 1
            last = node
            node = next_flop(design.pin_net.get((node, "QN"), ""), set())
        if node != scan_out + index:
            problems.append(f"chain {port} ends at {node}")
        if last and fnmatch.fnmatchcase(last, first_stage):
            problems.append(f"chain {port} ends on first stage {last}")
        lengths.append(length)

    planned = sum(int(domain.split()[1]) for domain in re.findall(r"\{([^{}]+)\}", "{" + settings["scan_domains"] + "}"))
    if planned != expected:
        problems.append(f"the settings plan {planned} chains")
    unchained = len(scan_flops - visited)
    longest = max(lengths) if lengths else 0
    shortest = min(lengths) if lengths else 0
    passed = (len(lengths) == expected and not problems and unchained == 0
              and longest <= max_length and longest - shortest <= 1)
    report.item("chains", passed,
                f"{len(lengths)} chains of {shortest} to {longest} flops (target {expected}, at most {max_length}), "
                f"{unchained} scan flops unchained" + (f"; {problems[0]}" if problems else ""))


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF as floorplanned")
    parser.add_argument("--placed", required=True, help="DEF after placement and scan")
    parser.add_argument("--settings", action="append", required=True, help="flow settings, later files win")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--package", required=True, help="package that sets the chain count")
    parser.add_argument("--chains", default="TILE_CHAINS", help="package parameter of the chain count")
    parser.add_argument("--utilization", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--south", action="append", default=[], help="pins on the south edge")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--macro", default="idw_tile")
    parser.add_argument("--orient", default="N")
    parser.add_argument("--limits", required=True, help="limits file with the routing layers")
    parser.add_argument("--max-chain", type=int, default=500)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    with open(arguments.limits, "rb") as limits:
        routing = tomllib.load(limits)["routing"]
    sizes = macro_sizes(arguments.lef)
    expected = read_package(arguments.package)[arguments.chains]
    report = Report()

    utilization(Design(arguments.floorplan), sizes, report, arguments.utilization, arguments.tolerance)
    placed = Design(arguments.placed)
    keepouts(placed, sizes, report)
    pin_sides(placed, report, arguments.south, arguments.lanes)
    orientation(placed, report, arguments.macro, arguments.orient)
    layers(placed, settings, report, routing["top_layer"], routing["top_supply_layer"])
    chains(placed, settings, report, expected, arguments.max_chain,
           settings.get("scan_in_port", "scan_in"), settings.get("scan_out_port", "scan_out"))

    setting = 100.0 * float(settings["floorplan_utilization"])
    report.item("settings", abs(setting - arguments.utilization) < 0.01,
                f"floorplan_utilization {setting:.0f}%, target {arguments.utilization:.0f}%")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
