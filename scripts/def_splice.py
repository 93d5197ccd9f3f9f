#!/usr/bin/env python3
# ==============================================================================
# def_splice.py  Rerouted nets spliced into the base DEF
# ==============================================================================

import argparse
import re
import sys


class SpliceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_lines(path):
    try:
        with open(path) as stream:
            return stream.readlines()
    except OSError as error:
        raise SpliceError(f'{path}: {error.strerror}')


def section(lines, name, path):
    """First and last line index of a DEF section, its header and END line included."""
    start = next((index for index, line in enumerate(lines) if re.match(rf'^{name} \d+ ;', line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f'END {name}')), None)
    if start is None or end is None or end < start:
        raise SpliceError(f'{path}: no {name} section')
    return start, end


def entries(lines, start, end, path):
    """Name -> (first line, last line) of each entry between a header and its END."""
    found = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.startswith('    - '):
            raise SpliceError(f'{path}:{index + 1}: expected an entry, found {line.strip()[:60]}')
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
            if index >= end:
                raise SpliceError(f'{path}: entry {name} has no end')
        if name in found:
            raise SpliceError(f'{path}: {name} appears twice')
        found[name] = (first, index)
        index += 1
    return found


def vias_used(text):
    return set(re.findall(r'\)\s+(\S+)(?=\s|$)', text)) - {';', 'NEW'}


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def splice(base_path, routes_path, nets_path, out_path):
    base = read_lines(base_path)
    routes = read_lines(routes_path)
    names = [line.strip() for line in read_lines(nets_path) if line.strip() and not line.startswith('#')]
    if not names:
        raise SpliceError(f'{nets_path}: names no net')

    base_start, base_end = section(base, 'NETS', base_path)
    route_start, route_end = section(routes, 'NETS', routes_path)
    base_nets = entries(base, base_start, base_end, base_path)
    route_nets = entries(routes, route_start, route_end, routes_path)

    replaced = {}
    added = []
    for name in names:
        if name not in route_nets:
            raise SpliceError(f'{routes_path}: no net {name}')
        first, last = route_nets[name]
        text = ''.join(routes[first:last + 1])
        if '+ ROUTED' not in text:
            raise SpliceError(f'{routes_path}: net {name} has no route')
        if name in base_nets:
            replaced[base_nets[name][0]] = (name, text)
        else:
            added.append(text)

    # Vias that the new routes take and the base does not define
    via_start, via_end = section(base, 'VIAS', base_path)
    base_vias = entries(base, via_start, via_end, base_path)
    route_via_start, route_via_end = section(routes, 'VIAS', routes_path)
    route_vias = entries(routes, route_via_start, route_via_end, routes_path)
    wanted = set()
    for _, text in replaced.values():
        wanted |= vias_used(text)
    for text in added:
        wanted |= vias_used(text)
    new_vias = sorted(name for name in wanted if name in route_vias and name not in base_vias)
    for name in wanted & set(route_vias) & set(base_vias):
        base_first, base_last = base_vias[name]
        route_first, route_last = route_vias[name]
        if base[base_first:base_last + 1] != routes[route_first:route_last + 1]:
            raise SpliceError(f'via {name} differs between the two files')

    output = []
    index = 0
    while index < len(base):
        line = base[index]
        if index == via_start and new_vias:
            output.append(f'VIAS {len(base_vias) + len(new_vias)} ;\n')
        elif index == via_end and new_vias:
            for name in new_vias:
                first, last = route_vias[name]
                output.extend(routes[first:last + 1])
            output.append(line)
        elif index == base_start:
            output.append(f'NETS {len(base_nets) + len(added)} ;\n')
        elif index in replaced:
            output.append(replaced[index][1])
            index = base_nets[replaced[index][0]][1] + 1
            continue
        elif index == base_end:
            output.extend(added)
            output.append(line)
        else:
            output.append(line)
        index += 1

    with open(out_path, 'w') as stream:
        stream.writelines(output)
    return len(replaced), len(added), new_vias


def main():
    parser = argparse.ArgumentParser(description='Splice rerouted nets into a DEF.')
    parser.add_argument('base', help='final DEF of the base')
    parser.add_argument('routes', help='DEF of the scratch session that routed the nets')
    parser.add_argument('nets', help='names of the nets to take, one a line')
    parser.add_argument('out', help='DEF to write')
    arguments = parser.parse_args()
    try:
        replaced, added, new_vias = splice(arguments.base, arguments.routes, arguments.nets, arguments.out)
    except SpliceError as error:
        print(f'FAIL: {error}')
        return 1
    print(f'splice: {replaced} nets rerouted, {added} nets added, {len(new_vias)} vias added'
          + (f' ({", ".join(new_vias)})' if new_vias else ''))
    print(f'splice: wrote {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
