#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_flush.py
# Chain lengths of a stitched netlist for the flush bench
# ------------------------------------------------------------------

"""Write the chain count and lengths that the scan flush bench expects.

Lengths come from the layout's chain list. The netlist is read only to
see that its scan ports match the list and that every scan flop of the
netlist is on exactly one chain. At the top, the chains of the hardened
blocks come first on the scan ports, block by block, and their lengths
come from the block's own chain list.
"""

import argparse
import re
import sys

PORT = re.compile(r'^\s*(input|output)\s*\[(\d+):(\d+)\]\s*(scan_in|scan_out)\s*;', re.M)
INSTANCE = re.compile(r'^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
PLAIN_STORAGE = re.compile(r'^\s*((DFF|DHL|DLL)\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)


def fail(block, message):
    print(f'FAIL  scan flush {block}: {message}')
    sys.exit(1)


def plain(name):
    return name.lstrip('\\').replace('\\', '')


def read_chains(block, path):
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        fail(block, f'no chain list: {error}')
    chains = {}
    for fields in lines:
        if not fields[0].isdigit() or len(fields) < 2:
            fail(block, f'unreadable line in {path}: {" ".join(fields)[:80]}')
        chains[int(fields[0])] = [plain(name.strip('{}')) for name in fields[1:]]
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--block', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain list: bit, then flops from scan_in to scan_out')
    parser.add_argument('--out', required=True, help='include file for the bench')
    parser.add_argument('--macro', help='module of the hardened blocks placed at this level')
    parser.add_argument('--macro-chains', help='chain list of that module')
    args = parser.parse_args()

    chains = read_chains(args.block, args.chains)

    # Netlist ports and scan flops
    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(args.block, f'no netlist: {error}')
    widths = {match.group(4): int(match.group(2)) - int(match.group(3)) + 1 for match in PORT.finditer(text)}
    if set(widths) != {'scan_in', 'scan_out'} or widths['scan_in'] != widths['scan_out']:
        fail(args.block, f'scan ports of the netlist are {widths}')
    count = widths['scan_in']

    # Chains of the hardened blocks, block after block from bit 0
    lengths = {}
    first_own = 0
    if args.macro:
        macro_chains = read_chains(args.macro, args.macro_chains)
        instances = re.findall(r'^\s*' + re.escape(args.macro) + r'\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', text, re.M)
        if not instances:
            fail(args.block, f'no instance of {args.macro} in the netlist')
        for instance in range(len(instances)):
            for bit, order in macro_chains.items():
                lengths[instance * len(macro_chains) + bit] = len(order)
        first_own = len(instances) * len(macro_chains)
    for bit, order in chains.items():
        lengths[bit] = len(order)
    if sorted(lengths) != list(range(count)) or min(chains, default=first_own) != first_own:
        fail(args.block, f'the netlist has {count} chains, the chain lists give bits {min(lengths)} to {max(lengths)} '
                         f'({len(lengths)} in all, own chains from bit {min(chains, default=-1)})')

    # Full scan: no flop or latch of the netlist is left without its scan twin
    plain_storage = [plain(match.group(3)) for match in PLAIN_STORAGE.finditer(text)]
    if plain_storage:
        fail(args.block, f'{len(plain_storage)} flops or latches have no scan input, e.g. {plain_storage[0]}')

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
    lengths = [lengths[bit] for bit in range(count)]
    with open(args.out, 'w') as include:
        include.write(f'localparam int CHAINS  = {count};\n')
        include.write(f'localparam int LONGEST = {max(lengths)};\n')
        include.write('localparam int CHAIN_LENGTH [CHAINS] = \'{' + ', '.join(map(str, lengths)) + '};\n')
    print(f'scan flush {args.block}: {count} chains, {len(listed)} own flops, {min(lengths)} to {max(lengths)} a chain')


if __name__ == '__main__':
    main()
