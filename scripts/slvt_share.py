#!/usr/bin/env python3
# ------------------------------------------------------------------
# slvt_share.py
# Share of SLVT cells in a placed block
# ------------------------------------------------------------------

"""Count SLVT cells (suffix _SL) over all cells of a DEF or Verilog netlist.

Taps, fillers and decaps are physical only and are not counted. The share
fails above the limit, and a layout with no cells fails too.
"""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
FLAVOUR = re.compile(r'_ASAP7_75t_(SL|L|R|SRAM)$')
DEF_COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)')
VERILOG_INSTANCE = re.compile(r'^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)


def fail(block, message):
    print(f'FAIL  slvt share {block}: {message}')
    sys.exit(1)


def def_masters(text, block):
    section = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        fail(block, 'no COMPONENTS section')
    masters = []
    for line in section.group(2).splitlines():
        match = DEF_COMPONENT.match(line)
        if match:
            masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        fail(block, f'{len(masters)} components read, the DEF declares {section.group(1)}')
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='DEF or Verilog netlist')
    parser.add_argument('--block', required=True)
    parser.add_argument('--limit', type=float, required=True, help='largest share in percent')
    args = parser.parse_args()

    try:
        text = open(args.layout).read()
    except OSError as error:
        fail(args.block, f'cannot read the layout: {error}')

    if re.search(r'^DESIGN\s', text, re.M):
        masters = def_masters(text, args.block)
    else:
        masters = [match.group(1) for match in VERILOG_INSTANCE.finditer(text)]

    counts = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            counts['physical'] += 1
            continue
        flavour = FLAVOUR.search(master)
        counts[flavour.group(1) if flavour else 'other'] += 1

    cells = sum(count for kind, count in counts.items() if kind != 'physical')
    if cells == 0:
        fail(args.block, f'no cells in {args.layout}')
    share = 100.0 * counts['SL'] / cells
    figures = (f'{counts["SL"]} SLVT of {cells} cells = {share:.1f}% (limit {args.limit:g}%), '
               f'{counts["L"]} LVT, {counts["other"] + counts["R"] + counts["SRAM"]} other, '
               f'{counts["physical"]} physical cells not counted, {args.layout}')
    if share > args.limit:
        fail(args.block, figures)
    print(f'PASS  slvt share {args.block}: {figures}')


if __name__ == '__main__':
    main()
