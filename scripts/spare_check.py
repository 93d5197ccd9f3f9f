#!/usr/bin/env python3
# ==============================================================================
# spare_check.py  Spare-cell clusters of a placed or final layout
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

# Cluster contents, share of the cell area and reach, from the Glencoe-PDR Slice
# Specification, sections 10.1 to 10.4
CLUSTER = {
    'sdfh': 'SDFHx1_ASAP7_75t_L',
    'inv0': 'INVx2_ASAP7_75t_L',
    'inv1': 'INVx2_ASAP7_75t_L',
    'nand2': 'NAND2x1_ASAP7_75t_L',
    'nor2': 'NOR2x1_ASAP7_75t_L',
    'aoi21': 'AOI21x1_ASAP7_75t_L',
    'oai21': 'OAI21x1_ASAP7_75t_L',
    'ao22': 'AO22x1_ASAP7_75t_L',
    'xor2': 'XOR2x1_ASAP7_75t_L',
    'tielo': 'TIELOx1_ASAP7_75t_L',
    'tiehi': 'TIEHIx1_ASAP7_75t_L',
}
FLOP = 'sdfh'
TIES = ('tielo', 'tiehi')
SHARE_LEAST = 0.005
SHARE_MOST = 0.02
REACH_UM = 20.0
SAMPLE_UM = 1.0

CLOCK_PORT = 'clk'
ENABLE_PORT = 'scan_en'
REPEATER = re.compile(r'^(BUF|INV|CKINV|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')
CLOCK_GATE = re.compile(r'^ICG')

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
POINT = re.compile(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)')

results = []


def result(ok, item, text, details=()):
    results.append(ok)
    print(f'{"PASS" if ok else "FAIL"}  {item:<14} {text}')
    for detail in list(details)[:8]:
        print(f'      {detail}')
    if len(details) > 8:
        print(f'      and {len(details) - 8} more')


def finish():
    failed = results.count(False)
    if failed:
        print(f'spare check: FAIL, {failed} of {len(results)} items failed')
        sys.exit(1)
    print(f'spare check: PASS, {len(results)} items')
    sys.exit(0)


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ParseError(f'cannot read {path}: {error}')
        macro = None
        pin = None
        site = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'SITE' and macro is None:
                site = words[1]
            elif words[0] == 'MACRO':
                macro = {'name': words[1], 'class': '', 'size': None, 'pins': {}}
                macros[words[1]] = macro
            elif macro is None and site and words[0] == 'SIZE':
                sites[site] = (float(words[1]), float(words[3]))
            elif macro is None and site and words[0] == 'END' and words[1:] == [site]:
                site = None
            elif macro is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                macro['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE' and pin is None:
                if len(words) < 4 or words[2] != 'BY':
                    raise ParseError(f'{path}:{number}: cannot read the size of {macro["name"]}')
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = {'direction': 'INPUT', 'use': 'SIGNAL'}
                macro['pins'][words[1]] = pin
                pin_name = words[1]
            elif pin is not None and words[0] == 'DIRECTION':
                pin['direction'] = words[1]
            elif pin is not None and words[0] == 'USE':
                pin['use'] = words[1]
            elif words[0] == 'END' and pin is not None and words[1:] == [pin_name]:
                pin = None
            elif words[0] == 'END' and pin is None and words[1:] == [macro['name']]:
                if macro['size'] is None:
                    raise ParseError(f'{path}:{number}: {macro["name"]} has no size')
                macro = None
    if not macros:
        raise ParseError('no cell read from the LEF files')
    return macros, sites


def is_input(macro, pin):
    info = macro['pins'].get(pin)
    return info is not None and info['direction'] == 'INPUT' and info['use'] not in ('POWER', 'GROUND')


def is_output(macro, pin):
    info = macro['pins'].get(pin)
    return info is not None and info['direction'] == 'OUTPUT' and info['use'] not in ('POWER', 'GROUND')


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.blockages = []
        self.components = {}
        self.nets = {}
        self.pin_net = {}


def statements(lines, start, end_word):
    """Statements of a section, each joined from its lines, up to END"""
    text = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith('END ' + end_word):
            if text:
                raise ParseError(f'{end_word} ends inside a statement')
            return
        text.append(line)
        if line.endswith(';'):
            yield index + 1, ' '.join(text)
            text = []
    raise ParseError(f'{end_word} has no END')


def read_def(path, macros, sites):
    layout = Layout()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f'cannot read {path}: {error}')
    sections = set()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words:
            index += 1
            continue
        head = words[0]
        if head == 'UNITS':
            layout.dbu = int(words[3])
        elif head == 'ROW':
            if len(words) < 12 or words[6] != 'DO' or words[8] != 'BY':
                raise ParseError(f'line {index + 1}: cannot read the row')
            site = sites.get(words[2])
            if site is None:
                raise ParseError(f'line {index + 1}: no LEF names the site {words[2]}')
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 and words[10] == 'STEP' else 0
            width = count_x * step_x if count_x > 1 else round(site[0] * layout.dbu)
            height = round(site[1] * layout.dbu) * count_y
            layout.rows.append((x, y, x + width, y + height))
        elif head == 'BLOCKAGES':
            sections.add(head)
            for number, statement in statements(lines, index + 1, 'BLOCKAGES'):
                if statement.startswith('- PLACEMENT'):
                    points = POINT.findall(statement)
                    if len(points) != 2:
                        raise ParseError(f'line {number}: cannot read the placement blockage')
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    layout.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif head == 'COMPONENTS':
            sections.add(head)
            for number, statement in statements(lines, index + 1, 'COMPONENTS'):
                read_component(layout, macros, number, statement)
        elif head == 'NETS':
            sections.add(head)
            index = read_nets(layout, lines, index + 1)
            continue
        index += 1
    for section in ('COMPONENTS', 'NETS'):
        if section not in sections:
            raise ParseError(f'{path} has no {section} section')
    if layout.dbu is None or not layout.rows:
        raise ParseError(f'{path} has no units or no rows')
    return layout


