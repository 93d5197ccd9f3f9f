#!/usr/bin/env python3
# ==============================================================================
# eco2_map.py  Stall-flag logic mapped onto the base's spare cells
# ==============================================================================

import argparse
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from eco_patch import PatchError  # noqa: E402

SPARE_PREFIX = 'spare_'
NET_PREFIX = 'eco2_'

# Shapes on V5 and above belong to M6 or higher, which the ECO must keep
FROZEN_LEVEL = 6

# Cones of at most this many inputs are evaluated on every input pattern.
# The inputs of the target's own cone outside them take random values, in
# several rounds.
SUPPORT_LIMIT = 24
COMPLETIONS = 4
COMPLETION_PATTERNS = 1 << 15

# Flags of the status register: name, new register, STATUS bit
FLAGS = (
    ('credit', 'u_regs.credit_stall_q', 5),
    ('fig', 'u_regs.fig_stall_q', 6),
)
READ_REGISTER = 'u_regs.read_word_q[{}]'

# Spare kinds, their input pins in the order that the logic below names them,
# and the function that the Liberty must give them
KINDS = {
    'inv':   (('A',), lambda a: 1 - a),
    'nand2': (('A', 'B'), lambda a, b: 1 - (a & b)),
    'nor2':  (('A', 'B'), lambda a, b: 1 - (a | b)),
    'aoi21': (('A1', 'A2', 'B'), lambda a1, a2, b: 1 - ((a1 & a2) | b)),
    'oai21': (('A1', 'A2', 'B'), lambda a1, a2, b: 1 - ((a1 | a2) & b)),
}


class MapError(Exception):
    pass


# ------------------------------------------------------------------------------
# Physical data
# ------------------------------------------------------------------------------

def def_name(name):
    return name.replace('\\[', '[').replace('\\]', ']').replace('\\/', '/')


def layer_level(name):
    if re.match(r'^[MV]\d+$', name):
        return int(name[1:]) + (1 if name[0] == 'V' else 0)
    if name == 'Pad':
        return 10
    return 0


def read_lef(paths):
    """Macro sizes and pin centres, and the top layer level of each via."""
    macros = {}
    vias = {}
    for path in paths:
        if not os.path.isfile(path):
            raise MapError(f'{path}: no such file')
        macro = None
        pin = None
        via = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = {'size': (0.0, 0.0), 'pins': {}}
                    macros[words[1]] = macro
                elif words[0] == 'VIA' and macro is None:
                    via = words[1]
                    vias[via] = 0
                elif words[0] == 'END' and len(words) > 1 and via and words[1] == via:
                    via = None
                elif words[0] == 'LAYER' and via:
                    vias[via] = max(vias[via], layer_level(words[1].rstrip(';')))
                elif macro is None:
                    continue
                elif words[0] == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                    macro['pins'][pin] = []
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'RECT' and pin:
                    macro['pins'][pin].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == 'END' and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                    macro = None
    return macros, vias


