#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py  Functional ECO edits from two gate-level netlists
# ==============================================================================
#
# Usage:
#   eco_patch.py --old ROUTED.v --new SYNTH.v --edits OUT.eco --report OUT.txt
#                [--out-netlist PATCHED.v] [--inserted 'scan_out*'] [--liberty FILE ...]
#   eco_patch.py --old ROUTED.v --new SYNTH.v --check EDITS.eco --report OUT.txt
#                [--spares PREFIX]
#
# The first form writes the edits that turn the old netlist into one that is
# equivalent to the new one, applies them in memory and checks the result by
# simulation with another seed. The second form only applies and checks an
# existing edit file. Either exits 1 on a mismatch, an unreadable line, an
# unknown cell or a missing file. Without --liberty the ASAP7 SS views under
# $PLATFORM_DIR are read. make eco-patch-test runs the small case in
# tests/cases and its faults.
#
# An endpoint whose logic reads a register that only one netlist holds counts
# as changed even where the signatures agree, because a decode such as one
# register index is rarely hit by random patterns. For the same reason a new
# net that is almost constant is taken from an old one only where both cones
# are small enough to enumerate.
#
# A metal-only ECO reuses spare flops for new registers. Its edit line
# 'reuse SPARE REGISTER same|inverted' gives the spare the new register's name
# for the check, and says whether the spare holds the register's value or its
# complement. With --spares, the spare flops left unused, which the new netlist
# lacks, are not counted as missing registers.

import argparse
import fnmatch
import glob
import gzip
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

PREFIX = 'eco1_'
SUPPORT_LIMIT = 96
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|FILLCELL|DECAP)', re.I)
SCAN_PINS = ('SE', 'SI')


class PatchError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin or bus bit -> direction
        self.buses = {}         # bus -> [bits, most significant first]
        self.functions = {}     # output pin -> expression
        self.flop = None        # (state, inverse state, next_state)
        self.latch = False
        self.gate = {}          # clock gate role -> pin
        self.macro = False
        self.clock_pins = set()
        self.kind = None
        self.compiled = {}      # output -> (inputs, function)
        self.data_pin = None
        self.state_polarity = {}  # flop output -> False for s, True for !s


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        types = {}
        stack = []
        cell = None
        with opener(path, 'rt') as stream:
            for line in stream:
                if '{' not in line and '}' not in line and ':' not in line:
                    continue
                opened = GROUP.match(line)
                if not opened and '{' in line:
                    stack.extend([['', '', {}]] * line.count('{'))
                if opened:
                    kind, argument = opened.group(1), opened.group(2).strip()
                    stack.append([kind, argument, {}])
                    if kind == 'cell':
                        cell = Cell(argument)
                        cells[argument] = cell
                    elif cell is not None and kind == 'memory':
                        cell.macro = True
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack:
                        stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
                for _ in range(line.count('}')):
                    if not stack:
                        break
                    kind, argument, attributes = stack.pop()
                    if kind == 'type':
                        types[argument] = attributes
                    elif cell is None:
                        continue
                    elif kind == 'cell':
                        if attributes.get('clock_gating_integrated_cell'):
                            cell.kind = 'gate'
                        cell = None
                    elif kind in ('pin', 'bus') and stack and stack[-1][0] == 'cell':
                        direction = attributes.get('direction', '')
                        if direction == 'internal':
                            continue
                        if kind == 'bus':
                            bus_type = types.get(attributes.get('bus_type', ''))
                            if bus_type is None:
                                raise PatchError(f'{path}: bus {argument} of {cell.name} has no known type')
                            high, low = int(bus_type['bit_from']), int(bus_type['bit_to'])
                            step = -1 if high >= low else 1
                            bits = [f'{argument}[{index}]' for index in range(high, low + step, step)]
                            cell.buses[argument] = bits
                        else:
                            bits = [argument]
                        for bit in bits:
                            cell.pins[bit] = direction
                            if attributes.get('clock') == 'true':
                                cell.clock_pins.add(bit)
                        if 'function' in attributes and kind == 'pin':
                            cell.functions[argument] = attributes['function']
                        for role in ('clock_gate_enable_pin', 'clock_gate_clock_pin',
                                     'clock_gate_out_pin', 'clock_gate_test_pin'):
                            if attributes.get(role) == 'true':
                                cell.gate[role] = argument
                    elif kind == 'ff' and stack and stack[-1][0] == 'cell':
                        names = [name.strip() for name in argument.split(',')]
                        cell.flop = (names[0], names[1], attributes.get('next_state', ''))
                        if 'clocked_on' in attributes:
                            cell.clock_pins.update(re.findall(r'\w+', attributes['clocked_on']))
                    elif kind == 'latch' and stack and stack[-1][0] == 'cell':
                        cell.latch = True
    for cell in cells.values():
        classify(cell)
    return cells


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def compile_function(expression, inputs_out):
    """Python source for a Liberty function over bit-parallel integers."""
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise PatchError(f'cannot read function "{expression}"')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor():
        terms = [parse_and()]
        while peek() == '^':
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ('+', '|', '^', ')', "'"):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_not():
        if peek() == '!':
            take()
            return f'(M ^ {parse_not()})'
        term = parse_atom()
        while peek() == "'":
            take()
            term = f'(M ^ {term})'
        return term

    def parse_atom():
        token = take() if peek() is not None else None
        if token == '(':
            inner = parse_or()
            if take() != ')':
                raise PatchError(f'unbalanced function "{expression}"')
            return inner
        if token == '0':
            return '0'
        if token == '1':
            return 'M'
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise PatchError(f'cannot read function "{expression}"')
        if token not in inputs_out:
            inputs_out.append(token)
        return f'v{inputs_out.index(token)}'

    source = parse_or()
    if cursor[0] != len(tokens):
        raise PatchError(f'cannot read function "{expression}"')
    return source


def make_function(expression):
    inputs = []
    source = compile_function(expression, inputs)
    arguments = ', '.join(['M'] + [f'v{index}' for index in range(len(inputs))])
    return inputs, eval(f'lambda {arguments}: {source}')


def classify(cell):
    signal_pins = [pin for pin, direction in cell.pins.items() if direction in ('input', 'output', 'inout')]
    if cell.kind == 'gate':
        for role in ('clock_gate_enable_pin', 'clock_gate_clock_pin', 'clock_gate_out_pin'):
            if role not in cell.gate:
                cell.kind = 'unknown'
        return
    if cell.macro or cell.buses or cell.name.startswith(('fakeram', 'fakeregfile')):
        cell.kind = 'macro'
        return
    if cell.latch:
        cell.kind = 'latch'
        return
    if cell.flop:
        state, inverse, next_state = cell.flop
        inputs, function = make_function(next_state)
        data = [pin for pin in inputs if pin not in SCAN_PINS]
        if len(data) != 1:
            cell.kind = 'unknown'
            return
        cell.data_pin = data[0]
        # Value of the state variable when D = 1 and scan is off
        held = []
        for scan_in in (0, 1):
            values = [1 if pin == cell.data_pin else (scan_in if pin == 'SI' else 0) for pin in inputs]
            held.append(function(1, *values) & 1)
            values = [0 if pin == cell.data_pin else (scan_in if pin == 'SI' else 0) for pin in inputs]
            held.append(function(1, *values) & 1)
        if held not in ([1, 0, 1, 0], [0, 1, 0, 1]):
            cell.kind = 'unknown'
            return
        state_inverted = held[0] == 0
        for pin, expression in cell.functions.items():
            if expression.strip() == state:
                cell.state_polarity[pin] = state_inverted
            elif expression.strip() == inverse:
                cell.state_polarity[pin] = not state_inverted
            else:
                cell.kind = 'unknown'
                return
        cell.kind = 'flop'
        return
    outputs = [pin for pin in signal_pins if cell.pins[pin] == 'output']
    if not signal_pins:
        cell.kind = 'physical'
        return
    if not outputs or any(pin not in cell.functions for pin in outputs):
        cell.kind = 'unknown'
        return
    for pin in outputs:
        cell.compiled[pin] = make_function(cell.functions[pin])
    cell.kind = 'tie' if all(not cell.compiled[pin][0] for pin in outputs) else 'logic'