ORIENTS = {'N', 'S', 'FN', 'FS', 'E', 'W', 'FE', 'FW'}


def read_component(layout, macros, number, statement):
    words = statement.rstrip(' ;').split()
    if len(words) < 3 or words[0] != '-':
        raise ParseError(f'line {number}: cannot read the component')
    name, master = words[1], words[2]
    macro = macros.get(master)
    if macro is None:
        raise ParseError(f'line {number}: no LEF names the cell {master} of {name}')
    box = None
    status = 'UNPLACED'
    for position, word in enumerate(words):
        if word in ('PLACED', 'FIXED', 'COVER') and words[position - 1] == '+':
            status = word
            if len(words) < position + 6 or words[position + 1] != '(' or words[position + 4] != ')' \
                    or words[position + 5] not in ORIENTS:
                raise ParseError(f'line {number}: cannot read the place of {name}')
            x, y = int(words[position + 2]), int(words[position + 3])
            width, height = (round(size * layout.dbu) for size in macro['size'])
            if words[position + 5] in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            box = (x, y, x + width, y + height)
    layout.components[name] = {'master': master, 'status': status, 'box': box}


def read_nets(layout, lines, start):
    """Connections of every net; the routes after the first '+' are skipped"""
    name = None
    collecting = False
    for index in range(start, len(lines)):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith('END NETS'):
            if name is not None:
                raise ParseError(f'line {index + 1}: NETS ends inside a net')
            return index + 1
        if name is None:
            if not stripped:
                continue
            if not stripped.startswith('- '):
                raise ParseError(f'line {index + 1}: cannot read the net')
            words = stripped.split(None, 2)
            name = words[1]
            layout.nets[name] = []
            collecting = True
            stripped = words[2] if len(words) > 2 else ''
        if collecting:
            part = stripped.split('+', 1)
            for inst, pin in CONNECTION.findall(part[0].replace(';', ' ')):
                layout.nets[name].append((inst, pin))
                layout.pin_net[(inst, pin)] = name
            if len(part) > 1:
                collecting = False
        if stripped.endswith(';'):
            name = None
            collecting = False
    raise ParseError('NETS has no END')


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def driver(layout, macros, net):
    for inst, pin in layout.nets.get(net, []):
        if inst == 'PIN':
            continue
        component = layout.components.get(inst)
        if component and is_output(macros[component['master']], pin):
            return inst, pin
    for inst, pin in layout.nets.get(net, []):
        if inst == 'PIN':
            return 'PIN', pin
    return None


