#!/usr/bin/env python3
# ==============================================================================
# hold_cells.py  Hold-repair cells of a layout netlist, by where they sit
# ==============================================================================
#
# A hold-repair cell is an instance whose name holds "hold" and whose cell is
# a buffer or a delay cell. Each is followed forward through further repair cells to the pins
# that it finally feeds, and counted as one of:
#   shift       every pin fed is a scan flop's scan input (SI)
#   macro       every pin fed is an SRAM macro's input
#   functional  every pin fed is a register's or gate's data input, or a port
#   mixed       pins of more than one kind (listed one by one)
#
# Usage: hold_cells.py NETLIST [--list FILE] [--at-most COUNT]
# Prints one line per kind and a total, and exits 1 on a netlist that it
# cannot read, on no repair cell at all, on a cell whose loads it cannot
# follow, or on more cells than COUNT.

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
MACRO_PREFIX = 'fakeram'


def fail(message):
    print(f'FAIL  {message}')
    print('hold cells: FAIL')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--list', help='write each repair cell and its kind to this file')
    parser.add_argument('--at-most', type=int, help='fail on more repair cells than this')
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f'cannot read {args.netlist}: {error}')
    modules = MODULE.findall(text)
    if len(modules) != 1:
        fail(f'{args.netlist} holds {len(modules)} modules, not one flat block')
    body = text[text.index('module'):]
    # Port declarations end at the first instance; skip the header
    header_end = body.index(');') + 2
    body = body[header_end:]

    cells = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ('input', 'output', 'wire', 'inout', 'assign', 'module'):
            continue
        name = name.lstrip('\\')
        connections = dict(PIN.findall(pins))
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if not net or pin in OUTPUT_PINS:
                continue
            # A bus pin may take a concatenation of nets
            for part in net.strip('{}').split(','):
                part = part.strip()
                if part:
                    loads[part].append((name, pin))
    if not cells:
        fail(f'no instance read from {args.netlist}')
    ports = set()
    for match in re.finditer(r'^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);', text, re.M):
        for port in match.group(1).split(','):
            ports.add(port.strip().lstrip('\\'))

    def is_repair(name):
        cell = cells[name][0]
        return 'hold' in name and cell.startswith(('BUF', 'HB'))

    repair = sorted(name for name in cells if is_repair(name))
    if not repair:
        fail('no hold-repair cell found')

    def kind_of_pin(name, pin):
        cell = cells[name][0]
        if cell.startswith(MACRO_PREFIX):
            return 'macro'
        if pin == 'SI' and cell.startswith('SDF'):
            return 'shift'
        return 'functional'

    kinds = Counter()
    listing = []
    for name in repair:
        cell, connections = cells[name]
        net = connections.get('Y')
        if not net:
            fail(f'{name} ({cell}) has no output net')
        found = set()
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            fed = loads.get(current, [])
            base = re.sub(r'\[\d+\]$', '', current.lstrip('\\'))
            if current.lstrip('\\') in ports or base in ports:
                found.add('functional')
            if not fed and not found:
                fail(f'{name} drives {current}, which feeds no pin and no port')
            for load, pin in fed:
                if is_repair(load):
                    frontier.append(cells[load][1].get('Y'))
                else:
                    found.add(kind_of_pin(load, pin))
        kind = found.pop() if len(found) == 1 else 'mixed'
        kinds[kind] += 1
        listing.append(f'{name}\t{cell}\t{kind}')

    if args.list:
        with open(args.list, 'w') as handle:
            handle.write('\n'.join(listing) + '\n')
    for kind in ('shift', 'functional', 'macro', 'mixed'):
        print(f'INFO  {kind:<11} {kinds[kind]:6d}')
    cell_count = Counter(cells[name][0] for name in repair)
    print(f'INFO  total       {len(repair):6d}  ' + ', '.join(f'{count} {cell}' for cell, count in sorted(cell_count.items())))
    if args.at_most is not None and len(repair) > args.at_most:
        print(f'FAIL  {len(repair)} hold-repair cells, more than {args.at_most}')
        print('hold cells: FAIL')
        sys.exit(1)
    limit = f', at most {args.at_most}' if args.at_most is not None else ''
    print(f'hold cells: {len(repair)} in {args.netlist}{limit}')


if __name__ == '__main__':
    main()