def buffer_polarity(cell):
    """None, or False for a buffer and True for an inverter."""
    if cell.kind != 'logic' or len(cell.compiled) != 1:
        return None
    inputs, function = next(iter(cell.compiled.values()))
    if len(inputs) != 1:
        return None
    table = (function(1, 0) & 1, function(1, 1) & 1)
    return {(0, 1): False, (1, 0): True}.get(table)


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")
SIMPLE_NAME = re.compile(r'^[A-Za-z_][\w$]*$')
BIT_NAME = re.compile(r'^(.*)\[(\d+)\]$')


class Netlist:
    def __init__(self):
        self.name = ''
        self.ports = []          # (name, direction, msb, lsb or None)
        self.vectors = {}        # declared bus -> (msb, lsb)
        self.instances = {}      # name -> [master, {pin: net}]
        self.nets = set()
        self.path = ''
        self.inverted = set()    # registers that hold their complement

    def port_bits(self, direction=None):
        for name, port_direction, msb, lsb in self.ports:
            if direction and port_direction != direction:
                continue
            if msb is None:
                yield name
            else:
                step = -1 if msb >= lsb else 1
                for index in range(msb, lsb + step, step):
                    yield f'{name}[{index}]'


def unescape(token):
    return token[1:] if token.startswith('\\') else token


def read_verilog(path):
    if not os.path.isfile(path):
        raise PatchError(f'{path}: no such file')
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    netlist = Netlist()
    netlist.path = path
    tokens = VERILOG_TOKEN.findall(text)
    statements = []
    current = []
    for token in tokens:
        current.append(token)
        if token == ';' or (token == 'endmodule' and len(current) == 1):
            statements.append(current)
            current = []
    if any(token.strip() for token in current):
        raise PatchError(f'{path}: text after the last statement: {" ".join(current[:8])}')
    aliases = {}
    modules = 0
    for statement in statements:
        head = statement[0]
        if head == 'module':
            modules += 1
            if modules > 1:
                raise PatchError(f'{path}: more than one module; only flat netlists are read')
            netlist.name = unescape(statement[1])
        elif head == 'endmodule':
            continue
        elif head in ('input', 'output', 'inout', 'wire'):
            read_declaration(netlist, statement, path)
        elif head == 'assign':
            try:
                equals = statement.index('=')
            except ValueError:
                raise PatchError(f'{path}: cannot read {" ".join(statement[:12])}')
            left = read_expression(netlist, statement[1:equals], path)
            right = read_expression(netlist, statement[equals + 1:-1], path)
            if len(left) != len(right):
                raise PatchError(f'{path}: widths differ in {" ".join(statement[:12])}')
            for target, source in zip(left, right):
                aliases[target] = source
        else:
            read_instance(netlist, statement, path)
    if modules != 1:
        raise PatchError(f'{path}: no module found')
    if aliases:
        merge_aliases(netlist, aliases)
    return netlist


def read_declaration(netlist, statement, path):
    body = statement[1:-1]
    msb = lsb = None
    if body and body[0] == '[':
        try:
            close = body.index(']')
            msb, lsb = int(body[1]), int(body[3])
        except (ValueError, IndexError):
            raise PatchError(f'{path}: cannot read {" ".join(statement[:12])}')
        body = body[close + 1:]
    names = [unescape(token) for token in body if token != ',']
    for name in names:
        if statement[0] != 'wire':
            netlist.ports.append((name, statement[0], msb, lsb))
        if msb is None:
            netlist.nets.add(name)
        else:
            netlist.vectors[name] = (msb, lsb)
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                netlist.nets.add(f'{name}[{index}]')