def trace_back(layout, macros, net, memo, depth=64):
    """The port behind a net through repeaters and clock gates, as
    (port, gated, inversions), with port None where the trace stops"""
    if net in memo:
        return memo[net]
    memo[net] = (None, False, 0)
    source = driver(layout, macros, net)
    found = (None, False, 0)
    if source is not None and source[0] == 'PIN':
        found = (source[1], False, 0)
    elif source is not None and depth > 0:
        master = layout.components[source[0]]['master']
        gate = bool(CLOCK_GATE.match(master))
        if gate or REPEATER.match(master):
            upstream = layout.pin_net.get((source[0], 'CLK' if gate else 'A'))
            if upstream is not None:
                port, gated, inversions = trace_back(layout, macros, upstream, memo, depth - 1)
                found = (port, gated or gate, inversions + bool(INVERTER.match(master)))
    memo[net] = found
    return found


def next_flop(layout, macros, net, depth):
    """The scan flop or scan_out port that a chain net reaches through repeaters"""
    for inst, pin in layout.nets.get(net, []):
        if inst == 'PIN' and pin.startswith('scan_out'):
            return 'PIN', pin
        if pin == 'SI':
            return inst, pin
    if depth == 0:
        return None
    for inst, pin in layout.nets.get(net, []):
        if inst == 'PIN':
            continue
        master = layout.components[inst]['master']
        if not REPEATER.match(master) or not is_input(macros[master], pin):
            continue
        output = layout.pin_net.get((inst, 'Y'))
        if output is None:
            continue
        found = next_flop(layout, macros, output, depth - 1)
        if found:
            return found
    return None


def chains(layout, macros):
    """Every chain from its scan_in port, as the flops in order and whether it
    reaches a scan_out port"""
    traced = {}
    ports = sorted(pin for (inst, pin) in layout.pin_net if inst == 'PIN' and pin.startswith('scan_in'))
    for port in ports:
        net = layout.pin_net[('PIN', port)]
        flops = []
        seen = set()
        complete = False
        while True:
            found = next_flop(layout, macros, net, 32)
            if found is None:
                break
            inst, pin = found
            if inst == 'PIN':
                complete = True
                break
            if inst in seen:
                break
            seen.add(inst)
            flops.append(inst)
            net = layout.pin_net.get((inst, 'QN'))
            if net is None:
                break
        traced[port] = (flops, complete)
    return traced


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def cluster_name(prefix, number):
    return f'{prefix}c{number}'


def read_settings_halo(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f'cannot read {path}: {error}')
    match = re.search(r'^set\s+macro_side_halo\s+([0-9.]+)\s*$', text, re.M)
    if not match:
        raise ParseError(f'{path} sets no macro_side_halo')
    return float(match.group(1))


