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


def pin_sides(design, report, groups):
    die_left, die_bottom, die_right, die_top = design.die
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((edge for pattern, edge in groups if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            wrong.append(f"{name} in no port group")
            continue
        gaps = {"south": pin["y"] - die_bottom, "north": die_top - pin["y"],
                "west": pin["x"] - die_left, "east": die_right - pin["x"]}
        edge = min(gaps, key=gaps.get)
        if edge != wanted:
            wrong.append(f"{name} on the {edge} edge, wanted {wanted}")
    report.item("pin sides", not wrong,
                f"{len(wrong)} of {len(design.pins)} pins off their edge" + (f" ({wrong[0]})" if wrong else ""))


# Cache port widths of one lane
CACHE_WIDTHS = {"sc_rd_mask": 1, "sc_wr_mask": 1, "sc_rd_addr": 20, "sc_wr_addr": 20, "sc_rt_data": 128, "sc_wr_data": 128}


def cache_pins(design, report, item, lanes_per_span, spans):
    """Each cache bit lies over the span of its lane (a tile) or of its tile (the top)."""
    misplaced = []
    for name, pin in design.pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and match.group(1) in CACHE_WIDTHS:
            index = int(match.group(2)) // (CACHE_WIDTHS[match.group(1)] * lanes_per_span)
            if index >= len(spans) or not spans[index][0] <= pin["x"] <= spans[index][1]:
                misplaced.append(name)
    report.item(item, not misplaced and bool(spans),
                f"{len(misplaced)} cache pins outside their {'lane' if lanes_per_span == 1 else 'tile'}'s span "
                f"over {len(spans)} spans" + (f" ({misplaced[0]})" if misplaced else ""))


def lane_spans(design, lanes):
    die_left, die_right = design.die[0], design.die[2]
    quarter = (die_right - die_left) / lanes
    return [(die_left + lane * quarter, die_left + (lane + 1) * quarter) for lane in range(lanes)]


def tile_spans(design, sizes, instance_format, count):
    """West and east edges of each tile instance, by index; a missing one ends the list."""
    spans = []
    for index in range(count):
        part = design.components.get(instance_format.format(index))
        if not part or part["x"] is None or part["master"] not in sizes:
            break
        spans.append((part["x"], part["x"] + sizes[part["master"]][0] * design.dbu))
    return spans


def centre(design, report, patterns, tolerance_pct):
    die_left, die_right = design.die[0], design.die[2]
    xs = [pin["x"] for name, pin in design.pins.items()
          if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not xs:
        report.item("centre", False, f"no pin matches {' '.join(patterns)}")
        return
    middle = (min(xs) + max(xs)) / 2
    off = 100.0 * (middle - (die_left + die_right) / 2) / (die_right - die_left)
    report.item("centre", abs(off) <= tolerance_pct,
                f"{len(xs)} pins of {' '.join(patterns)} centred {off:+.2f}% of the width off the middle, "
                f"limit {tolerance_pct:.1f}%")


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

ITEMS = ["utilization", "keep-outs", "pin sides", "centre", "cache pins", "orientation", "layers", "chains", "settings"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="DEF after placement and scan")
    parser.add_argument("--floorplan", help="DEF as floorplanned, for the utilization")
    parser.add_argument("--settings", action="append", required=True, help="flow settings, later files win")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True, help="limits file with the routing layers")
    parser.add_argument("--items", help="comma-separated items to judge; default every item not skipped")
    parser.add_argument("--skip", action="append", nargs=2, default=[], metavar=("ITEM", "REASON"),
                        help="an item not judged here, printed with its reason")
    parser.add_argument("--package", help="package that sets the chain count")
    parser.add_argument("--chains", default="TILE_CHAINS", help="package parameter of the chain count")
    parser.add_argument("--max-chain", type=int, default=500)
    parser.add_argument("--utilization", type=float, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--side", action="append", nargs=2, default=[], metavar=("PATTERN", "EDGE"),
                        help="edge of the pins that match; the first match binds, and a pin in no group fails")
    parser.add_argument("--centre", action="append", default=[], metavar="PATTERN",
                        help="pins whose span is centred on the edge")
    parser.add_argument("--centre-tolerance", type=float, default=1.0, help="percent of the die's width")
    parser.add_argument("--lanes", type=int, default=4, help="lanes of a tile")
    parser.add_argument("--tile-instance", help="tile instances by index, as a format such as u_tile{}: "
                                                "cache pins then lie over their tile, not their lane")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--macro", default="idw_tile")
    parser.add_argument("--orient", default="N")
    arguments = parser.parse_args()

    skipped = [name for name, _ in arguments.skip]
    if arguments.items is None:
        items = [item for item in ITEMS if item not in skipped]
    else:
        items = [item.strip() for item in arguments.items.split(",") if item.strip()]
    unknown = [item for item in items + skipped if item not in ITEMS]
    if unknown:
        print(f"FAIL  items          unknown item {unknown[0]}")
        return 1
    for item, reason in arguments.skip:
        if item in items:
            print(f"FAIL  items          {item} is both judged and skipped")
            return 1
        print(f"SKIP  {item:<14} {reason}")
    for item in ITEMS:
        if item not in items and item not in skipped:
            print(f"FAIL  items          {item} is neither judged nor skipped with a reason")
            return 1

    settings = read_settings(arguments.settings)
    with open(arguments.limits, "rb") as limits:
        routing = tomllib.load(limits)["routing"]
    sizes = macro_sizes(arguments.lef)
    report = Report()

    if "utilization" in items:
        utilization(Design(arguments.floorplan), sizes, report, arguments.utilization, arguments.tolerance)
    placed = Design(arguments.placed)
    if "keep-outs" in items:
        keepouts(placed, sizes, report)
    if "pin sides" in items:
        pin_sides(placed, report, arguments.side)
    if "centre" in items:
        centre(placed, report, arguments.centre, arguments.centre_tolerance)
    if "cache pins" in items:
        if arguments.tile_instance:
            spans = tile_spans(placed, sizes, arguments.tile_instance, arguments.tiles)
            if len(spans) != arguments.tiles:
                report.item("cache pins", False, f"{len(spans)} of {arguments.tiles} tile instances found placed")
            else:
                cache_pins(placed, report, "cache pins", arguments.lanes, spans)
        else:
            cache_pins(placed, report, "cache pins", 1, lane_spans(placed, arguments.lanes))
    if "orientation" in items:
        orientation(placed, report, arguments.macro, arguments.orient)
    if "layers" in items:
        layers(placed, settings, report, routing["top_layer"], routing["top_supply_layer"])
    if "chains" in items:
        expected = read_package(arguments.package)[arguments.chains]
        chains(placed, settings, report, expected, arguments.max_chain,
               settings.get("scan_in_port", "scan_in"), settings.get("scan_out_port", "scan_out"))
    if "settings" in items:
        setting = 100.0 * float(settings["floorplan_utilization"])
        report.item("settings", abs(setting - arguments.utilization) < 0.01,
                    f"floorplan_utilization {setting:.0f}%, target {arguments.utilization:.0f}%")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