def read_expression(netlist, tokens, path):
    """Bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == '{':
        if tokens[-1] != '}':
            raise PatchError(f'{path}: cannot read {" ".join(tokens[:12])}')
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == ',' and depth == 0:
                bits.extend(read_expression(netlist, part, path))
                part = []
                continue
            depth += token in '{[' and 1 or 0
            depth -= token in '}]' and 1 or 0
            part.append(token)
        bits.extend(read_expression(netlist, part, path))
        return bits
    first = tokens[0]
    constant = re.match(r"^(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$", first)
    if constant and len(tokens) == 1:
        width = int(constant.group(1))
        value = int(constant.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10, 'o': 8}[constant.group(2).lower()])
        return ["1'b1" if (value >> index) & 1 else "1'b0" for index in range(width - 1, -1, -1)]
    name = unescape(first)
    if len(tokens) == 1:
        if name in netlist.vectors:
            msb, lsb = netlist.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]
    if len(tokens) == 4 and tokens[1] == '[' and tokens[3] == ']':
        return [f'{name}[{int(tokens[2])}]']
    if len(tokens) == 6 and tokens[1] == '[' and tokens[3] == ':' and tokens[5] == ']':
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
    raise PatchError(f'{path}: cannot read connection {" ".join(tokens[:12])}')


def read_instance(netlist, statement, path):
    master = unescape(statement[0])
    position = 1
    if statement[position] == '#':
        raise PatchError(f'{path}: parameters on instance of {master} are not read')
    name = unescape(statement[position])
    position += 1
    if statement[position] != '(' or statement[-2] != ')':
        raise PatchError(f'{path}: cannot read {" ".join(statement[:12])}')
    body = statement[position + 1:-2]
    connections = {}
    index = 0
    while index < len(body):
        if body[index] == ',':
            index += 1
            continue
        if body[index] != '.' or index + 2 >= len(body) or body[index + 2] != '(':
            raise PatchError(f'{path}: only named connections are read: {" ".join(statement[:12])}')
        pin = unescape(body[index + 1])
        depth = 0
        end = index + 2
        while True:
            if body[end] == '(':
                depth += 1
            elif body[end] == ')':
                depth -= 1
                if depth == 0:
                    break
            end += 1
        connections[pin] = read_expression(netlist, body[index + 3:end], path)
        index = end + 1
    if name in netlist.instances:
        raise PatchError(f'{path}: instance {name} appears twice')
    netlist.instances[name] = [master, connections]


def merge_aliases(netlist, aliases):
    ports = set(netlist.port_bits())

    def root(name):
        seen = set()
        while name in aliases and name not in seen:
            seen.add(name)
            name = aliases[name]
        return name

    groups = defaultdict(set)
    for name in list(aliases):
        groups[root(name)].add(name)
    rename = {}
    for source, names in groups.items():
        members = names | {source}
        keep = sorted(member for member in members if member in ports) or [source]
        if len([member for member in members if member in ports]) > 1:
            raise PatchError(f'{netlist.path}: ports {", ".join(sorted(members & ports))} are joined by assign')
        for member in members:
            if member != keep[0]:
                rename[member] = keep[0]
    for master, connections in netlist.instances.values():
        for pin, bits in connections.items():
            connections[pin] = [rename.get(bit, bit) for bit in bits]
    netlist.nets -= set(rename)


def verilog_name(name, vectors):
    match = BIT_NAME.match(name)
    if match and match.group(1) in vectors:
        return name if SIMPLE_NAME.match(match.group(1)) else f'\\{match.group(1)} [{match.group(2)}]'
    if SIMPLE_NAME.match(name):
        return name
    return f'\\{name} '


def write_verilog(netlist, cells, path, note):
    vectors = netlist.vectors
    lines = [f'// {note}', f'module {netlist.name} (']
    port_names = [name for name, *_ in netlist.ports]
    lines.append(',\n'.join(f'    {verilog_name(name, {})}' for name in port_names) + ');')
    declared = set()
    for name, direction, msb, lsb in netlist.ports:
        width = '' if msb is None else f' [{msb}:{lsb}]'
        lines.append(f' {direction}{width} {verilog_name(name, {})};')
        declared.add(name)
    used = set()
    for master, connections in netlist.instances.values():
        for bits in connections.values():
            used.update(bits)
    for name, (msb, lsb) in sorted(vectors.items()):
        if name not in declared:
            lines.append(f' wire [{msb}:{lsb}] {verilog_name(name, {})};')
    port_bits = set(netlist.port_bits())
    for name in sorted(used | netlist.nets):
        if name in port_bits or name.startswith("1'b"):
            continue
        match = BIT_NAME.match(name)
        if match and match.group(1) in vectors:
            continue
        lines.append(f' wire {verilog_name(name, {})};')
    for instance, (master, connections) in sorted(netlist.instances.items()):
        pins = []
        cell = cells.get(master)
        for pin, bits in connections.items():
            names = [bit if bit.startswith("1'b") else verilog_name(bit, vectors) for bit in bits]
            if len(names) == 1 and not (cell and pin in cell.buses):
                pins.append(f'.{pin}({names[0]})')
            else:
                pins.append(f'.{pin}({{{", ".join(names)}}})')
        lines.append(f' {master} {verilog_name(instance, {})} (' + ',\n    '.join(pins) + ');')
    lines.append('endmodule')
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


# ------------------------------------------------------------------------------
# Connectivity and simulation
# ------------------------------------------------------------------------------

class Design:
    """A netlist bound to its cells: drivers, loads, sources and logic order."""

    def __init__(self, netlist, cells, hold, inserted=()):
        self.netlist = netlist
        self.inserted = inserted
        self.cells = cells
        self.driver = {}              # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.kind = {}
        self.sources = {}             # net -> (variable, inverted)
        self.gates = []               # (instance, output pin, output net, input nets, function)
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        self.constants = {"1'b0": 0, "1'b1": 1}
        unknown = set()
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                if PHYSICAL_ONLY.match(master) and not any(connections.values()):
                    self.kind[name] = 'physical'
                    continue
                unknown.add(master)
                continue
            if cell.kind in ('unknown', 'latch'):
                unknown.add(master)
                continue
            self.kind[name] = cell.kind
            for pin, bits in connections.items():
                if pin in cell.buses:
                    expected = cell.buses[pin]
                    if len(bits) != len(expected):
                        raise PatchError(f'{netlist.path}: {name}.{pin} has {len(bits)} bits, {master} has {len(expected)}')
                    pairs = zip(expected, bits)
                elif pin in cell.pins:
                    if len(bits) > 1:
                        raise PatchError(f'{netlist.path}: {name}.{pin} is one bit wide')
                    pairs = zip([pin], bits)
                else:
                    raise PatchError(f'{netlist.path}: {master} has no pin {pin} ({name})')
                for bit_pin, net in pairs:
                    direction = cell.pins[bit_pin]
                    if direction == 'output':
                        if net in self.driver:
                            other = self.driver[net]
                            raise PatchError(f'{netlist.path}: net {net} has two drivers, {other[0]}.{other[1]} and {name}.{bit_pin}')
                        if net.startswith("1'b"):
                            raise PatchError(f'{netlist.path}: output {name}.{bit_pin} drives a constant')
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
            if cell.kind == 'flop':
                self.registers[name] = cell
            elif cell.kind == 'gate':
                self.clock_gates[name] = cell
            elif cell.kind == 'macro':
                self.macros[name] = cell
        if unknown:
            raise PatchError(f'{netlist.path}: unknown or unsupported cells: {", ".join(sorted(unknown))}')
        self.inputs = list(netlist.port_bits('input'))
        self.outputs = list(netlist.port_bits('output'))
        for port in self.inputs:
            if port in self.driver:
                raise PatchError(f'{netlist.path}: input port {port} is driven by {self.driver[port][0]}')
            self.sources[port] = ('port:' + port, False) if port not in hold else (None, hold[port])
        self.pin_nets = {}
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            pins = {}
            for pin, bits in connections.items():
                for bit_pin, net in zip(cell.buses.get(pin, [pin]), bits):
                    pins[bit_pin] = net
            self.pin_nets[name] = pins
            if cell.kind == 'flop':
                for pin, inverted in cell.state_polarity.items():
                    if pins.get(pin):
                        self.sources[pins[pin]] = ('reg:' + name, inverted ^ (name in netlist.inverted))
            elif cell.kind == 'macro':
                for pin, direction in cell.pins.items():
                    if direction == 'output' and pins.get(pin):
                        self.sources[pins[pin]] = (f'macro:{name}/{pin}', False)
            elif cell.kind == 'gate':
                out = pins.get(cell.gate['clock_gate_out_pin'])
                if out:
                    self.sources[out] = ('gclk:' + name, False)
            elif cell.kind in ('logic', 'tie'):
                for pin, (inputs, function) in cell.compiled.items():
                    if pins.get(pin):
                        self.gates.append((name, pin, pins[pin], [pins.get(input_pin) for input_pin in inputs], function))
        self.order_gates()
        self.mark_clock_network()

    def order_gates(self):
        producer = {gate[2]: index for index, gate in enumerate(self.gates)}
        waiting = [0] * len(self.gates)
        users = defaultdict(list)
        for index, gate in enumerate(self.gates):
            for net in gate[3]:
                if net in producer:
                    waiting[index] += 1
                    users[producer[net]].append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            looped = sorted(self.gates[index][0] for index, count in enumerate(waiting) if count)[:10]
            raise PatchError(f'{self.netlist.path}: combinational loop through {", ".join(looped)}')
        self.gates = [self.gates[index] for index in order]
        self.rank = {gate[2]: position for position, gate in enumerate(self.gates)}
        self.gate_of = {gate[2]: gate for gate in self.gates}

    def mark_clock_network(self):
        """Clock pins' nets, traced back through buffers and inverters."""
        self.clock_nets = set()
        self.clock_cells = set()
        pending = []
        for name, pins in self.pin_nets.items():
            cell = self.cells[self.netlist.instances[name][0]]
            clock_pins = set(cell.clock_pins)
            if cell.kind == 'gate':
                clock_pins.add(cell.gate['clock_gate_clock_pin'])
            pending.extend(pins[pin] for pin in clock_pins if pins.get(pin))
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = self.driver.get(net)
            if driver and self.kind.get(driver[0]) == 'logic':
                cell = self.cells[self.netlist.instances[driver[0]][0]]
                if buffer_polarity(cell) is not None:
                    self.clock_cells.add(driver[0])
                    pending.extend(net for net in self.pin_nets[driver[0]].values() if net != self.pin_nets[driver[0]].get(driver[1]))
        for name in list(self.clock_cells):
            outputs = [self.pin_nets[name][pin] for pin in self.cells[self.netlist.instances[name][0]].compiled]
            # A buffer that also feeds data is shared, not part of the tree
            if any(self.kind.get(load) not in ('flop', 'gate', 'macro', 'logic') or
                   (self.kind.get(load) == 'logic' and load not in self.clock_cells) or
                   (self.kind.get(load) in ('flop', 'gate', 'macro') and not self.is_clock_pin(load, pin))
                   for net in outputs for load, pin in self.loads.get(net, [])):
                self.clock_cells.discard(name)

    def is_clock_pin(self, instance, pin):
        cell = self.cells[self.netlist.instances[instance][0]]
        return pin in cell.clock_pins or (cell.kind == 'gate' and pin == cell.gate['clock_gate_clock_pin'])

    def clock_root(self, net):
        """(port or clock gate, inverted) feeding a clock pin."""
        inverted = False
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if net in self.inputs:
                return ('port', net), inverted
            driver = self.driver.get(net)
            if driver is None:
                return ('undriven', net), inverted
            kind = self.kind.get(driver[0])
            if kind == 'gate':
                return ('gate', driver[0]), inverted
            if kind == 'logic':
                polarity = buffer_polarity(self.cells[self.netlist.instances[driver[0]][0]])
                if polarity is not None:
                    inverted ^= polarity
                    input_pin = [pin for pin in self.pin_nets[driver[0]] if pin != driver[1]][0]
                    net = self.pin_nets[driver[0]][input_pin]
                    continue
            return ('net', net), inverted
        return ('net', net), inverted

    def endpoints(self):
        """Checked inputs: (instance or port, pin) -> net."""
        points = {}
        for name, cell in self.registers.items():
            points[(name, cell.data_pin)] = self.pin_nets[name].get(cell.data_pin)
        for name, cell in self.clock_gates.items():
            for role in ('clock_gate_enable_pin', 'clock_gate_test_pin'):
                if role in cell.gate:
                    points[(name, cell.gate[role])] = self.pin_nets[name].get(cell.gate[role])
        for name, cell in self.macros.items():
            for pin, direction in cell.pins.items():
                if direction == 'input' and pin not in cell.clock_pins:
                    points[(name, pin)] = self.pin_nets[name].get(pin)
        for port in self.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in self.inserted):
                points[('port', port)] = port
        return points

    def clock_points(self):
        points = {}
        for name, cell in list(self.registers.items()) + list(self.macros.items()):
            for pin in cell.clock_pins:
                if pin in self.pin_nets[name]:
                    points[(name, pin)] = self.pin_nets[name][pin]
        for name, cell in self.clock_gates.items():
            pin = cell.gate['clock_gate_clock_pin']
            points[(name, pin)] = self.pin_nets[name].get(pin)
        return points