def box_distance(box, x, y):
    return max(0, box[0] - x, x - box[2]) + max(0, box[1] - y, y - box[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout', help='DEF of the placed or final layout')
    parser.add_argument('--lef', action='append', default=[], help='technology, cell or macro LEF')
    parser.add_argument('--settings', required=True, help='flow settings that give the macro halo')
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--reference', help='DEF of the placed layout, whose spares the layout must keep')
    args = parser.parse_args()

    try:
        macros, sites = read_lefs(args.lef)
        halo_um = read_settings_halo(args.settings)
        layout = read_def(args.layout, macros, sites)
        reference = read_def(args.reference, macros, sites) if args.reference else None
    except (ParseError, ValueError, IndexError) as error:
        result(False, 'inputs', str(error))
        finish()
    dbu = layout.dbu
    print(f'INFO  layout         {args.layout}, {len(layout.components)} components, {len(layout.nets)} nets')

    unknown = sorted({inst for pins in layout.nets.values() for inst, pin in pins
                      if inst != 'PIN' and inst not in layout.components})
    result(not unknown, 'inputs', f'{len(unknown)} instances on nets without a component', unknown)

    # Clusters by name
    pattern = re.compile(re.escape(args.prefix) + r'c(\d+)_(\w+)$')
    clusters = defaultdict(dict)
    stray = []
    for name, component in layout.components.items():
        if not name.startswith(args.prefix):
            continue
        match = pattern.match(name)
        if not match or match.group(2) not in CLUSTER:
            stray.append(f'{name} names no cluster and kind')
            continue
        clusters[match.group(1)][match.group(2)] = name
    if not clusters:
        result(False, 'contents', f'no cell named {args.prefix}*')
        finish()

    faults = list(stray)
    for number, cells in sorted(clusters.items()):
        missing = [kind for kind in CLUSTER if kind not in cells]
        if missing:
            faults.append(f'{cluster_name(args.prefix, number)} lacks {", ".join(missing)}')
        for kind, name in cells.items():
            master = layout.components[name]['master']
            if master != CLUSTER[kind]:
                faults.append(f'{name} is {master}, not {CLUSTER[kind]}')
            if layout.components[name]['box'] is None:
                faults.append(f'{name} is not placed')
    kinds = Counter(kind for cells in clusters.values() for kind in cells)
    result(not faults, 'contents', f'{len(clusters)} clusters, each of {len(CLUSTER)} cells', faults)
    print('INFO  cells          ' + ', '.join(f'{kinds[kind]} {kind}' for kind in CLUSTER))

    # Ties and open outputs
    faults = []
    for number, cells in sorted(clusters.items()):
        prefix = cluster_name(args.prefix, number)
        tie_net = prefix + '_lo'
        pins = layout.nets.get(tie_net)
        if pins is None:
            faults.append(f'{prefix} has no tie net {tie_net}')
            continue
        wanted = set()
        for kind, name in cells.items():
            if kind in TIES:
                continue
            macro = macros[layout.components[name]['master']]
            for pin in macro['pins']:
                if kind == FLOP and pin != 'D':
                    continue
                if is_input(macro, pin):
                    wanted.add((name, pin))
        drivers = [(inst, pin) for inst, pin in pins if inst == 'PIN' or inst not in layout.components
                   or is_output(macros[layout.components[inst]['master']], pin)]
        tie = cells.get('tielo')
        expected = [(tie, pin) for pin in macros[CLUSTER['tielo']]['pins'] if is_output(macros[CLUSTER['tielo']], pin)]
        if drivers != expected:
            faults.append(f'{tie_net} is driven by {" ".join("/".join(pin) for pin in drivers) or "nothing"}')
        for inst, pin in sorted(wanted - set(pins)):
            net = layout.pin_net.get((inst, pin))
            faults.append(f'{inst}/{pin} is on {net or "no net"}, not {tie_net}')
        for inst, pin in pins:
            if (inst, pin) not in wanted and (inst, pin) not in drivers:
                faults.append(f'{tie_net} also reaches {inst}/{pin}')
    result(not faults, 'ties', 'every logic input and flop D on its own cluster\'s tie-low net', faults)

    faults = []
    for cells in clusters.values():
        for kind, name in cells.items():
            if kind in (FLOP, 'tielo'):
                continue
            macro = macros[layout.components[name]['master']]
            for pin in macro['pins']:
                if not is_output(macro, pin):
                    continue
                net = layout.pin_net.get((name, pin))
                if net is not None and len(layout.nets[net]) > 1:
                    faults.append(f'{name}/{pin} drives {net}')
    result(not faults, 'open_outputs', 'logic and TIEHI outputs drive nothing', faults)

    # Clock, scan enable and chains of the flops
    memo = {}
    traced = chains(layout, macros)
    chain_of = {}
    for port, (flops, complete) in traced.items():
        for flop in flops:
            chain_of[flop] = (port, complete)
    faults = []
    chain_spares = Counter()
    chain_clocks = {}
    for number, cells in sorted(clusters.items()):
        flop = cells.get(FLOP)
        if flop is None:
            continue
        net = layout.pin_net.get((flop, 'CLK'))
        port, gated, inversions = trace_back(layout, macros, net, memo) if net else (None, False, 0)
        if port != CLOCK_PORT or gated or inversions % 2:
            state = 'a gated branch of ' if gated else ''
            faults.append(f'{flop}/CLK is on {net or "no net"}, {state}{port or "no port"}'
                          + (' inverted' if inversions % 2 else ''))
        net = layout.pin_net.get((flop, 'SE'))
        port, gated, inversions = trace_back(layout, macros, net, memo) if net else (None, False, 0)
        if port != ENABLE_PORT or inversions % 2:
            faults.append(f'{flop}/SE is on {net or "no net"}, which {ENABLE_PORT} does not drive')
        if flop not in chain_of:
            faults.append(f'{flop} is on no chain from a scan_in port')
            continue
        port, complete = chain_of[flop]
        if not complete:
            faults.append(f'{flop} is on the chain from {port}, which reaches no scan_out port')
        if port not in chain_clocks:
            clocks = set()
            for member in traced[port][0]:
                net = layout.pin_net.get((member, 'CLK'))
                clocks.add(trace_back(layout, macros, net, memo)[0] if net else None)
            chain_clocks[port] = clocks
        clocks = chain_clocks[port]
        if clocks != {CLOCK_PORT}:
            faults.append(f'{flop} is on the chain from {port}, clocked by {", ".join(sorted(map(str, clocks)))}')
        chain_spares[port] += 1
    result(not faults, 'flops', f'CLK on the {CLOCK_PORT} tree, SE on {ENABLE_PORT}, SI and QN in a {CLOCK_PORT} chain', faults)
    lengths = ', '.join(f'{port} {len(traced[port][0])} ({chain_spares[port]})' for port in sorted(traced, key=lambda p: int(re.sub(r'\D', '', p) or 0)))
    print(f'INFO  chains         flops (spares): {lengths}')

    # Share of the cell area: standard cells without taps and fill, as sign-off counts it
    def area(master):
        width, height = macros[master]['size']
        return width * height

    cell_area = 0.0
    for component in layout.components.values():
        macro = macros[component['master']]
        if macro['class'].startswith('CORE') and macro['class'] not in ('CORE WELLTAP', 'CORE SPACER'):
            cell_area += area(component['master'])
    spare_names = [name for cells in clusters.values() for name in cells.values()]
    spare_area = sum(area(layout.components[name]['master']) for name in spare_names)
    share = spare_area / cell_area if cell_area else 0.0
    result(SHARE_LEAST <= share <= SHARE_MOST, 'area',
           f'{spare_area:.1f} um2 of spares in {cell_area:.1f} um2 of cells, {100 * share:.2f}%, '
           f'{100 * SHARE_LEAST:.1f}% to {100 * SHARE_MOST:.1f}%')

    # Reach over the standard-cell area: rows outside the macros, their halos and
    # the placement blockages
    halo = round(halo_um * dbu)
    obstacles = list(layout.blockages)
    for component in layout.components.values():
        if macros[component['master']]['class'].startswith('BLOCK') and component['box']:
            x1, y1, x2, y2 = component['box']
            obstacles.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
    step = round(SAMPLE_UM * dbu)
    rows_at = defaultdict(list)
    for row in layout.rows:
        first = -(-(row[1] - core[1]) // step)
        for index in range(first, (row[3] - core[1]) // step + 1):
            rows_at[index].append((row[0], row[2]))
    cluster_boxes = []
    for cells in clusters.values():
        boxes = [layout.components[name]['box'] for name in cells.values() if layout.components[name]['box']]
        if boxes:
            outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            cluster_boxes.append((outline, boxes))
    worst = -1
    worst_point = None
    samples = 0
    beyond = 0
    reach = REACH_UM * dbu
    for index in sorted(rows_at):
        y = core[1] + index * step
        spans = rows_at[index]
        for x in range(core[0], core[2] + 1, step):
            if not any(x1 <= x <= x2 for x1, x2 in spans):
                continue
            if any(b[0] < x < b[2] and b[1] < y < b[3] for b in obstacles):
                continue
            samples += 1
            nearest = float('inf')
            for outline, boxes in sorted(cluster_boxes, key=lambda entry: box_distance(entry[0], x, y)):
                if box_distance(outline, x, y) >= nearest:
                    break
                for box in boxes:
                    nearest = min(nearest, box_distance(box, x, y))
            if nearest > reach:
                beyond += 1
            if nearest > worst:
                worst = nearest
                worst_point = (x, y)
    if not samples:
        result(False, 'reach', 'the layout has no standard-cell area')
    else:
        result(worst <= reach, 'reach',
               f'worst point ({worst_point[0] / dbu:.3f}, {worst_point[1] / dbu:.3f}) is {worst / dbu:.1f} um '
               f'from a cluster cell, at most {REACH_UM:.0f} um; {beyond} of {samples} points beyond')

    # Spares of the placed layout kept in this one
    if reference is not None:
        faults = []
        moves = []
        kept = 0
        for name, component in reference.components.items():
            if not pattern.match(name):
                continue
            final = layout.components.get(name)
            if final is None:
                faults.append(f'{name} is gone')
                continue
            if final['master'] != component['master']:
                faults.append(f'{name} is {final["master"]}, was {component["master"]}')
            if final['box'] and component['box']:
                moves.append((abs(final['box'][0] - component['box'][0]) + abs(final['box'][1] - component['box'][1]), name))
            kept += 1
        result(not faults, 'kept', f'{kept} spares of {args.reference} kept with their cells', faults)
        if moves:
            distance, name = max(moves)
            print(f'INFO  moves          largest {distance / dbu:.3f} um ({name}) since {args.reference}')

    print(f'INFO  summary        {len(clusters)} clusters, {len(spare_names)} cells, {spare_area:.1f} um2, '
          f'{100 * share:.2f}% of the cell area, worst point {max(worst, 0) / dbu:.1f} um away')
    finish()


if __name__ == '__main__':
    main()
