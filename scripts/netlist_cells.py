#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_cells.py
# Cell counts of a gate netlist by unit
# ------------------------------------------------------------------

import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def macro_areas(lef_paths):
    areas = {}
    name = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    areas[name] = float(words[1]) * float(words[3])
    return areas


def unit_of(instance, depth):
    """Unit path to a depth; below the first level, generate indices are merged."""
    path = instance.lstrip("\\").split(".")[:-1][:depth]
    path = path[:1] + [re.sub(r"\[\d+\]", "[*]", part) for part in path[1:]]
    return ".".join(path) if path else "(top)"


def main():
    netlist, lefs = sys.argv[1], sys.argv[2:]
    areas = macro_areas(lefs)
    cells = []
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.append((match.group(1), match.group(2)))

    # Totals
    total = len(cells)
    flops = sum(1 for cell, _ in cells if cell.startswith(("DFF", "SDF")))
    gates = sum(1 for cell, _ in cells if cell.startswith("ICG"))
    slvt = sum(1 for cell, _ in cells if cell.endswith("_SL"))
    inverters = sum(1 for cell, _ in cells if cell.startswith(("INV", "BUF")))
    area = sum(areas.get(cell, 0.0) for cell, _ in cells)
    print(f"{'cells':<24}{total:>10}")
    print(f"{'flops':<24}{flops:>10}")
    print(f"{'clock gates':<24}{gates:>10}")
    print(f"{'inverters and buffers':<24}{inverters:>10}")
    print(f"{'SLVT cells':<24}{slvt:>10}{100.0 * slvt / max(total, 1):>9.1f} %")
    print(f"{'cell area um2':<24}{area:>10.1f}")
    print()

    # Units
    for depth in (1, 3):
        count = Counter()
        flop_count = Counter()
        area_by = defaultdict(float)
        for cell, instance in cells:
            unit = unit_of(instance, depth)
            count[unit] += 1
            area_by[unit] += areas.get(cell, 0.0)
            if cell.startswith(("DFF", "SDF")):
                flop_count[unit] += 1
        print(f"{'unit (depth ' + str(depth) + ')':<40}{'cells':>10}{'flops':>10}{'area um2':>12}")
        for unit in sorted(count):
            print(f"{unit:<40}{count[unit]:>10}{flop_count[unit]:>10}{area_by[unit]:>12.1f}")
        print()


if __name__ == "__main__":
    main()