class Stimulus:
    """Named random words, the same for a name in every design."""

    # Groups of patterns in which every input is one with probability 1/2,
    # 1/8, 7/8, 1/32 or 31/32. The skewed groups reach address decodes and
    # all-zero counters that uniform patterns almost never hit.
    SKEWS = (0, 0, -3, 3, -5, 5, -2, 2)

    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.group = width // len(self.SKEWS)
        self.cache = {}

    def word(self, name):
        if name not in self.cache:
            generator = random.Random(f'{self.seed}/{name}')
            value = 0
            for position, skew in enumerate(self.SKEWS):
                part = generator.getrandbits(self.group)
                for _ in range(abs(skew) - 1 if skew else 0):
                    if skew < 0:
                        part &= generator.getrandbits(self.group)
                    else:
                        part |= generator.getrandbits(self.group)
                value |= part << (position * self.group)
            self.cache[name] = value
        return self.cache[name]


class BusStimulus(Stimulus):
    """Words in which every bus of registers or ports holds a value from 0 to 7.

    Each bus takes a small number in every pattern, so that decodes of a low
    register index or of a counter at zero, which random words miss, are hit
    in about one pattern of eight. Single bits keep the skewed groups."""

    BUS_BIT = re.compile(r'^(\w+:.*)\[(\d+)\]([^\[\]]*)$')

    def word(self, name):
        if name not in self.cache:
            bit = self.BUS_BIT.match(name)
            if bit is None:
                return super().word(name)
            index = int(bit.group(2))
            generator = random.Random(f'{self.seed}/bus/{bit.group(1)}{bit.group(3)}/{index}')
            self.cache[name] = generator.getrandbits(self.width) if index < 3 else 0
        return self.cache[name]


def simulate(design, stimulus):
    mask = stimulus.mask
    values = {}
    for net, (variable, inverted) in design.sources.items():
        value = stimulus.word(variable) if variable else (mask if inverted else 0)
        values[net] = value ^ mask if (variable and inverted) else value
    values["1'b0"] = 0
    values["1'b1"] = mask
    get = values.get
    for instance, pin, out, nets, function in design.gates:
        values[out] = function(mask, *[get(net, 0) for net in nets])
    return values


def cone(design, net, limit):
    """Logic cone of a net and its source variables, or None past the limit."""
    gates = set()
    variables = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        if current in design.gate_of:
            gates.add(current)
            if len(gates) > 20 * limit * limit:
                return None, None
            pending.extend(design.gate_of[current][3])
        elif current in design.sources and design.sources[current][0]:
            variables.add(design.sources[current][0])
            if len(variables) > limit:
                return None, None
    return gates, variables


def exhaustive(design, net, gates, masks, mask):
    values = {"1'b0": 0, "1'b1": mask}
    for current in sorted(gates, key=design.rank.get):
        instance, pin, out, nets, function = design.gate_of[current]
        arguments = []
        for input_net in nets:
            if input_net in values:
                arguments.append(values[input_net])
            elif input_net in design.sources:
                variable, inverted = design.sources[input_net]
                value = masks[variable] if variable else (mask if inverted else 0)
                arguments.append(value ^ mask if (variable and inverted) else value)
            else:
                arguments.append(0)
        values[out] = function(mask, *arguments)
    if net in values:
        return values[net]
    variable, inverted = design.sources.get(net, (None, False))
    if variable is None:
        return mask if inverted else 0
    return masks[variable] ^ mask if inverted else masks[variable]