class Layout:
    """Placement and routing layers of the base's final DEF."""

    def __init__(self, path, macros, vias):
        if not os.path.isfile(path):
            raise MapError(f'{path}: no such file')
        self.path = path
        self.macros = macros
        self.vias = dict(vias)
        self.places = {}        # instance -> (master, x, y, orientation) in um
        self.levels = {}        # net -> highest routing level of its route
        self.units = 1000.0
        section = None
        entry = []
        with open(path) as stream:
            for line in stream:
                if section is None:
                    if line.startswith('UNITS DISTANCE MICRONS'):
                        self.units = float(line.split()[3])
                    elif re.match(r'^(COMPONENTS|NETS|VIAS) \d+ ;', line):
                        section = line.split()[0]
                    continue
                if line.startswith('END '):
                    section = None
                    continue
                if line.startswith('    - ') and entry:
                    raise MapError(f'{path}: entry without an end: {entry[0][:60]}')
                entry.append(line)
                if not line.rstrip().endswith(';'):
                    continue
                text = ' '.join(entry)
                entry = []
                if section == 'COMPONENTS':
                    self.read_component(text)
                elif section == 'NETS':
                    self.read_net(text)
                elif section == 'VIAS':
                    self.read_via(text)
        if not self.places:
            raise MapError(f'{path}: no components')

    def read_component(self, text):
        words = text.split()
        place = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', text)
        if not place:
            return
        self.places[def_name(words[1])] = (words[2], int(place.group(1)) / self.units,
                                           int(place.group(2)) / self.units, place.group(3))

    def read_net(self, text):
        name = def_name(text.split()[1])
        level = 0
        for match in re.finditer(r'(?:ROUTED|NEW|FIXED|COVER) (\w+)', text):
            level = max(level, layer_level(match.group(1)))
        for match in re.finditer(r'\) (\w+)(?= |$)', text):
            if match.group(1) in self.vias:
                level = max(level, self.vias[match.group(1)])
        self.levels[name] = level

    def read_via(self, text):
        name = text.split()[1]
        layers = re.findall(r'\b(M\d+|V\d+|Pad)\b', text)
        self.vias[name] = max((layer_level(layer) for layer in layers), default=0)

    def pin(self, instance, pin):
        if instance not in self.places:
            raise MapError(f'{self.path}: no placed instance {instance}')
        master, x, y, orientation = self.places[instance]
        macro = self.macros.get(master)
        if macro is None:
            raise MapError(f'no LEF macro {master}')
        width, height = macro['size']
        rects = macro['pins'].get(pin)
        if not rects:
            px, py = width / 2, height / 2
        else:
            px = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2
            py = (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2
        transforms = {
            'N': (px, py), 'S': (width - px, height - py),
            'FN': (width - px, py), 'FS': (px, height - py),
        }
        if orientation not in transforms:
            raise MapError(f'{instance}: orientation {orientation} is not read')
        dx, dy = transforms[orientation]
        return (x + dx, y + dy)

    def centre(self, instance):
        master, x, y, orientation = self.places[instance]
        width, height = self.macros[master]['size']
        return (x + width / 2, y + height / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# ------------------------------------------------------------------------------
# Functions and their evaluation
# ------------------------------------------------------------------------------

class Function:
    """A Boolean function of source variables, evaluated on words of patterns."""

    def __init__(self, name, variables, evaluate):
        self.name = name
        self.variables = set(variables)
        self.evaluate = evaluate

    def signature(self, stimulus):
        return self.evaluate({variable: stimulus.word(variable) for variable in self.variables}, stimulus.mask)


def cofactor(design, net, forced, name):
    """The function of a net of the new netlist with some variables held."""
    gates, variables = eco_patch.cone(design, net, 1 << 20)

    def evaluate(words, mask):
        masks = dict(words)
        for variable, value in forced.items():
            masks[variable] = mask if value else 0
        return eco_patch.exhaustive(design, net, gates, masks, mask)
    return Function(name, variables - set(forced), evaluate)


class PairStimulus:
    """Random words, and as many patterns again with every bus at a small value."""

    def __init__(self, seed, width):
        self.main = eco_patch.Stimulus(seed, width)
        self.bus = eco_patch.BusStimulus(seed, width)
        self.width = 2 * width
        self.mask = (1 << self.width) - 1
        self.half = width

    def word(self, name):
        return self.main.word(name) | (self.bus.word(name) << self.half)


def fill(words, variables, width, generator, small):
    """Random words for inputs outside an enumerated cone, or, if small, words
    in which every bus holds a value from 0 to 7."""
    for variable in variables:
        bit = eco_patch.BusStimulus.BUS_BIT.match(variable)
        words[variable] = 0 if small and bit and int(bit.group(2)) >= 3 else generator.getrandbits(width)
    return words


def ones(value):
    return bin(value).count('1')


# ------------------------------------------------------------------------------
# Mapper
# ------------------------------------------------------------------------------

class Literal:
    """An existing net, or any of its equals, in one polarity."""

    def __init__(self, function, nets, inverted, inputs):
        self.function = function
        self.nets = nets            # equal nets, all confirmed
        self.inverted = inverted    # the nets carry the complement of the function
        self.inputs = inputs        # inputs of the cones enumerated to confirm them


class Gate:
    def __init__(self, role, kind, inputs, net=None):
        self.role = role
        self.kind = kind
        self.inputs = inputs        # pin -> ('literal', Literal) | ('gate', Gate) | ('net', name)
        self.net = net              # output net, new unless the gate is a flop
        self.spare = None
        self.flop_register = None
        self.chosen = {}            # pin -> base net taken for a literal


class Mapper:
    def __init__(self, arguments):
        self.arguments = arguments
        self.report = []
        self.started = time.time()

    def note(self, text=''):
        self.report.append(text)

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------

    def read(self):
        arguments = self.arguments
        liberty = arguments.liberty or eco_patch.default_liberty()
        for path in liberty:
            if not os.path.isfile(path):
                raise MapError(f'{path}: no such file')
        self.cells = eco_patch.read_liberty(liberty)
        self.old_netlist = eco_patch.read_verilog(arguments.netlist)
        self.new_netlist = eco_patch.read_verilog(arguments.new)
        self.hold = {'scan_en': False}
        self.old = eco_patch.Design(self.old_netlist, self.cells, self.hold, ['scan_out*'])
        self.new = eco_patch.Design(self.new_netlist, self.cells, self.hold, ['scan_out*'])
        macros, vias = read_lef(arguments.lef)
        self.layout = Layout(arguments.def_file, macros, vias)
        missing = [name for name in self.old_netlist.instances if name not in self.layout.places]
        if missing:
            raise MapError(f'{len(missing)} instances of the netlist are not placed in the DEF, such as {missing[0]}')
        self.stimulus = PairStimulus(arguments.seed, arguments.patterns)
        self.old_values = eco_patch.simulate(self.old, self.stimulus)
        self.new_values = eco_patch.simulate(self.new, self.stimulus)
        self.note(f'Base netlist:  {arguments.netlist} ({len(self.old_netlist.instances)} instances)')
        self.note(f'Base layout:   {arguments.def_file}')
        self.note(f'New netlist:   {arguments.new} ({len(self.new_netlist.instances)} instances)')
        self.note(f'Signatures:    {arguments.patterns} random patterns and {arguments.patterns} with buses '
                  f'at small values, seed {arguments.seed}')

    def register(self, design, stem):
        names = [name for name in design.registers if name.split('$')[0] == stem]
        if len(names) != 1:
            raise MapError(f'{design.netlist.path}: {len(names)} registers named {stem}')
        return names[0]

    def word(self, design, stem):
        return 'reg:' + self.register(design, stem)

    # --------------------------------------------------------------------------
    # The change
    # --------------------------------------------------------------------------

    def functions(self):
        """The functions that the spare logic needs, each checked on the new netlist."""
        new, stimulus = self.new, self.stimulus
        mask = stimulus.mask
        added = sorted(set(new.registers) - set(self.old.registers))
        wanted = sorted(self.register(new, register) for _, register, _ in FLAGS)
        if added != wanted:
            raise MapError(f'registers only in the new netlist: {", ".join(added) or "none"}; '
                           f'expected {", ".join(wanted)}')
        gone = sorted(set(self.old.registers) - set(new.registers) - {name for name in self.old.registers
                                                                        if name.startswith(SPARE_PREFIX)})
        if gone:
            raise MapError(f'registers only in the base netlist: {", ".join(gone[:5])}')

        # Endpoints that change, with every bus at a small value too
        old_points = self.old.endpoints()
        changed = []
        for key, new_net in sorted(new.endpoints().items()):
            if key[0] in added or key not in old_points:
                continue
            if self.new_values.get(new_net, 0) != self.old_values.get(old_points[key], 0):
                changed.append(key)
        reads = {(self.register(new, READ_REGISTER.format(bit)), 'D') for _, _, bit in FLAGS}
        if set(changed) != reads:
            raise MapError(f'endpoints that change: {", ".join("/".join(key) for key in changed) or "none"}; '
                           f'expected only the D pins of {", ".join(sorted(name for name, _ in reads))}')

        self.flag_words = {}
        self.flag_registers = {}
        self.read_registers = {}
        self.next_state = {}
        functions = {}
        for name, register, bit in FLAGS:
            flop = self.register(new, register)
            self.flag_registers[name] = flop
            self.flag_words[name] = 'reg:' + flop
            self.read_registers[name] = self.register(self.old, READ_REGISTER.format(bit))
        every_flag = {word: 0 for word in self.flag_words.values()}

        # Not reset or cleared: the next state of a flag that is set
        for name, word in self.flag_words.items():
            d_net = new.pin_nets[self.flag_registers[name]]['D']
            self.next_state[name] = d_net
            held = cofactor(new, d_net, {**every_flag, word: 1}, 'not (rst or clear)')
            if 'nrc' not in functions:
                functions['nrc'] = held
            elif held.signature(stimulus) != functions['nrc'].signature(stimulus):
                raise MapError(f'the {name} flag is not cleared as the other one is')

        # Set terms, from the registers that the specification names
        frame_full = [self.word(new, f'u_reorder.frame_full[{index}]') for index in (0, 1)]
        read_frame = self.word(new, 'u_reorder.read_frame')
        credits = [self.word(new, f'u_reorder.credits[{index}]') for index in range(4)]
        ready = self.word(new, 'u_fig_in.ready_q')

        def credit_set(words, mask):
            full = (words[read_frame] & words[frame_full[1]]) | (words[read_frame] ^ mask) & words[frame_full[0]]
            empty = mask ^ (words[credits[0]] | words[credits[1]] | words[credits[2]] | words[credits[3]])
            return full & empty

        def fig_set(words, mask):
            return words['port:fig_valid'] & (words[ready] ^ mask)

        functions['credit_set'] = Function('frame_full[read_frame] and credits == 0',
                                           frame_full + [read_frame] + credits, credit_set)
        functions['fig_set'] = Function('fig_valid and not ready_q', ['port:fig_valid', ready], fig_set)

        # Each flag's next state must be nrc and (set or flag), on the new netlist
        nrc = functions['nrc'].signature(stimulus)
        for name, word in self.flag_words.items():
            unset = cofactor(new, self.next_state[name], {**every_flag, word: 0}, '').signature(stimulus)
            if unset != nrc & functions[f'{name}_set'].signature(stimulus):
                raise MapError(f'the {name} flag of the new netlist is not set by {functions[f"{name}_set"].name}')

        # The STATUS load: where a read bit's next state follows its flag
        loads = []
        for name, register, bit in FLAGS:
            d_net = new.pin_nets[self.register(new, READ_REGISTER.format(bit))]['D']
            high = cofactor(new, d_net, {**every_flag, self.flag_words[name]: 1}, '')
            low = cofactor(new, d_net, {**every_flag, self.flag_words[name]: 0}, '')
            if low.signature(stimulus) & ~high.signature(stimulus) & mask:
                raise MapError(f'STATUS[{bit}] of the new netlist falls where its flag rises')
            load = Function(f'STATUS load (read bit {bit})', high.variables | low.variables,
                            lambda words, mask, high=high, low=low: high.evaluate(words, mask) ^ low.evaluate(words, mask))
            loads.append(load)
            old_d = self.old.pin_nets[self.read_registers[name]]['D']
            if self.old_values[old_d] != low.signature(stimulus):
                raise MapError(f'read_word_q[{bit}] of the base differs from the new netlist with the flag at 0')
        if loads[0].signature(stimulus) != loads[1].signature(stimulus):
            raise MapError('the two flags are loaded into read_word_q under different conditions')
        functions['status_load'] = loads[0]
        functions['status_load'].name = 'register read of STATUS'

        # Names of the plan's terms, for the report
        address = [self.word(new, f'u_regs.held_addr_q[{index}]') for index in range(14)]

        def status_address(words, mask):
            value = mask
            for index, variable in enumerate(address):
                value &= words[variable] if index == 1 else words[variable] ^ mask
            return value

        self.named = {
            'address of STATUS': Function('', address, status_address),
            'frame_full[read_frame]': Function('', frame_full + [read_frame], lambda words, mask:
                                               (words[read_frame] & words[frame_full[1]])
                                               | (words[read_frame] ^ mask) & words[frame_full[0]]),
            'credits == 0': Function('', credits, lambda words, mask:
                                     mask ^ (words[credits[0]] | words[credits[1]] | words[credits[2]] | words[credits[3]])),
            'fig_valid': Function('', ['port:fig_valid'], lambda words, mask: words['port:fig_valid']),
            'ready_q': Function('', [ready], lambda words, mask: words[ready]),
            'rst or clear': Function('', functions['nrc'].variables,
                                     lambda words, mask: functions['nrc'].evaluate(words, mask) ^ mask),
        }
        self.note(f'STATUS loads in {ones(functions["status_load"].signature(stimulus))} of '
                  f'{stimulus.width} patterns')
        return functions

    # --------------------------------------------------------------------------
    # Existing nets
    # --------------------------------------------------------------------------

    def index(self):
        """Base nets by signature, without constants, clocks, ports and spares."""
        old = self.old
        mask = self.stimulus.mask
        ports = set(self.old_netlist.port_bits())
        self.by_value = defaultdict(list)
        for net, value in self.old_values.items():
            if value in (0, mask) or net.startswith("1'b") or net in ports or net in old.clock_nets:
                continue
            driver = old.driver.get(net)
            if driver is None or old.kind.get(driver[0]) not in ('logic', 'flop'):
                continue
            if driver[0].startswith(SPARE_PREFIX):
                continue
            self.by_value[value].append(net)
        self.cones = {}

    def cone(self, net):
        if net not in self.cones:
            self.cones[net] = eco_patch.cone(self.old, net, SUPPORT_LIMIT)
        return self.cones[net]

    def confirm(self, function, literals, care=None):
        """Whether the AND of the literals equals the function, where care is 1,
        on every pattern of their cones' inputs. The function's other inputs
        take uniform random words and, in every other round, words in which
        every bus holds a small value."""
        variables = set()
        cones = []
        for net, inverted in literals:
            gates, support = self.cone(net)
            if support is None:
                return None
            variables |= support
            cones.append((net, gates, inverted))
        if len(variables) > SUPPORT_LIMIT:
            return None
        masks, mask = eco_patch.truth_masks(variables)
        width = mask.bit_length()
        value = mask
        for net, gates, inverted in cones:
            result = eco_patch.exhaustive(self.old, net, gates, masks, mask)
            value &= result ^ mask if inverted else result
        outside = (function.variables | (care.variables if care else set())) - variables
        generator = random.Random(f'{self.arguments.seed}/{function.name}/{",".join(net for net, _ in literals)}')
        for round in range(max(COMPLETIONS, COMPLETION_PATTERNS // width)):
            words = fill(dict(masks), outside, width, generator, round % 2)
            region = care.evaluate(words, mask) if care else mask
            if (value ^ function.evaluate(words, mask)) & region:
                return False
        return True

    def literal(self, function, care=None):
        """Base nets routed below V5 that carry the function, or its complement."""
        mask = self.stimulus.mask
        signature = function.signature(self.stimulus)
        region = care.signature(self.stimulus) if care else mask
        options = []
        for inverted in (False, True):
            if care is None:
                nets = list(self.by_value.get(signature ^ mask if inverted else signature, []))
            else:
                nets = [net for value, group in self.by_value.items()
                        if not ((value ^ mask if inverted else value) ^ signature) & region for net in group]
            nets = [net for net in nets if self.layout.levels.get(net, 0) < FROZEN_LEVEL
                    and self.confirm(function, [(net, inverted)], care)]
            if nets:
                options.append(Literal(function, nets, inverted, len(self.cone(nets[0])[1])))
        return options

    def products(self, function, care=None):
        """Pairs of base nets routed below V5 whose AND, in some polarities, is
        the function where care is 1."""
        mask = self.stimulus.mask
        region = care.signature(self.stimulus) if care else mask
        target = function.signature(self.stimulus) & region
        variables = function.variables | (care.variables if care else set())
        groups = defaultdict(list)
        for value, nets in self.by_value.items():
            for inverted in (False, True):
                literal = value ^ mask if inverted else value
                if target & ~literal & mask or literal & region == target:
                    continue
                for net in nets:
                    gates, support = self.cone(net)
                    if support is None or not support <= variables:
                        continue
                    if self.layout.levels.get(net, 0) >= FROZEN_LEVEL:
                        continue
                    groups[(literal, inverted)].append(net)
        keys = sorted(groups, key=lambda key: (key[1], min(groups[key])))
        pairs = []
        for first in range(len(keys)):
            for second in range(first + 1, len(keys)):
                (a, a_inverted), (b, b_inverted) = keys[first], keys[second]
                if a & b & region != target:
                    continue
                net_a, net_b = groups[keys[first]][0], groups[keys[second]][0]
                if not self.confirm(function, [(net_a, a_inverted), (net_b, b_inverted)], care):
                    continue
                inputs = len(self.cone(net_a)[1] | self.cone(net_b)[1])
                members = []
                for key, reference, partner in ((keys[first], net_a, b), (keys[second], net_b, a)):
                    inverted = key[1]
                    term = Function(self.term_name(key[0], reference, partner & region),
                                    self.cone(reference)[1],
                                    lambda words, mask, reference=reference:
                                    eco_patch.exhaustive(self.old, reference, self.cone(reference)[0], words, mask))
                    nets = [net for net in groups[key] if net == reference or self.confirm(term, [(net, False)])]
                    members.append(Literal(term, nets, inverted, inputs))
                pairs.append(members)
        return pairs

    def term_name(self, value, net, region):
        """A term's name where it equals one of the named functions, on its own or
        wherever the product needs it, else its inputs."""
        mask = self.stimulus.mask
        for region, where in ((mask, ''), (region, ' (in the product)')):
            for name, function in self.named.items():
                signature = function.signature(self.stimulus)
                if not (value ^ signature) & region:
                    return name + where
                if not (value ^ signature ^ mask) & region:
                    return f'not {name}{where}'
        stems = sorted({re.sub(r'\[\d+\]$', '[]', variable.split(':', 1)[1].split('$')[0])
                        for variable in self.cone(net)[1]})
        return f'term of {", ".join(stems)}'

    # --------------------------------------------------------------------------
    # Logic
    # --------------------------------------------------------------------------

    def positive(self, role, alternatives, anchors):
        """Gates that give one of the functions in positive polarity, from base nets.

        A base net in the wanted polarity costs no gate and one in the other an
        inverter. An AND of two base nets takes a NOR2 of their complements, or
        a NAND2 and an inverter, with an inverter for each term whose needed
        polarity the base lacks. Fewer gates come first, then fewer such
        inverters, then terms that lie close together, then the earlier
        function of the list."""
        options = []
        for order, (function, care) in enumerate(alternatives):
            for literal in self.literal(function, care):
                options.append(((int(literal.inverted), 0, 0.0, order), function, [literal], None))
            for pair in self.products(function, care):
                nor_inverters = sum(1 for literal in pair if not literal.inverted)
                nand_inverters = sum(1 for literal in pair if literal.inverted)
                gates, inverters, nor = min((1 + nor_inverters, nor_inverters, True),
                                            (2 + nand_inverters, nand_inverters, False))
                spread = min(distance(self.layout.pin(*self.old.driver[a]), self.layout.pin(*self.old.driver[b]))
                             for a in pair[0].nets for b in pair[1].nets)
                options.append(((gates, inverters, spread, order), function, pair, nor))
        if not options:
            names = ' or '.join(function.name for function, _ in alternatives)
            raise MapError(f'no base net routed below V5, and no AND of two such nets, carries {names}')
        cost, function, literals, nor = min(options, key=lambda option: option[0])
        care = alternatives[cost[3]][1]
        self.built[role] = function.name + (f', where {care.name}' if care else '')
        for literal in literals:
            anchors.append((role, literal))
        if nor is None:
            literal = literals[0]
            if not literal.inverted:
                return ('literal', literal), []
            gate = Gate(role, 'inv', {'A': ('literal', literal)})
            return ('gate', gate), [gate]

        gates = []
        sources = []
        for number, literal in enumerate(literals):
            if literal.inverted == nor:
                sources.append(('literal', literal))
            else:
                gate = Gate(f'{role}_term{number}' + ('_n' if nor else ''), 'inv', {'A': ('literal', literal)})
                gates.append(gate)
                sources.append(('gate', gate))
        if nor:
            gate = Gate(role, 'nor2', {'A': sources[0], 'B': sources[1]})
            gates.append(gate)
            return ('gate', gate), gates
        nand = Gate(f'{role}_n', 'nand2', {'A': sources[0], 'B': sources[1]})
        gate = Gate(role, 'inv', {'A': ('gate', nand)})
        return ('gate', gate), gates + [nand, gate]

    def build(self, functions):
        self.anchors = []
        self.gates = []
        self.built = {}
        nrc, gates = self.positive('not_reset_clear', [(functions['nrc'], None)], self.anchors)
        self.gates += gates
        load, gates = self.positive('status_load', [(functions['status_load'], None)], self.anchors)
        self.gates += gates
        self.flops = {}
        self.read_ends = []
        for name, register, bit in FLAGS:
            # The OAI21's B input holds the flag clear wherever nrc is 0, so the
            # set term only matters where nrc is 1
            plain = functions[f'{name}_set']
            set_source, gates = self.positive(f'{name}_set', [(plain, None), (plain, functions['nrc'])], self.anchors)
            self.gates += gates
            flop = Gate(f'{name}_flag', 'sdfh', {})
            flop.flop_register = self.flag_registers[name]
            after = Gate(f'{name}_next_n', 'oai21', {'A1': ('gate', flop), 'A2': set_source, 'B': nrc})
            flop.inputs['D'] = ('gate', after)
            self.flops[name] = flop

            # The read bit's old next state, which is 0 whenever STATUS loads
            read = self.read_registers[name]
            old_d = self.old.pin_nets[read]['D']
            if self.layout.levels.get(old_d, 0) >= FROZEN_LEVEL:
                raise MapError(f'{old_d}, the next state of {read}, is routed on V5 or above')
            term = Gate(f'read{bit}_n', 'aoi21', {'A1': load, 'A2': ('gate', flop), 'B': ('net', old_d)})
            end = Gate(f'read{bit}', 'inv', {'A': ('gate', term)})
            self.read_ends.append((end, read))
            self.gates += [after, flop, term, end]
        self.confirm_disjoint(functions)

    def confirm_disjoint(self, functions):
        """The read bits' old next states are 0 whenever STATUS loads."""
        load = functions['status_load']
        mask = self.stimulus.mask
        for name, register, bit in FLAGS:
            old_d = self.old.pin_nets[self.read_registers[name]]['D']
            if self.old_values[old_d] & load.signature(self.stimulus):
                raise MapError(f'read_word_q[{bit}] of the base is not 0 where STATUS loads')
        literals = [literal for role, literal in self.anchors if role == 'status_load']
        variables = set()
        for literal in literals:
            variables |= self.cone(literal.nets[0])[1]
        masks, mask = eco_patch.truth_masks(variables)
        generator = random.Random(f'{self.arguments.seed}/disjoint')
        for name, register, bit in FLAGS:
            old_d = self.old.pin_nets[self.read_registers[name]]['D']
            gates, support = eco_patch.cone(self.old, old_d, 1 << 20)
            for round in range(COMPLETIONS):
                words = fill(dict(masks), (support | load.variables) - variables, mask.bit_length(), generator, round % 2)
                if eco_patch.exhaustive(self.old, old_d, gates, words, mask) & load.evaluate(words, mask):
                    raise MapError(f'read_word_q[{bit}] of the base is not 0 on every STATUS load')
        self.note(f'The base\'s read_word_q[5] and [6] next states are 0 on every STATUS load '
                  f'({len(variables)} load inputs enumerated, {COMPLETIONS} fills of the rest)')

    # --------------------------------------------------------------------------
    # Spares
    # --------------------------------------------------------------------------

    def inventory(self):
        old = self.old
        self.spares = {}            # name -> (cluster, kind)
        self.clusters = defaultdict(dict)
        for name in self.old_netlist.instances:
            match = re.match(rf'^{SPARE_PREFIX}c(\d+)_(\w+)$', name)
            if not match:
                continue
            cluster, kind = match.group(1), re.sub(r'^inv\d+$', 'inv', match.group(2))
            self.spares[name] = (cluster, kind)
            self.clusters[cluster].setdefault(kind, []).append(name)
        if not self.spares:
            raise MapError(f'{self.arguments.netlist} holds no cell named {SPARE_PREFIX}*')
        self.free = {}
        self.unusable = Counter()
        self.outputs = {'sdfh': 'QN'}
        for name, (cluster, kind) in self.spares.items():
            if kind not in KINDS and kind != 'sdfh':
                continue
            ties = self.clusters[cluster].get('tielo', [])
            if len(ties) != 1:
                raise MapError(f'cluster {cluster} has {len(ties)} tie-low cells')
            tie_net = next(iter(old.pin_nets[ties[0]].values()), None)
            pins = old.pin_nets[name]
            master = self.old_netlist.instances[name][0]
            cell = self.cells[master]
            if kind == 'sdfh':
                usable = pins.get('D') == tie_net and pins.get('QN') is not None
                changed = [tie_net, pins.get('QN')]
            else:
                inputs, function = KINDS[kind]
                output = [pin for pin, direction in cell.pins.items() if direction == 'output']
                self.check_function(master, cell, inputs, output, function)
                self.outputs[kind] = output[0]
                usable = all(pins.get(pin) == tie_net for pin in inputs) and not pins.get(output[0])
                changed = [tie_net]
            if usable and all(self.layout.levels.get(net, 0) < FROZEN_LEVEL for net in changed):
                self.free[name] = kind
            else:
                self.unusable[kind] += 1
        self.tie_nets = {cluster: next(iter(self.old.pin_nets[kinds['tielo'][0]].values()))
                         for cluster, kinds in self.clusters.items() if kinds.get('tielo')}
        self.total = Counter(kind for _, kind in self.spares.values())

    @staticmethod
    def check_function(master, cell, inputs, output, function):
        if len(output) != 1 or output[0] not in cell.compiled:
            raise MapError(f'{master} is not a one-output gate')
        names, compiled = cell.compiled[output[0]]
        if sorted(names) != sorted(inputs):
            raise MapError(f'{master} has inputs {", ".join(names)}')
        for pattern in range(1 << len(inputs)):
            values = {pin: (pattern >> position) & 1 for position, pin in enumerate(inputs)}
            if compiled(1, *[values[pin] for pin in names]) & 1 != function(*[values[pin] for pin in inputs]):
                raise MapError(f'{master} does not compute the function of a {output[0]}')

    # --------------------------------------------------------------------------
    # Places
    # --------------------------------------------------------------------------

    def net_pins(self, net, skip=()):
        pins = []
        driver = self.old.driver.get(net)
        if driver and driver not in skip:
            pins.append(driver)
        pins += [pin for pin in self.old.loads.get(net, []) if pin not in skip]
        return pins

    def nearest_pin(self, net, point, skip=()):
        best = None
        for instance, pin in self.net_pins(net, skip):
            place = self.layout.pin(instance, pin)
            if best is None or distance(place, point) < distance(best, point):
                best = place
        if best is None:
            raise MapError(f'net {net} has no placed pin')
        return best

    def input_pin(self, gate, pin):
        if gate.spare is None:
            return None
        return self.layout.pin(gate.spare, pin)

    def output_pin(self, gate):
        if gate.spare is None:
            return None
        return self.layout.pin(gate.spare, self.outputs[gate.kind])

    def source_point(self, gate, pin, towards):
        kind, item = gate.inputs[pin]
        if kind == 'gate':
            return self.output_pin(item)
        if kind == 'net':
            return self.nearest_pin(item, towards, self.moved_pins) if towards else None
        net = gate.chosen.get(pin, item.nets[0])
        return self.nearest_pin(net, towards) if towards else self.layout.pin(*self.old.driver[net])

    def sinks(self, gate):
        points = []
        for other in self.gates:
            for pin, (kind, item) in other.inputs.items():
                if kind == 'gate' and item is gate and other.spare:
                    points.append(self.input_pin(other, pin))
        for end, register in self.read_ends:
            if end is gate:
                points.append(self.layout.pin(register, 'D'))
        return points

    def place(self):
        self.moved_pins = {(register, 'D') for _, register in self.read_ends}
        order = self.order()
        for _ in range(3):
            previous = {gate: gate.spare for gate in order}
            taken = set()
            for gate in order:
                guess = self.layout.centre(previous[gate]) if previous[gate] else None
                points = [self.source_point(gate, pin, guess) for pin in gate.inputs]
                points = [point for point in points if point is not None] + self.sinks(gate)
                if not points:
                    raise MapError(f'{gate.role} joins nothing placed')
                gate.target = mean(points)
                choices = [name for name, kind in self.free.items() if kind == gate.kind and name not in taken]
                if not choices:
                    raise MapError(f'no free spare {gate.kind} left for {gate.role}')
                gate.spare = min(choices, key=lambda name: (distance(self.layout.centre(name), gate.target), name))
                taken.add(gate.spare)
            for gate in order:
                for pin, (kind, item) in gate.inputs.items():
                    if kind != 'literal':
                        continue
                    end = self.input_pin(gate, pin)
                    gate.chosen[pin] = min(item.nets, key=lambda net: (distance(self.nearest_pin(net, end), end), net))
            if all(previous[gate] == gate.spare for gate in order):
                break

    def order(self):
        """Gates after the gates that drive them, the flops' loops cut at the flop."""
        done = []
        pending = list(self.gates)
        while pending:
            progress = False
            for gate in list(pending):
                drivers = [item for kind, item in gate.inputs.values() if kind == 'gate']
                if all(item in done or item.kind == 'sdfh' for item in drivers):
                    done.append(gate)
                    pending.remove(gate)
                    progress = True
            if not progress:
                raise MapError('the new logic has a loop without a flop')
        return done

    # --------------------------------------------------------------------------
    # Edits
    # --------------------------------------------------------------------------

    def net_of(self, gate, pin):
        kind, item = gate.inputs[pin]
        if kind == 'gate':
            return item.net
        if kind == 'net':
            return item
        return gate.chosen[pin]

    def edits(self):
        taken = set(self.old_netlist.nets) | set(self.old.driver) | set(self.old.loads)
        for gate in self.gates:
            if gate.kind == 'sdfh':
                gate.net = self.old.pin_nets[gate.spare]['QN']
                continue
            gate.net = NET_PREFIX + gate.role
            if gate.net in taken:
                raise MapError(f'net {gate.net} exists in the base')
        lines = ['# Stall flags of release 1.4 on the base\'s spare cells, generated by scripts/eco2_map.py',
                 f'# base: {self.arguments.netlist}', f'# new:  {self.arguments.new}', '', '# new nets']
        lines += [f'net        {gate.net}' for gate in self.gates if gate.kind != 'sdfh']
        lines += ['', '# freed pins']
        connections = []
        self.connections = []
        for gate in self.gates:
            for pin, source in gate.inputs.items():
                net = self.net_of(gate, pin)
                lines.append(f'disconnect {gate.spare} {pin}')
                connections.append(f'connect    {gate.spare} {pin} {net}')
                self.connection(source, net, gate.spare, pin)
            if gate.kind != 'sdfh':
                connections.append(f'connect    {gate.spare} {self.outputs[gate.kind]} {gate.net}')
        for end, register in self.read_ends:
            lines.append(f'disconnect {register} D')
            connections.append(f'connect    {register} D {end.net}')
            self.connection(('gate', end), end.net, register, 'D')
        lines += ['', '# connections'] + connections
        lines += ['', '# spare flops that hold the new registers, each the complement of its register']
        lines += [f'reuse      {flop.spare} {flop.flop_register} inverted' for flop in self.flops.values()]
        with open(self.arguments.edits, 'w') as stream:
            stream.write('\n'.join(lines) + '\n')

    def connection(self, source, net, instance, pin):
        end = self.layout.pin(instance, pin)
        kind, item = source
        if kind == 'gate':
            start = self.output_pin(item)
        else:
            start = self.nearest_pin(net, end, self.moved_pins | {(instance, pin)})
        self.connections.append((net, instance, pin, distance(start, end)))

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------

    def describe(self):
        self.note('')
        self.note('Functions built')
        for role, name in self.built.items():
            self.note(f'  {role:<16} {name}')
        self.note('')
        self.note('Anchors: base nets that carry the needed functions. Each was found by its signature and')
        self.note('confirmed on every pattern of its cone\'s inputs (with its partner\'s, for a product term),')
        self.note(f'the function\'s other inputs drawn in at least {COMPLETIONS} rounds and {COMPLETION_PATTERNS} '
                  f'patterns, alternately')
        self.note('random and with every bus at a small value. "Complement" means that the net carries the')
        self.note('complement of the function named.')
        self.note(f'  {"use":<16} {"function":<44} {"polarity":<11} {"nets taken":<26} {"equals":>6} {"inputs":>6}')
        for role, literal in self.anchors:
            taken = sorted({gate.chosen[pin] for gate in self.gates for pin, source in gate.inputs.items()
                            if source == ('literal', literal)})
            if not taken:
                continue
            self.note(f'  {role:<16} {literal.function.name[:44]:<44} {"complement" if literal.inverted else "as is":<11} '
                      f'{" ".join(taken):<26} {len(literal.nets):>6} {literal.inputs:>6}')
        for name, register, bit in FLAGS:
            read = self.read_registers[name]
            self.note(f'  {"read" + str(bit) + "_old":<16} {"next state of read_word_q[" + str(bit) + "]":<44} '
                      f'{"as is":<11} {self.old.pin_nets[read]["D"]:<26} {1:>6} {"D pin":>6}')
        self.note('')
        self.note('Gates on spares')
        self.note(f'  {"gate":<20} {"kind":<6} {"spare":<18} {"x um":>8} {"y um":>8} {"from mean um":>13}')
        for gate in self.gates:
            x, y = self.layout.centre(gate.spare)
            self.note(f'  {gate.role:<20} {gate.kind:<6} {gate.spare:<18} {x:>8.2f} {y:>8.2f} '
                      f'{distance((x, y), gate.target):>13.2f}')
        self.note('')
        self.note('New connections, driver or nearest pin of the net to the load pin')
        for net, instance, pin, length in sorted(self.connections, key=lambda item: -item[3]):
            self.note(f'  {net:<28} {instance + "/" + pin:<40} {length:>8.2f} um')
        longest = max(self.connections, key=lambda item: item[3])
        self.note(f'Longest new connection: {longest[3]:.2f} um, {longest[0]} to {longest[1]}/{longest[2]}')
        self.note('')
        used = Counter(gate.kind for gate in self.gates)
        left = self.total - used
        clusters = sorted({self.spares[gate.spare][0] for gate in self.gates})
        self.note(f'Spares used: {sum(used.values())} from {len(clusters)} clusters ({", ".join(clusters)})')
        self.note(f'  {"kind":<8} {"in base":>8} {"used":>6} {"left":>6} {"unusable":>9}')
        for kind in sorted(self.total):
            self.note(f'  {kind:<8} {self.total[kind]:>8} {used[kind]:>6} {left[kind]:>6} {self.unusable[kind]:>9}')
        self.note('A spare is unusable where its inputs are not on its tie net, its output is not open, or its')
        self.note('tie net or, for a flop, its scan link is routed on V5 or above. Every input of a used gate')
        self.note('is driven by the new logic, so no input moves to a tie cell.')
        changed = sorted({net for net, _, _, _ in self.connections}
                         | {self.tie_nets[self.spares[gate.spare][0]] for gate in self.gates}
                         | {self.old.pin_nets[register]['D'] for _, register in self.read_ends})
        self.note('')
        self.note(f'Changed nets: {len(changed)}')
        for net in changed:
            level = self.layout.levels.get(net, 0)
            state = 'new' if net.startswith(NET_PREFIX) else f'base route up to M{level}' if level else 'no base route'
            self.note(f'  {net:<28} {state}')

    # --------------------------------------------------------------------------
    # Check
    # --------------------------------------------------------------------------

    def check(self):
        commands = eco_patch.read_edits(self.arguments.edits)
        forbidden = [number for number, command, _ in commands if command not in ('net', 'connect', 'disconnect', 'reuse')]
        if forbidden:
            raise MapError(f'{self.arguments.edits}: lines {forbidden} are not metal-only edits')
        patched, candidates = eco_patch.apply_edits(self.old_netlist, self.cells, commands, self.arguments.edits)
        lines = []
        failures = eco_patch.check(patched, self.new, self.cells, self.hold, self.arguments.check_seed,
                                   self.arguments.patterns, candidates, [], lines, SPARE_PREFIX, True)
        self.report += lines
        return failures


def main():
    parser = argparse.ArgumentParser(description='Stall-flag edits on the base\'s spare cells.')
    parser.add_argument('--netlist', required=True, help='final netlist of the base')
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the base')
    parser.add_argument('--new', required=True, help='patched RTL, synthesized')
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first, then the cells\'')
    parser.add_argument('--edits', required=True, help='edit file to write')
    parser.add_argument('--report', required=True)
    parser.add_argument('--liberty', nargs='+')
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--check-seed', type=int, default=2)
    arguments = parser.parse_args()

    mapper = Mapper(arguments)
    verdict = 'FAIL'
    try:
        mapper.read()
        functions = mapper.functions()
        mapper.index()
        mapper.build(functions)
        mapper.inventory()
        mapper.place()
        mapper.edits()
        mapper.describe()
        failures = mapper.check()
        if not failures:
            verdict = 'PASS'
    except (MapError, PatchError) as error:
        mapper.note(f'FAIL: {error}')
    mapper.note('')
    mapper.note(f'Run time {time.time() - mapper.started:.0f} s')
    mapper.note(f'{verdict}: ' + ('the edits on spare cells match the new netlist' if verdict == 'PASS'
                                  else 'no edit file that matches the new netlist'))
    with open(arguments.report, 'w') as stream:
        stream.write('\n'.join(mapper.report) + '\n')
    print('\n'.join(mapper.report))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
