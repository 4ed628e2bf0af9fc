#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_cells.py
# Hold cells of a layout by endpoint group
# ------------------------------------------------------------------
#
# Reads a DEF and the LEFs of its cells. A hold cell is an instance that
# hold repair named (hold<number>). Each cell is traced forward through
# other hold cells and port buffers to the pins that its chain finally
# drives, and backward to the pin or port that starts the chain; the group
# follows from those ends. A missing file, an unparsed line, a pin without
# a direction, a hold cell without a driver or load, or a layout with no
# hold cell stops it with exit 1.

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HOLD_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$|^scan_out_buffer_\d+$")
FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")

TILE_INPUTS = (("sc_", "cache inputs"), ("qd_", "quad inputs"), ("cfg_", "configuration inputs"),
               ("rst_sync_n", "reset input"), ("scan_in", "scan inputs"))
TILE_OUTPUTS = (("sc_", "cache outputs"), ("ev_", "event outputs"), ("qd_ready", "quad ready"),
                ("scan_out", "scan outputs"))


class Layout:
    def __init__(self):
        self.masters = {}
        self.ports = {}
        self.nets = defaultdict(list)
        self.net_of = {}
        self.area = {}
        self.units = 1000


def read_lefs(paths):
    directions = defaultdict(dict)
    sizes = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(open(path), start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                try:
                    sizes[macro] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise ValueError(f"{path}:{number}: SIZE not parsed")
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not directions:
        raise ValueError("no LEF macro with pin directions")
    return directions, sizes


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    for number, line in enumerate(open(path), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if section is None:
            words = text.split()
            if words[0] == "UNITS" and len(words) >= 4:
                layout.units = int(words[3])
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if text.startswith("END ") and text.split()[1] == section:
            section = None
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        whole = " ".join(statement)
        statement = []
        words = whole.split()
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"{path}:{number}: {section} entry not parsed")
        if section == "COMPONENTS":
            layout.masters[words[1]] = words[2]
        elif section == "PINS":
            match = re.search(r"\+ DIRECTION (\w+)", whole)
            if not match:
                raise ValueError(f"{path}:{number}: pin {words[1]} has no direction")
            layout.ports[words[1]] = match.group(1)
        else:
            name = words[1]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", whole.split("+")[0]):
                layout.nets[name].append((instance, pin))
                layout.net_of[(instance, pin)] = name
    if not layout.masters or not layout.nets:
        raise ValueError(f"{path}: no components or nets")
    return layout


def unescape(name):
    return name.replace("\\", "")


class Tracer:
    def __init__(self, layout, directions):
        self.layout = layout
        self.directions = directions

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.layout.ports.get(pin)
            if port is None:
                raise ValueError(f"port {pin} is not in PINS")
            return "OUTPUT" if port == "INPUT" else "INPUT"
        master = self.layout.masters.get(instance)
        if master is None:
            raise ValueError(f"net pin on unknown instance {instance}")
        found = self.directions.get(master, {}).get(pin)
        if found is None:
            raise ValueError(f"pin {pin} of {master} has no direction")
        return found

    def pins(self, instance):
        return [(pin, net) for (name, pin), net in self.layout.net_of.items() if name == instance]

    def transparent(self, instance):
        return instance != "PIN" and (HOLD_NAME.match(instance) or PORT_BUFFER_NAME.match(instance))

    def output_net(self, instance):
        nets = [net for pin, net in self.cell_pins[instance] if self.direction(instance, pin) == "OUTPUT"]
        return nets[0] if nets else None

    def input_net(self, instance):
        nets = [net for pin, net in self.cell_pins[instance] if self.direction(instance, pin) == "INPUT"]
        return nets[0] if nets else None

    def index(self):
        self.cell_pins = defaultdict(list)
        for (instance, pin), net in self.layout.net_of.items():
            if instance != "PIN":
                self.cell_pins[instance].append((pin, net))

    def sinks(self, instance):
        found, queue, seen = [], [instance], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            net = self.output_net(current)
            if net is None:
                raise ValueError(f"{current} drives no net")
            for name, pin in self.layout.nets[net]:
                if name == current:
                    continue
                if self.direction(name, pin) != "INPUT":
                    continue
                if self.transparent(name):
                    queue.append(name)
                else:
                    found.append((name, pin))
        if not found:
            raise ValueError(f"{instance} drives no pin")
        return found

    def origin(self, instance):
        current, seen = instance, set()
        while True:
            if current in seen:
                raise ValueError(f"{instance}: loop of buffers")
            seen.add(current)
            net = self.input_net(current)
            if net is None:
                raise ValueError(f"{current} has no input net")
            drivers = [(name, pin) for name, pin in self.layout.nets[net]
                       if name != current and self.direction(name, pin) == "OUTPUT"]
            if len(drivers) != 1:
                raise ValueError(f"net {net} has {len(drivers)} drivers")
            name, pin = drivers[0]
            if self.transparent(name):
                current = name
                continue
            return name, pin


def family(port, table):
    for prefix, label in table:
        if port.startswith(prefix):
            return label
    return "other ports"


def clock_net(tracer, instance):
    for pin, net in tracer.cell_pins[instance]:
        if pin == "CLK":
            return net
    return None


def is_flop(tracer, instance):
    return instance != "PIN" and FLOP_MASTER.match(tracer.layout.masters[instance]) is not None


def group_tile(tracer, instance):
    start = tracer.origin(instance)
    ends = tracer.sinks(instance)
    if start[0] == "PIN":
        return "input port: " + family(start[1], TILE_INPUTS)
    ports = [pin for name, pin in ends if name == "PIN"]
    if ports:
        return "output port: " + family(ports[0], TILE_OUTPUTS)
    if all(pin == "SI" and is_flop(tracer, name) for name, pin in ends):
        if is_flop(tracer, start[0]):
            leaves = {clock_net(tracer, name) for name, _ in ends}
            if leaves == {clock_net(tracer, start[0])}:
                return "scan link within a leaf"
            return "scan link between leaves"
        return "scan link from other logic"
    if all(pin in ("SE",) for _, pin in ends):
        return "internal: clock-gate test enables"
    return "internal: functional paths"


def top_module(name):
    text = unescape(name)
    return text.split(".")[0].split("/")[0]


def group_top(tracer, instance, block):
    start = tracer.origin(instance)
    ends = tracer.sinks(instance)
    masters = tracer.layout.masters
    if start[0] != "PIN" and masters[start[0]] == block:
        return "tile outputs"
    if any(name != "PIN" and masters[name] == block for name, _ in ends):
        if start[0] == "PIN":
            return "tile inputs from ports: " + start[1].split("[")[0].rstrip("0123456789_")
        return "tile inputs from top logic"
    if start[0] == "PIN":
        port = start[1]
        if port.startswith("px_"):
            return "pixel export inputs"
        if port.startswith("scan_in"):
            return "scan inputs"
        if port.startswith("ahb_"):
            return "AHB inputs"
        return "other inputs"
    if any(name == "PIN" for name, _ in ends):
        return "output ports"
    if all(pin == "SI" and is_flop(tracer, name) for name, pin in ends):
        return "scan links"
    modules = Counter(top_module(name) for name, _ in ends)
    return "registers of " + modules.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser(description="Hold cells of a layout by endpoint group")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and block")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--block", default="idw_tile", help="master of the hardened block at the top")
    parser.add_argument("--out", help="TSV of every hold cell with its group")
    parser.add_argument("--max-tile-inputs", type=int,
                        help="top: most hold cells allowed on paths into the block's pins")
    arguments = parser.parse_args()
    if arguments.max_tile_inputs is not None and arguments.level != "top":
        print("FAIL  hold cells: --max-tile-inputs applies to the top alone")
        return 1

    try:
        for path in [arguments.def_file] + arguments.lef:
            if not Path(path).is_file():
                raise ValueError(f"{path}: no such file")
        directions, sizes = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file)
        tracer = Tracer(layout, directions)
        tracer.index()
        holds = sorted(name for name in layout.masters if HOLD_NAME.match(name))
        if not holds:
            raise ValueError(f"{arguments.def_file}: no hold cell")
        groups = {}
        for name in holds:
            if arguments.level == "tile":
                groups[name] = group_tile(tracer, name)
            else:
                groups[name] = group_top(tracer, name, arguments.block)
        missing = sorted({master for master in layout.masters.values() if master not in sizes})
        if missing:
            raise ValueError(f"no LEF size for {', '.join(missing[:5])}")
    except (OSError, ValueError) as error:
        print(f"FAIL  hold cells: {error}")
        return 1

    physical = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
    placed = [name for name, master in layout.masters.items()
              if not physical.match(master) and master != arguments.block]
    hold_area = sum(sizes[layout.masters[name]] for name in holds)
    cell_area = sum(sizes[layout.masters[name]] for name in placed)
    delay_cells = [name for name in placed if name not in groups and layout.masters[name].startswith("HB")]
    counts = Counter(groups.values())
    masters = Counter(layout.masters[name] for name in holds)
    print(f"hold cells {len(holds)}  of {len(placed)} placed cells  "
          f"area {hold_area:.1f} of {cell_area:.1f} um2  ({arguments.def_file})")
    print(f"  other cells of a delay-cell master (port buffers and repair cells): {len(delay_cells)}")
    for group, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:7d}  {group}")
    print("  masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write("cell\tmaster\tgroup\n")
            for name in holds:
                table.write(f"{name}\t{layout.masters[name]}\t{groups[name]}\n")
    if arguments.max_tile_inputs is not None:
        into_tiles = sum(count for group, count in counts.items() if group.startswith("tile inputs"))
        if into_tiles > arguments.max_tile_inputs:
            print(f"FAIL  hold cells: {into_tiles} hold cells on paths into {arguments.block} pins, "
                  f"at most {arguments.max_tile_inputs} allowed")
            return 1
        print(f"PASS  hold cells: {into_tiles} hold cells on paths into {arguments.block} pins, "
              f"at most {arguments.max_tile_inputs} allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