def truth_masks(variables):
    count = len(variables)
    width = 1 << count
    masks = {}
    for position, variable in enumerate(sorted(variables)):
        half = 1 << position
        pattern = ((1 << half) - 1) << half
        length = half * 2
        while length < width:
            pattern |= pattern << length
            length *= 2
        masks[variable] = pattern & ((1 << width) - 1)
    return masks, (1 << width) - 1


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, old_values, new_values, stimulus, proof_limit):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.stimulus = stimulus
        self.proof_limit = proof_limit
        self.cells = {}               # new instance -> master
        self.nets = []
        self.connections = []         # (instance, pin, [nets])
        self.disconnections = []
        self.clocks = []
        self.removed = []
        self.removed_nets = []
        self.resolved = {}
        self.reused = {}              # new net -> old candidates
        self.inverted_reuse = 0
        self.rejected = Counter()
        self.supports = {}
        self.taken_names = set(old.netlist.instances) | set(old.netlist.nets) | set(old.driver)
        self.build_index()

    def build_index(self):
        old = self.old
        mask = self.stimulus.mask
        self.new_only = self.tainted(self.new, set(self.new.registers) - set(self.old.registers),
                                     set(self.new.macros) - set(self.old.macros))
        self.old_only = self.tainted(self.old, set(self.old.registers) - set(self.new.registers),
                                     set(self.old.macros) - set(self.new.macros))
        self.by_value = defaultdict(list)
        for net, value in self.old_values.items():
            if net.startswith("1'b") or net in old.clock_nets or net in self.old_only:
                continue
            driver = old.driver.get(net)
            if driver and old.kind.get(driver[0]) == 'gate':
                continue
            if value in (0, mask) and not (driver and old.kind.get(driver[0]) == 'tie'):
                continue
            self.by_value[value].append(net)
        for value, nets in self.by_value.items():
            nets.sort(key=lambda net: (self.is_buffered(net), net))

    def is_buffered(self, net):
        driver = self.old.driver.get(net)
        if not driver or self.old.kind.get(driver[0]) != 'logic':
            return 0
        return 1 if buffer_polarity(self.old.cells[self.old.netlist.instances[driver[0]][0]]) is not None else 0

    @staticmethod
    def tainted(design, registers, macros):
        """Nets whose logic reads a register or macro that the other side lacks."""
        marked = set()
        pending = []
        for net, (variable, inverted) in design.sources.items():
            if variable and variable.split(':', 1)[0] in ('reg', 'gclk', 'macro'):
                owner = variable.split(':', 1)[1].split('/')[0]
                if owner in registers or owner in macros:
                    pending.append(net)
        while pending:
            net = pending.pop()
            if net in marked:
                continue
            marked.add(net)
            for load, pin in design.loads.get(net, []):
                if design.kind.get(load) in ('logic', 'tie'):
                    pending.extend(design.pin_nets[load][out] for out in design.cells[design.netlist.instances[load][0]].compiled
                                   if design.pin_nets[load].get(out))
        return marked

    def fresh(self, name):
        candidate = PREFIX + name
        while candidate in self.taken_names:
            candidate += '_'
        self.taken_names.add(candidate)
        return candidate

    def proven(self, new_net, old_net, inverted=False):
        """True or False when both cones are small enough to enumerate, else None."""
        new_gates, new_variables = cone(self.new, new_net, self.proof_limit)
        if new_variables is None:
            return None
        old_gates, old_variables = cone(self.old, old_net, self.proof_limit)
        if old_variables is None or len(new_variables | old_variables) > self.proof_limit:
            return None
        masks, mask = truth_masks(new_variables | old_variables)
        old_value = exhaustive(self.old, old_net, old_gates, masks, mask)
        return exhaustive(self.new, new_net, new_gates, masks, mask) == (old_value ^ mask if inverted else old_value)

    def match(self, new_net):
        """Old nets that carry the same function as a new net."""
        if new_net in self.new_only:
            return []
        value = self.new_values.get(new_net)
        candidates = self.by_value.get(value, [])
        if not candidates:
            return []
        rare = self.rare(value)
        accepted = []
        for old_net in candidates:
            if not self.same_support(new_net, old_net):
                self.rejected['same signature, other registers or ports'] += 1
                continue
            verdict = self.proven(new_net, old_net)
            if verdict is False:
                self.rejected['same signature, different function'] += 1
                continue
            if verdict is None and rare:
                self.rejected['rare value on a wide cone'] += 1
                continue
            accepted.append(old_net)
        return accepted

    def same_support(self, new_net, old_net):
        """False when the two cones read different registers, ports or macros.

        A function that differs from another only on a rare input, such as a
        reset ORed with a register-index decode, has the same signature but
        reads more registers, so its cone gives it away."""
        key = (new_net, old_net)
        if key not in self.supports:
            _, new_variables = cone(self.new, new_net, SUPPORT_LIMIT)
            _, old_variables = cone(self.old, old_net, SUPPORT_LIMIT)
            if new_variables is None or old_variables is None:
                self.supports[key] = new_variables is None and old_variables is None
            else:
                self.supports[key] = new_variables == old_variables
        return self.supports[key]

    def resolve(self, new_net):
        """Old candidate nets, or the name of a new net, that carry a new net's function."""
        if new_net in self.resolved:
            return self.resolved[new_net]
        result = self.resolve_uncached(new_net)
        self.resolved[new_net] = result
        return result

    def resolve_uncached(self, new_net):
        new, old = self.new, self.old
        if new_net is None:
            return None
        if new_net.startswith("1'b"):
            return self.constant(new_net == "1'b1")
        driver = new.driver.get(new_net)
        if driver is None:
            if new_net in new.inputs:
                if new_net not in old.inputs:
                    raise PatchError(f'input port {new_net} is new; ports cannot be added')
                return self.note_reuse(new_net, [new_net] + [net for net in self.by_value.get(self.old_values[new_net], []) if net != new_net])
            return self.constant(False)
        instance, pin = driver
        kind = new.kind[instance]
        if kind in ('flop', 'macro', 'gate') and instance in old.netlist.instances:
            old_net = old.pin_nets[instance].get(pin)
            if kind == 'flop':
                new_cell = new.registers[instance]
                old_cell = old.registers.get(instance)
                if old_cell is None:
                    raise PatchError(f'{instance} is a register in the new netlist only')
                wanted = new_cell.state_polarity[pin]
                same = [old_pin for old_pin, inverted in old_cell.state_polarity.items() if inverted == wanted]
                if not same:
                    raise PatchError(f'{instance}: the old register has no output of the polarity of {pin}')
                old_net = old.pin_nets[instance].get(same[0])
                if old_net is None:
                    raise PatchError(f'{instance}.{same[0]} is unconnected in the old netlist')
            if old_net is None:
                raise PatchError(f'{instance}.{pin} is unconnected in the old netlist')
            extra = [net for net in self.by_value.get(self.old_values.get(old_net), []) if net != old_net]
            return self.note_reuse(new_net, [old_net] + extra)
        if kind in ('flop', 'gate'):
            return self.add_instance(instance)[pin]
        if kind == 'macro':
            raise PatchError(f'macro {instance} is in the new netlist only; macros cannot be added')
        matches = self.match(new_net)
        if matches:
            return self.note_reuse(new_net, matches)
        value = self.new_values.get(new_net)
        complement = value ^ self.stimulus.mask if value is not None else None
        if complement in self.by_value and new_net not in self.new_only:
            cell = self.new.cells[self.new.netlist.instances[instance][0]]
            if not (buffer_polarity(cell) is True):
                candidates = [net for net in self.by_value[complement]
                              if self.same_support(new_net, net)
                              and self.proven(new_net, net, inverted=True) is not False]
                if candidates and not self.rare(value):
                    return self.add_inverter(new_net, candidates)
        return self.add_instance(instance)[pin]

    def rare(self, value):
        ones = bin(value).count('1')
        return min(ones, self.stimulus.width - ones) < self.stimulus.width // 256

    def note_reuse(self, new_net, candidates):
        self.reused[new_net] = candidates
        return ('old', candidates)

    def constant(self, high):
        kind = 'TIEHI' if high else 'TIELO'
        value = self.stimulus.mask if high else 0
        ties = [net for net in self.by_value.get(value, [])
                if self.old.driver.get(net) and self.old.kind[self.old.driver[net][0]] == 'tie']
        if ties:
            return ('old', ties)
        key = "1'b1" if high else "1'b0"
        if key not in self.resolved:
            masters = [name for name, cell in self.new.cells.items()
                       if cell.kind == 'tie' and name.startswith(kind) and name.endswith('_L')]
            if not masters:
                raise PatchError(f'no {kind} cell in the Liberty files')
            instance = self.fresh(kind.lower())
            net = self.fresh(kind.lower() + '_net')
            self.cells[instance] = masters[0]
            self.nets.append(net)
            output = next(iter(self.new.cells[masters[0]].compiled))
            self.connections.append((instance, output, [net]))
            self.resolved[key] = ('new', net)
        return self.resolved[key]

    def add_inverter(self, new_net, candidates):
        masters = [name for name, cell in self.new.cells.items()
                   if name.startswith('INVx1_') and name.endswith('_L')]
        instance = self.fresh('inv' + re.sub(r'\W', '_', new_net))
        net = self.fresh(new_net)
        self.cells[instance] = masters[0]
        self.nets.append(net)
        self.connections.append((instance, 'A', candidates))
        self.connections.append((instance, 'Y', [net]))
        self.inverted_reuse += 1
        self.reused[new_net] = candidates
        return ('new', net)

    def add_instance(self, instance):
        """Copies a new-netlist instance and returns its outputs' nets."""
        new = self.new
        master, _ = new.netlist.instances[instance]
        cell = new.cells[master]
        kind = new.kind[instance]
        keep_name = kind in ('flop', 'gate')
        name = instance if keep_name else self.fresh(instance)
        if keep_name and name in self.old.netlist.instances:
            raise PatchError(f'{name} exists in the old netlist')
        outputs = {}
        for pin, net in new.pin_nets[instance].items():
            if cell.pins[pin] == 'output':
                eco_net = self.fresh(net)
                self.nets.append(eco_net)
                outputs[pin] = ('new', eco_net)
                self.resolved[net] = ('new', eco_net)
        self.cells[name] = master
        for pin, net in outputs.items():
            self.connections.append((name, pin, [net[1]]))
        for pin, net in new.pin_nets[instance].items():
            if cell.pins[pin] != 'input':
                continue
            if new.is_clock_pin(instance, pin):
                self.connect_clock(name, pin, net)
            else:
                self.connect(name, pin, self.resolve(net))
        return outputs

    def connect(self, instance, pin, resolved):
        if resolved is None:
            return
        where, nets = resolved
        self.connections.append((instance, pin, nets if where == 'old' else [nets]))

    def connect_clock(self, instance, pin, new_net):
        (kind, root), inverted = self.new.clock_root(new_net)
        if inverted:
            raise PatchError(f'{instance}.{pin}: inverted clocks are not patched')
        if kind == 'port':
            self.clocks.append((instance, pin, root))
        elif kind == 'gate' and root in self.old.clock_gates:
            gate_cell = self.old.clock_gates[root]
            old_net = self.old.pin_nets[root][gate_cell.gate['clock_gate_out_pin']]
            leaves = sorted({net for net in self.old.clock_nets
                             if self.old.clock_root(net) == (('gate', root), False)} - {old_net})
            self.connections.append((instance, pin, [old_net] + leaves))
        elif kind == 'gate':
            gate_cell = self.new.clock_gates[root]
            if root not in self.cells:
                self.add_instance(root)
            self.connect(instance, pin, self.resolved[self.new.pin_nets[root][gate_cell.gate['clock_gate_out_pin']]])
        else:
            raise PatchError(f'{instance}.{pin}: clock from {kind} {root} cannot be patched')


