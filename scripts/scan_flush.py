#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_flush.py
# Chain lengths of a stitched netlist for the flush bench
# ------------------------------------------------------------------

"""Write the chain count and lengths that the scan flush bench expects.

Lengths come from the layout's chain list. The netlist is read only to
see that its scan ports match the list and that every scan flop of the
netlist is on exactly one chain.
"""

import argparse
import re
import sys

PORT = re.compile(r'^\s*(input|output)\s*\[(\d+):(\d+)\]\s*(scan_in|scan_out)\s*;', re.M)
INSTANCE = re.compile(r'^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)


def fail(block, message):
    print(f'FAIL  scan flush {block}: {message}')
    sys.exit(1)


def plain(name):
    return name.lstrip('\\').replace('\\', '')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--block', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain list: bit, then flops from scan_in to scan_out')
    parser.add_argument('--out', required=True, help='include file for the bench')
    args = parser.parse_args()

    # Chain list
    try:
        lines = [line.split() for line in open(args.chains) if line.strip()]
    except OSError as error:
        fail(args.block, f'no chain list: {error}')
    chains = {}
    for fields in lines:
        if not fields[0].isdigit() or len(fields) < 2:
            fail(args.block, f'unreadable line in {args.chains}: {" ".join(fields)[:80]}')
        chains[int(fields[0])] = [plain(name.strip('{}')) for name in fields[1:]]

    # Netlist ports and scan flops
    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(args.block, f'no netlist: {error}')
    widths = {match.group(4): int(match.group(2)) - int(match.group(3)) + 1 for match in PORT.finditer(text)}
    if set(widths) != {'scan_in', 'scan_out'} or widths['scan_in'] != widths['scan_out']:
        fail(args.block, f'scan ports of the netlist are {widths}')
    count = widths['scan_in']
    if sorted(chains) != list(range(count)):
        fail(args.block, f'the netlist has {count} chains, the chain list {len(chains)}')

    flops = [plain(match.group(2)) for match in INSTANCE.finditer(text)]
    listed = [name for order in chains.values() for name in order]
    if len(set(listed)) != len(listed):
        fail(args.block, 'a flop is listed on two chains')
    missing = set(listed) - set(flops)
    unlisted = set(flops) - set(listed)
    if missing:
        fail(args.block, f'{len(missing)} listed flops are not in the netlist, e.g. {sorted(missing)[0]}')
    if unlisted:
        fail(args.block, f'{len(unlisted)} scan flops are on no chain, e.g. {sorted(unlisted)[0]}')

    # Bench parameters
    lengths = [len(chains[bit]) for bit in range(count)]
    with open(args.out, 'w') as include:
        include.write(f'localparam int CHAINS  = {count};\n')
        include.write(f'localparam int LONGEST = {max(lengths)};\n')
        include.write('localparam int CHAIN_LENGTH [CHAINS] = \'{' + ', '.join(map(str, lengths)) + '};\n')
    print(f'scan flush {args.block}: {count} chains, {len(listed)} flops, {min(lengths)} to {max(lengths)} a chain')


if __name__ == '__main__':
    main()