def find_changes(old, new, old_values, new_values, patch):
    """Endpoints of the new netlist whose function or clock differs from the old."""
    changed = []
    old_points = old.endpoints()
    new_points = new.endpoints()
    for key, new_net in sorted(new_points.items()):
        instance, pin = key
        if instance != 'port' and instance not in old.netlist.instances:
            continue
        if key not in old_points:
            raise PatchError(f'{instance}.{pin} has no counterpart in the old netlist')
        old_net = old_points[key]
        new_value = new_values.get(new_net, 0) if new_net else 0
        old_value = old_values.get(old_net, 0) if old_net else 0
        reason = None
        if new_value != old_value:
            reason = 'function'
        elif new_net in patch.new_only:
            reason = 'reads a new register'
        elif old_net in patch.old_only:
            reason = 'reads a removed register'
        if reason:
            changed.append((key, reason))
    clock_changes = []
    old_clocks = old.clock_points()
    for key, new_net in sorted(new.clock_points().items()):
        if key[0] not in old.netlist.instances:
            continue
        new_root = new.clock_root(new_net)
        old_root = old.clock_root(old_clocks.get(key))
        if new_root != old_root:
            clock_changes.append(key)
    return changed, clock_changes


# ------------------------------------------------------------------------------
# Edit files
# ------------------------------------------------------------------------------

def write_edits(path, patch, header):
    lines = [f'# {line}' for line in header]
    lines.append('')
    lines.append('# new cells')
    for name, master in patch.cells.items():
        lines.append(f'cell       {name} {master}')
    lines.append('')
    lines.append('# new nets')
    for net in patch.nets:
        lines.append(f'net        {net}')
    lines.append('')
    lines.append('# freed pins')
    for instance, pin in patch.disconnections:
        lines.append(f'disconnect {instance} {pin}')
    lines.append('')
    lines.append('# connections')
    for instance, pin, nets in patch.connections:
        lines.append(f'connect    {instance} {pin} {" ".join(nets)}')
    lines.append('')
    lines.append('# clock pins on an ungated tree')
    for instance, pin, root in patch.clocks:
        lines.append(f'clock      {instance} {pin} {root}')
    lines.append('')
    lines.append('# dead cells and nets')
    for name in patch.removed:
        lines.append(f'remove     {name}')
    for net in patch.removed_nets:
        lines.append(f'remove_net {net}')
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def read_edits(path):
    if not os.path.isfile(path):
        raise PatchError(f'{path}: no such file')
    commands = []
    arity = {'cell': (2, 2), 'net': (1, 1), 'connect': (3, None), 'disconnect': (2, 2),
             'clock': (3, 3), 'remove': (1, 1), 'remove_net': (1, 1), 'reuse': (3, 3)}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            command, arguments = words[0], words[1:]
            if command not in arity:
                raise PatchError(f'{path}:{number}: unknown command {command}')
            low, high = arity[command]
            if len(arguments) < low or (high is not None and len(arguments) > high):
                raise PatchError(f'{path}:{number}: wrong argument count for {command}')
            commands.append((number, command, arguments))
    return commands


def apply_edits(netlist, cells, commands, path):
    """The old netlist with the edits applied, first candidate nets taken."""
    patched = Netlist()
    patched.name = netlist.name
    patched.path = path
    patched.ports = list(netlist.ports)
    patched.vectors = dict(netlist.vectors)
    patched.nets = set(netlist.nets)
    patched.instances = {name: [master, {pin: list(bits) for pin, bits in connections.items()}]
                         for name, (master, connections) in netlist.instances.items()}
    pins_on = Counter()
    for master, connections in patched.instances.values():
        for bits in connections.values():
            pins_on.update(bits)
    declared = set(patched.nets) | set(pins_on)
    candidates = []
    for number, command, arguments in commands:
        where = f'{path}:{number}'
        if command == 'cell':
            name, master = arguments
            if name in patched.instances:
                raise PatchError(f'{where}: instance {name} exists')
            if master not in cells:
                raise PatchError(f'{where}: unknown cell {master}')
            patched.instances[name] = [master, {}]
        elif command == 'net':
            if arguments[0] in declared:
                raise PatchError(f'{where}: net {arguments[0]} exists')
            declared.add(arguments[0])
            patched.nets.add(arguments[0])
        elif command in ('connect', 'disconnect', 'clock'):
            name, pin = arguments[0], arguments[1]
            if name not in patched.instances:
                raise PatchError(f'{where}: no instance {name}')
            master, connections = patched.instances[name]
            if pin not in cells[master].pins:
                raise PatchError(f'{where}: {master} has no pin {pin}')
            if command == 'disconnect':
                if pin not in connections:
                    raise PatchError(f'{where}: {name}.{pin} is not connected')
                pins_on.subtract(connections.pop(pin))
                continue
            if pin in connections:
                raise PatchError(f'{where}: {name}.{pin} is connected; free it first')
            nets = arguments[2:]
            for net in nets:
                if net not in declared:
                    raise PatchError(f'{where}: no net {net}')
            connections[pin] = [nets[0]]
            pins_on[nets[0]] += 1
            if len(nets) > 1:
                candidates.append((where, nets))
        elif command == 'remove':
            if arguments[0] not in patched.instances:
                raise PatchError(f'{where}: no instance {arguments[0]}')
            for bits in patched.instances.pop(arguments[0])[1].values():
                pins_on.subtract(bits)
        elif command == 'reuse':
            name, register, polarity = arguments
            if name not in patched.instances:
                raise PatchError(f'{where}: no instance {name}')
            if register in patched.instances:
                raise PatchError(f'{where}: instance {register} exists')
            if polarity not in ('same', 'inverted'):
                raise PatchError(f'{where}: polarity must be same or inverted, not {polarity}')
            if not cells.get(patched.instances[name][0]) or cells[patched.instances[name][0]].kind != 'flop':
                raise PatchError(f'{where}: {name} is not a flop')
            patched.instances[register] = patched.instances.pop(name)
            if polarity == 'inverted':
                patched.inverted.add(register)
        elif command == 'remove_net':
            net = arguments[0]
            if pins_on[net] > 0:
                raise PatchError(f'{where}: net {net} still has pins')
            patched.nets.discard(net)
            declared.discard(net)
    return patched, candidates


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(patched, new, cells, hold, seed, width, candidates, changed_keys, report, spare_prefix=None,
          small_values=False):
    stimulus = Stimulus(seed, width)
    patched_design = Design(patched, cells, hold, new.inserted)
    patched_values = simulate(patched_design, stimulus)
    new_values = simulate(new, stimulus)
    failures = []

    missing = set(new.registers) ^ set(patched_design.registers)
    unused = {name for name in missing if spare_prefix and name.startswith(spare_prefix) and name not in new.registers}
    missing -= unused
    for name in sorted(missing):
        failures.append(f'register {name} is in {"the new netlist" if name in new.registers else "the patched netlist"} only')
    missing = set(new.clock_gates) ^ set(patched_design.clock_gates)
    for name in sorted(missing):
        failures.append(f'clock gate {name} is in one netlist only')

    patched_points = patched_design.endpoints()
    compared = 0
    for key, new_net in sorted(new.endpoints().items()):
        if key not in patched_points:
            continue
        compared += 1
        new_value = new_values.get(new_net, 0) if new_net else 0
        patched_net = patched_points[key]
        patched_value = patched_values.get(patched_net, 0) if patched_net else 0
        if key[0] in patched.inverted:
            patched_value ^= stimulus.mask
        if new_value != patched_value:
            failures.append(f'{key[0]}/{key[1]} differs from the new netlist')
    if small_values:
        bus_stimulus = BusStimulus(seed, width)
        bus_patched = simulate(patched_design, bus_stimulus)
        bus_new = simulate(new, bus_stimulus)
        for key, new_net in sorted(new.endpoints().items()):
            patched_net = patched_points.get(key)
            if key not in patched_points:
                continue
            new_value = bus_new.get(new_net, 0) if new_net else 0
            patched_value = bus_patched.get(patched_net, 0) if patched_net else 0
            if key[0] in patched.inverted:
                patched_value ^= bus_stimulus.mask
            if new_value != patched_value:
                failures.append(f'{key[0]}/{key[1]} differs from the new netlist with buses at small values')
    patched_clocks = patched_design.clock_points()
    for key, new_net in sorted(new.clock_points().items()):
        patched_net = patched_clocks.get(key)
        if patched_net is None:
            continue
        new_root = new.clock_root(new_net)
        patched_root = patched_design.clock_root(patched_net)
        if new_root[0][0] == 'port' or patched_root[0][0] == 'port':
            same = new_root == patched_root
        else:
            same = new_root[1] == patched_root[1] and new_root[0][1] == patched_root[0][1]
        if not same:
            failures.append(f'{key[0]}/{key[1]} is clocked from {patched_root[0][1]}, the new netlist from {new_root[0][1]}')
    for where, nets in candidates:
        values = {patched_values.get(net) for net in nets}
        if len(values) > 1:
            failures.append(f'{where}: candidate nets {" ".join(nets)} carry different values')

    report.append('')
    report.append(f'Check (seed {seed}, {width} patterns{", and as many with buses at small values" if small_values else ""}): '
                  f'{compared} endpoints compared, {len(candidates)} candidate lists, {len(failures)} failures')
    if patched.inverted:
        report.append(f'Registers held inverted in the patched netlist: {", ".join(sorted(patched.inverted))}')
    if unused:
        report.append(f'Unused spare flops, not compared: {len(unused)}')
    new_points = new.endpoints()
    for key in changed_keys:
        new_net = new_points.get(key)
        patched_net = patched_points.get(key)
        state = 'missing'
        if patched_net is not None or key[0] == 'port':
            same = new_values.get(new_net, 0) == patched_values.get(patched_net, 0)
            state = 'equal' if same else 'DIFFERENT'
        report.append(f'  {key[0]}/{key[1]}  {state}')
    for failure in failures[:50]:
        report.append(f'  FAIL {failure}')
    if len(failures) > 50:
        report.append(f'  ... and {len(failures) - 50} more')
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def default_liberty():
    platform = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
    folder = os.path.join(platform, 'lib', 'NLDM')
    paths = []
    for vt in ('LVT', 'SLVT'):
        paths += glob.glob(f'{folder}/asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*')
    paths = [path for path in paths if 'SEQ' not in path or '_LVT_' in path]
    paths += glob.glob(f'{folder}/fakeram*.lib') + glob.glob(f'{folder}/fakeregfile*.lib')
    if not paths:
        raise PatchError(f'no Liberty files under {folder}')
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description='Functional ECO edits from two gate-level netlists.')
    parser.add_argument('--old', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--edits', help='edit file to write')
    parser.add_argument('--check', help='edit file to apply and check, written earlier')
    parser.add_argument('--report', required=True)
    parser.add_argument('--out-netlist', help='patched netlist to write')
    parser.add_argument('--liberty', nargs='+')
    parser.add_argument('--hold', nargs='*', default=['scan_en=0'], help='input ports held at a value')
    parser.add_argument('--inserted', nargs='*', default=[],
                        help='output ports that layout added or rewired, left out of the comparison')
    parser.add_argument('--spares', help='name prefix of spare flops that the new netlist may lack')
    parser.add_argument('--small-values', action='store_true',
                        help='check again with every bus held at values from 0 to 7')
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--check-seed', type=int, default=2)
    parser.add_argument('--proof-inputs', type=int, default=18,
                        help='cones of at most this many inputs are enumerated before a reuse')
    arguments = parser.parse_args()
    if bool(arguments.edits) == bool(arguments.check):
        parser.error('give exactly one of --edits and --check')

    report = []
    started = time.time()
    try:
        hold = {}
        for item in arguments.hold:
            port, _, value = item.partition('=')
            if value not in ('0', '1'):
                raise PatchError(f'--hold {item}: value must be 0 or 1')
            hold[port] = value == '1'
        liberty = arguments.liberty or default_liberty()
        for path in liberty:
            if not os.path.isfile(path):
                raise PatchError(f'{path}: no such file')
        cells = read_liberty(liberty)
        old_netlist = read_verilog(arguments.old)
        new_netlist = read_verilog(arguments.new)
        old = Design(old_netlist, cells, hold, arguments.inserted)
        new = Design(new_netlist, cells, hold, arguments.inserted)
        for port in hold:
            if port not in old.inputs:
                raise PatchError(f'held port {port} is not an input of {arguments.old}')
        if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
            raise PatchError('the two netlists have different ports')

        report.append(f'Old netlist: {arguments.old}')
        report.append(f'  {len(old_netlist.instances)} instances, {len(old.registers)} registers, '
                      f'{len(old.clock_gates)} clock gates, {len(old.macros)} macros, '
                      f'{len(old.gates)} logic outputs, {len(old.clock_cells)} clock tree cells')
        report.append(f'New netlist: {arguments.new}')
        report.append(f'  {len(new_netlist.instances)} instances, {len(new.registers)} registers, '
                      f'{len(new.clock_gates)} clock gates, {len(new.macros)} macros, '
                      f'{len(new.gates)} logic outputs')
        report.append(f'Held inputs: {", ".join(f"{port}={int(value)}" for port, value in hold.items())}')

        changed_keys = []
        if arguments.edits:
            stimulus = Stimulus(arguments.seed, arguments.patterns)
            old_values = simulate(old, stimulus)
            new_values = simulate(new, stimulus)
            patch = Patch(old, new, old_values, new_values, stimulus, arguments.proof_inputs)
            changed, clock_changes = find_changes(old, new, old_values, new_values, patch)
            new_registers = sorted(set(new.registers) - set(old.registers))
            new_gates = sorted(set(new.clock_gates) - set(old.clock_gates))
            gone = sorted((set(old.registers) - set(new.registers)) | (set(old.clock_gates) - set(new.clock_gates)) |
                          (set(old.macros) - set(new.macros)))

            # New registers and clock gates
            for name in new_gates + new_registers:
                if name not in patch.cells:
                    patch.add_instance(name)

            # Changed endpoints
            freed = []
            for (instance, pin), reason in changed:
                new_net = new.endpoints()[(instance, pin)]
                if instance == 'port':
                    raise PatchError(f'output port {pin} changes function; ports are not patched')
                old_net = old.pin_nets[instance].get(pin)
                if old_net is not None:
                    patch.disconnections.append((instance, pin))
                    freed.append(old_net)
                patch.connect(instance, pin, patch.resolve(new_net))
            for instance, pin in clock_changes:
                old_net = old.pin_nets[instance].get(pin)
                if old_net is not None:
                    patch.disconnections.append((instance, pin))
                    freed.append(old_net)
                patch.connect_clock(instance, pin, new.pin_nets[instance][pin])
            changed_keys = [key for key, _ in changed] + clock_changes

            # Removed registers, gates and macros
            for name in gone:
                patch.removed.append(name)
                freed.extend(old.pin_nets[name].values())

            # Dead logic
            shadow = {name: [master, {pin: list(bits) for pin, bits in connections.items()}]
                      for name, (master, connections) in old_netlist.instances.items() if name not in gone}
            for instance, pin in patch.disconnections:
                del shadow[instance][1][pin]
            protected = ('flop', 'gate', 'macro', 'physical')
            swept = sweep(shadow, old, freed, protected, set(old.outputs), patch)
            dead_tree = [name for name in swept if name in old.clock_cells or old.kind.get(name) == 'tie']
            patch.removed.extend(swept)

            # Candidates that the sweep took are dropped from their lists
            dead = set(patch.removed)
            for index, (instance, pin, nets) in enumerate(patch.connections):
                alive = [net for net in nets if old.driver.get(net, (None,))[0] not in dead]
                patch.connections[index] = (instance, pin, alive)
            used = {net for _, _, nets in patch.connections for net in nets}
            for name, (master, connections) in shadow.items():
                for bits in connections.values():
                    used.update(bits)
            ports = set(old_netlist.port_bits())
            for net in sorted(old_netlist.nets | set(old.driver) | set(old.loads)):
                if net not in used and net not in ports and not net.startswith("1'b") and \
                        (net in old.driver or net in old.loads):
                    patch.removed_nets.append(net)

            header = [
                f'Functional ECO edits, generated by scripts/eco_patch.py',
                f'old: {arguments.old}',
                f'new: {arguments.new}',
                f'{len(patch.cells)} cells added, {len(patch.removed)} removed, '
                f'{len(patch.reused)} nets reused, {len(changed_keys)} endpoints changed',
            ]
            write_edits(arguments.edits, patch, header)
            edit_path = arguments.edits

            report.append('')
            report.append(f'Signatures: {arguments.patterns} patterns, seed {arguments.seed}; '
                          f'reuse proven by enumeration up to {arguments.proof_inputs} inputs')
            report.append(f'Changed endpoints: {len(changed)} data, {len(clock_changes)} clock')
            for (instance, pin), reason in changed:
                report.append(f'  {instance}/{pin}  {reason}')
            for instance, pin in clock_changes:
                report.append(f'  {instance}/{pin}  clock source')
            report.append(f'New registers: {len(new_registers)}; new clock gates: {len(new_gates)}')
            for name in new_gates + new_registers:
                report.append(f'  {name}')
            report.append(f'Removed registers, gates and macros: {len(gone)}')
            for name in gone:
                report.append(f'  {name}')
            report.append('')
            report.append(f'Cells added: {len(patch.cells)}')
            for master, count in sorted(Counter(patch.cells.values()).items()):
                report.append(f'  {master:<28} {count:>5}')
            report.append(f'Cells removed: {len(patch.removed)}')
            for master, count in sorted(Counter(old_netlist.instances[name][0] for name in patch.removed).items()):
                report.append(f'  {master:<28} {count:>5}')
            if dead_tree:
                report.append(f'  of which clock tree or tie cells left without loads: {", ".join(dead_tree)}')
            report.append(f'Nets reused: {len(patch.reused)} '
                          f'({sum(len(nets) > 1 for nets in patch.reused.values())} with several candidates, '
                          f'{patch.inverted_reuse} through a new inverter)')
            for reason, count in sorted(patch.rejected.items()):
                report.append(f'  candidates refused, {reason}: {count}')
            report.append(f'Nets removed: {len(patch.removed_nets)}')
            report.append(f'Nets added: {len(patch.nets)}')
        else:
            edit_path = arguments.check
            report.append(f'Edits checked: {edit_path}')

        commands = read_edits(edit_path)
        patched, candidates = apply_edits(old_netlist, cells, commands, edit_path)
        if arguments.out_netlist:
            write_verilog(patched, cells, arguments.out_netlist,
                          f'Generated by scripts/eco_patch.py from {arguments.old} and {edit_path}')
            inverted = patched.inverted
            patched = read_verilog(arguments.out_netlist)
            patched.inverted = inverted
        failures = check(patched, new, cells, hold, arguments.check_seed, arguments.patterns,
                         candidates, changed_keys, report, arguments.spares, arguments.small_values)
        report.append('')
        report.append(f'Run time {time.time() - started:.0f} s')
        verdict = 'FAIL' if failures else 'PASS'
        report.append(f'{verdict}: patched netlist {"differs from" if failures else "matches"} the new netlist')
    except PatchError as error:
        report.append(f'FAIL: {error}')
        verdict = 'FAIL'
    with open(arguments.report, 'w') as stream:
        stream.write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('  ') or 'FAIL' in line))
    return 0 if verdict == 'PASS' else 1


def sweep(shadow, old, freed, protected, ports, patch):
    """Old instances left without loads once the edits' first candidates count as loads."""
    loads = defaultdict(set)
    for name, (master, connections) in shadow.items():
        cell = old.cells.get(master)
        if cell is None:
            continue
        for pin, bits in connections.items():
            for bit_pin, net in zip(cell.buses.get(pin, [pin]), bits):
                if cell.pins.get(bit_pin) != 'output':
                    loads[net].add((name, bit_pin))
    for instance, pin, nets in patch.connections:
        loads[nets[0]].add((instance, pin))
    removed = []
    pending = list(freed)
    while pending:
        net = pending.pop()
        if loads.get(net) or net in ports:
            continue
        driver = old.driver.get(net)
        if not driver or driver[0] not in shadow:
            continue
        name = driver[0]
        if old.kind.get(name) in protected:
            continue
        master = shadow[name][0]
        cell = old.cells[master]
        outputs = [out for pin, out in old.pin_nets[name].items() if cell.pins.get(pin) == 'output']
        if any(loads.get(output) or output in ports for output in outputs):
            continue
        removed.append(name)
        for pin, input_net in old.pin_nets[name].items():
            if cell.pins.get(pin) != 'output':
                loads[input_net].discard((name, pin))
                pending.append(input_net)
        del shadow[name]
    return removed


if __name__ == '__main__':
    sys.exit(main())
