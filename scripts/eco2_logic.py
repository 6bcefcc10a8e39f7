#!/usr/bin/env python3
"""ECO 2: the logic of revision 2.1 built from spare gates, on the routed 2.0 netlist.

Every net that the change reads is found from a register pin: a register's own output, or a net
inside a register's fan-in cone whose function over the cone's register outputs equals a decode of
the RTL (the write of STATUS, the read load and the STATUS read select, the capture of IDCODE).
The functions are compared on simulated words in which the decode's literals are driven true, and
one at a time false, so that a wide decode is seen both ways. The result is a plan of spare gates
for the layout script, a budget table, and a simulation of the new next-state functions against
their definitions. Equivalence with the patched RTL is proved by the sign-off.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

from eco_cones import MASK, WIDTH, Netlist, evaluate, read_liberty


# Netlist with register outputs set by the caller
class Probe(Netlist):
    def __init__(self, path, library):
        super().__init__(path, library, strict=False)
        self.assigned = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if '$_' not in name or not library.get(master, {}).get('sequential') or 'Q' not in pins:
                continue
            register, kind = name.split('$_', 1)
            # a register that resets to 1 is a reset-to-0 flop between two inverters
            initial = re.match(r'[A-Z]+_([PN]+)([01x]?)', kind)
            inverted = bool(initial) and initial.group(2) == '1'
            self.registers[register] = (name, inverted)

    def leaf_value(self, name, pin):
        if (name, pin) in self.assigned:
            return self.assigned[(name, pin)]
        return super().leaf_value(name, pin)

    def flop(self, register):
        if register not in self.registers:
            sys.exit(f'no flop for register {register}')
        return self.registers[register]

    def output(self, register):
        name, inverted = self.flop(register)
        return self.instances[name][1]['Q'], inverted

    def drive(self, values):
        """Register values as words; clears the evaluated nets."""
        self.assigned = {}
        for register, word in values.items():
            name, inverted = self.flop(register)
            self.assigned[(name, 'Q')] = word ^ MASK if inverted else word
        self.values = {}

    def cone(self, net):
        nets = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            driver = self.driver.get(current)
            if driver is None or self.is_leaf(driver[0]):
                continue
            master, pins = self.instances[driver[0]]
            for pin, input_net in pins.items():
                if self.library[master]['pins'].get(pin) != 'output':
                    stack.append(input_net)
        return nets


# Decodes as products of register literals
def literals_of(spec):
    result = []
    for register, value in spec:
        bus = re.match(r'(.*)\[(\d+):(\d+)\]$', register)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            for bit in range(low, high + 1):
                result.append((f'{bus.group(1)}[{bit}]', (value >> (bit - low)) & 1))
        else:
            result.append((register, value))
    return result


def stimulus(literals, salt):
    """Words of every literal's register: a quarter random, a quarter with the product true, and
    half with exactly one literal false."""
    generator = random.Random(salt)
    words = {register: generator.getrandbits(WIDTH) for register, _ in literals}
    for position in range(WIDTH):
        phase = position % 4
        if phase == 0:
            continue
        flipped = None if phase == 1 else (position // 4) % len(literals)
        for index, (register, value) in enumerate(literals):
            bit = value if index != flipped else 1 - value
            if bit:
                words[register] |= 1 << position
            else:
                words[register] &= ~(1 << position)
    return words


def product(words, literals):
    result = MASK
    for register, value in literals:
        result &= words[register] if value else ~words[register] & MASK
    return result


SPI = 'u_core.u_spi_regs.'
TAP = 'u_core.u_tap.'
QUEUE = 'u_core.u_event_queue.'
SCLK = SPI + 'u_pin_sync.stage[1][2]'
CS_N = SPI + 'u_pin_sync.stage[1][1]'
STATUS_ADDRESS = 0x05
CAPTURE_DR = 3
IDCODE_INSTRUCTION = 1

# Decodes that the change taps, and the registers whose cones are searched for them
QUEUE_REGISTERS = 'u_core.u_event_queue.*'
DECODES = {
    'room_low': {
        'meaning': 'fewer than 32 free words in the event queue',
        'spec': [(QUEUE + 'free_words[9:5]', 0)],
        'cones': [QUEUE_REGISTERS],
    },
    'status_write': {
        'meaning': 'write strobe of STATUS (24th SCLK rise, write, address 0x05)',
        'spec': [(SPI + 'armed', 1), (CS_N, 0), (SCLK, 1), (SPI + 'sclk_last', 0),
                 (SPI + 'bit_count[4:0]', 23), (SPI + 'shift[22:15]', STATUS_ADDRESS)],
        'cones': [SPI + 'fifo_overflow'],
    },
    'read_load': {
        'meaning': 'load of the read shift register (SCLK fall after the command byte)',
        'spec': [(SPI + 'armed', 1), (CS_N, 0), (SCLK, 0), (SPI + 'sclk_last', 1), (SPI + 'bit_count[4:0]', 8)],
        'cones': [SPI + f'read_shift[{bit}]' for bit in range(4)],
    },
    'status_select': {
        'meaning': 'read select of STATUS (address 0x05)',
        'spec': [(SPI + 'shift[6:0]', STATUS_ADDRESS)],
        'cones': [SPI + f'read_shift[{bit}]' for bit in range(4)],
    },
    'idcode_capture': {
        'meaning': 'Capture-DR with IDCODE selected',
        'spec': [(TAP + 'state[3:0]', CAPTURE_DR), (TAP + 'instruction[3:0]', IDCODE_INSTRUCTION)],
        'cones': [TAP + f'data_shift[{bit}]' for bit in range(32)],
    },
}


def find_taps(probe):
    """Each decode as a product of the fewest cone nets, either polarity: a net that equals it, or
    nets that each hold wherever it holds, taken greedily until their product equals it."""
    taps = {}
    for key, decode in DECODES.items():
        literals = literals_of(decode['spec'])
        words = stimulus(literals, key)
        probe.drive(words)
        target = product(words, literals)
        nets = []
        for pattern in decode['cones']:
            expression = re.compile(re.escape(pattern).replace('\\*', '.*') + '$')
            registers = [register for register in probe.registers if expression.match(register)]
            if not registers:
                sys.exit(f'no register matches {pattern}')
            for register in registers:
                flop, _ = probe.flop(register)
                if 'D' in probe.instances[flop][1]:
                    nets += probe.cone(probe.instances[flop][1]['D'])
        candidates = []
        for net in dict.fromkeys(nets):
            value = probe.signature(net)
            if target & ~value & MASK == 0:
                candidates.append((net, 1, value))
            elif target & value == 0:
                candidates.append((net, 0, value ^ MASK))
        # at equal cover, a register's own output comes first
        outputs = {probe.instances[flop][1]['Q'] for flop, _ in probe.registers.values()}
        factors = []
        current = MASK
        while current != target:
            best = max(candidates, key=lambda c: (bin(current & ~c[2] & MASK).count('1'), c[0] in outputs,
                                                   c[1], -len(probe.loads[c[0]]), c[0]), default=None)
            if best is None or current & ~best[2] & MASK == 0:
                sys.exit(f'{key}: no product of cone nets equals the decode')
            factors.append((best[0], best[1]))
            current &= best[2]
        taps[key] = {'literals': len(literals), 'factors': factors,
                     'ones': bin(target).count('1'), 'meaning': decode['meaning']}
    return taps


# Spare gates: kind -> (master, output pin, inputs)
KINDS = {
    'inv': ('sg13g2_inv_2', 'Y', ['A']),
    'nand2': ('sg13g2_nand2_1', 'Y', ['A', 'B']),
    'nor2': ('sg13g2_nor2_1', 'Y', ['A', 'B']),
    'a21oi': ('sg13g2_a21oi_1', 'Y', ['A1', 'A2', 'B1']),
    'o21ai': ('sg13g2_o21ai_1', 'Y', ['A1', 'A2', 'B1']),
    'mux2': ('sg13g2_mux2_1', 'X', ['A0', 'A1', 'S']),
    'buf': ('sg13g2_buf_4', 'X', ['A']),
    'flop': ('sg13g2_sdfrbpq_1', 'Q', ['D', 'RESET_B']),
}
ISLAND_GATES = {'inv': 2, 'nand2': 2, 'nor2': 2, 'a21oi': 1, 'o21ai': 1, 'mux2': 1, 'xor2': 1, 'buf': 1, 'flop': 2}


class Plan:
    """Spare gates of one function. A source is ('net', name), ('gate', label) or ('tie', 0 or 1)."""

    def __init__(self, function):
        self.function = function
        self.gates = []
        self.loads = []

    def gate(self, label, kind, **inputs):
        self.gates.append({'label': label, 'kind': kind, 'inputs': inputs})
        return ('gate', label)

    def load(self, instance, pin, source):
        self.loads.append({'instance': instance, 'pin': pin, 'source': source})


def build(probe, taps):
    def factors(key):
        return [(('net', net), polarity) for net, polarity in taps[key]['factors']]

    def positive(plan, label, source, polarity):
        if polarity:
            return source
        return plan.gate(label, 'inv', A=source)

    def register_net(register):
        net, inverted = probe.output(register)
        return ('net', net), 0 if inverted else 1

    def old_data(register):
        flop, _ = probe.flop(register)
        return flop, ('net', probe.instances[flop][1]['D'])

    def shape(key, expected):
        found = [polarity for _, polarity in taps[key]['factors']]
        if sorted(found) != sorted(expected):
            sys.exit(f'{key}: tapped as {taps[key]["factors"]}; the gates below are written for '
                     f'{len(expected)} nets of polarities {expected}')

    plans = []

    # STATUS[4]: set below 32 free words. The set term is one tapped net that holds with
    # free_words[9:6] zero, and bit 5 low; it is made beside the event queue and driven to the SPI
    # registers by a spare buf_4, so that the queue's own nets keep short branches.
    room = Plan('queue_room')
    shape('room_low', [1, 0])
    (high_zero, _), (bit5, _) = sorted(factors('room_low'), key=lambda f: -f[1])
    high_nonzero = room.gate('high_n', 'inv', A=high_zero)
    set_term = room.gate('set', 'nor2', A=high_nonzero, B=bit5)
    room.gate('set_buffer', 'buf', A=set_term)
    plans.append(room)

    # write 1 to clear, the set winning
    queue = Plan('queue_high')
    shape('status_write', [1, 1, 1])
    strobe = [source for source, _ in factors('status_write')]
    shift3, polarity = register_net(SPI + 'shift[3]')
    if not polarity:
        sys.exit('shift[3]: the flop holds its complement')
    strobe_n = queue.gate('write_n', 'nand2', A=strobe[0], B=strobe[1])
    bit4_n = queue.gate('write_bit4_n', 'nand2', A=strobe[2], B=shift3)
    keep = queue.gate('keep', 'mux2', A0=strobe_n, A1=('tie', 1), S=bit4_n)
    next_n = queue.gate('next_n', 'a21oi', A1=('gate', 'flag'), A2=keep, B1=('from', 'queue_room', 'set_buffer'))
    queue.gate('next', 'inv', A=next_n)
    queue.gate('flag', 'flop', D=('gate', 'next'), RESET_B=('reset',))
    plans.append(queue)

    # STATUS[5:4] in the read shift register's load
    read = Plan('status_read')
    shape('read_load', [1])
    shape('status_select', [1])
    status_load_n = read.gate('status_load_n', 'nand2', A=factors('read_load')[0][0], B=factors('status_select')[0][0])
    status_load = read.gate('status_load', 'inv', A=status_load_n)
    flop4, data4 = old_data(SPI + 'read_shift[4]')
    read.load(flop4, 'D', read.gate('bit4', 'mux2', A0=data4, A1=('from', 'queue_high', 'flag'), S=status_load))
    flop5, data5 = old_data(SPI + 'read_shift[5]')
    data5_n = read.gate('bit5_old_n', 'inv', A=data5)
    read.load(flop5, 'D', read.gate('bit5', 'nand2', A=data5_n, B=status_load_n))
    plans.append(read)

    # IDCODE version 4: capture 0 in bits 28 and 29, 1 in bit 30
    idcode = Plan('idcode')
    shape('idcode_capture', [1])
    capture = factors('idcode_capture')[0][0]
    flop28, data28 = old_data(TAP + 'data_shift[28]')
    idcode.load(flop28, 'D', idcode.gate('bit28', 'mux2', A0=data28, A1=('tie', 0), S=capture))
    flop29, data29 = old_data(TAP + 'data_shift[29]')
    data29_n = idcode.gate('bit29_old_n', 'inv', A=data29)
    idcode.load(flop29, 'D', idcode.gate('bit29', 'nor2', A=data29_n, B=capture))
    flop30, data30 = old_data(TAP + 'data_shift[30]')
    data30_n = idcode.gate('bit30_n', 'o21ai', A1=data30, A2=capture, B1=('tie', 1))
    idcode.load(flop30, 'D', idcode.gate('bit30', 'inv', A=data30_n))
    plans.append(idcode)
    return plans


# New next-state functions against their definitions, on random words with the decodes driven
def simulate(probe, plans, library):
    registers = [QUEUE + f'free_words[{bit}]' for bit in range(5, 10)] + [SPI + 'shift[3]']
    literals = []
    for decode in DECODES.values():
        literals += literals_of(decode['spec'])
    generator = random.Random('simulate')
    words = {register: generator.getrandbits(WIDTH) for register, _ in literals}
    for register in registers:
        words[register] = generator.getrandbits(WIDTH)
    # decodes true in a third of the words each, one at a time or together
    for key, decode in DECODES.items():
        chosen = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
        for register, value in literals_of(decode['spec']):
            words[register] = (words[register] & ~chosen) | (chosen if value else 0)
    free_low = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
    for bit in range(5, 10):
        words[QUEUE + f'free_words[{bit}]'] &= ~free_low & MASK
    probe.drive(words)
    flag = generator.getrandbits(WIDTH)

    values = {}

    def value(source):
        kind = source[0]
        if kind == 'net':
            return probe.signature(source[1])
        if kind == 'tie':
            return MASK if source[1] else 0
        if kind == 'from':
            return values[(source[1], source[2])]
        return values[(plan.function, source[1])]

    for plan in plans:
        for gate in plan.gates:
            if gate['kind'] == 'flop':
                values[(plan.function, gate['label'])] = flag
        pending = list(plan.gates)
        while pending:
            progress = False
            for gate in list(pending):
                sources = gate['inputs'].values()
                if any((s[0] == 'gate' and (plan.function, s[1]) not in values)
                       or (s[0] == 'from' and (s[1], s[2]) not in values) for s in sources):
                    continue
                master, output, _ = KINDS[gate['kind']]
                if gate['kind'] != 'flop':
                    function = library[master]['functions'][output]
                    values[(plan.function, gate['label'])] = evaluate(
                        function, {pin: value(source) for pin, source in gate['inputs'].items()})
                pending.remove(gate)
                progress = True
            if not progress:
                sys.exit(f'{plan.function}: gates form a loop')

    def reg(register):
        return words[register]

    write = product(words, literals_of(DECODES['status_write']['spec']))
    load = product(words, literals_of(DECODES['read_load']['spec']))
    select = product(words, literals_of(DECODES['status_select']['spec']))
    capture = product(words, literals_of(DECODES['idcode_capture']['spec']))
    set_term = MASK
    for bit in range(5, 10):
        set_term &= ~reg(QUEUE + f'free_words[{bit}]') & MASK
    old = {}
    for register in [SPI + 'read_shift[4]', SPI + 'read_shift[5]', TAP + 'data_shift[28]', TAP + 'data_shift[29]',
                     TAP + 'data_shift[30]']:
        flop, _ = probe.flop(register)
        old[register] = probe.signature(probe.instances[flop][1]['D'])
    expected = {
        ('queue_high', 'next'): set_term | (flag & ~(write & reg(SPI + 'shift[3]')) & MASK),
        ('status_read', 'bit4'): (old[SPI + 'read_shift[4]'] & ~(load & select) | (load & select & flag)) & MASK,
        ('status_read', 'bit5'): old[SPI + 'read_shift[5]'] | (load & select),
        ('idcode', 'bit28'): old[TAP + 'data_shift[28]'] & ~capture & MASK,
        ('idcode', 'bit29'): old[TAP + 'data_shift[29]'] & ~capture & MASK,
        ('idcode', 'bit30'): old[TAP + 'data_shift[30]'] | capture,
    }
    failures = []
    for key, want in expected.items():
        if values[key] != want:
            failures.append(f'{key[0]}.{key[1]}: {bin(values[key] ^ want).count("1")} of {WIDTH} words differ')
    # the old read-back of STATUS must hold 0 in bits 4 and 5 where the new one replaces it
    for register in [SPI + 'read_shift[4]', SPI + 'read_shift[5]']:
        if old[register] & load & select:
            failures.append(f'{register}: the old load of STATUS is not 0')
    for register in [TAP + 'data_shift[28]', TAP + 'data_shift[29]']:
        if ~old[register] & capture & MASK:
            failures.append(f'{register}: the old IDCODE capture is not 1')
    if old[TAP + 'data_shift[30]'] & capture:
        failures.append(f'{TAP}data_shift[30]: the old IDCODE capture is not 0')
    return failures, {key: bin(want).count('1') for key, want in expected.items()}


# Spare cells and nets of the routed 2.0 layout; the nets wired above Metal4, which the ECO must
# leave alone to keep those masks
HELD_LAYERS = {'Metal5', 'TopMetal1', 'TopMetal2'}


def read_layout(path):
    places = {}
    ties = {}
    upper = set()
    section = None
    statement = ''
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS') or line.startswith('NETS'):
                section = line.split()[0]
                continue
            if line.startswith('END '):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if ';' not in line:
                continue
            words = statement.replace('\\[', '[').replace('\\]', ']').split()
            if len(words) < 2:
                continue
            statement = ''
            if section == 'COMPONENTS':
                match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', ' '.join(words))
                if match:
                    places[words[1]] = (int(match.group(1)), int(match.group(2)))
            else:
                if re.match(r'spare_\d+_(low|high)_\d+$', words[1]):
                    pins = re.findall(r'\( (\S+) (\S+) \)', ' '.join(words).split(' + ')[0])
                    ties[words[1]] = [(instance, pin) for instance, pin in pins]
                if any(layer in HELD_LAYERS for layer in words):
                    upper.add(words[1])
    return places, ties, upper


class Islands:
    def __init__(self, places, ties, upper, excluded):
        self.upper = upper
        self.cells = defaultdict(dict)
        for name in places:
            match = re.match(r'spare_(\d+)_(\w+?)_(\d+)$', name)
            if match and match.group(2) in ('inv', 'nand2', 'nor2', 'a21oi', 'o21ai', 'mux2', 'xor2', 'buf', 'dff'):
                kind = 'flop' if match.group(2) == 'dff' else match.group(2)
                self.cells[int(match.group(1))].setdefault(kind, []).append(name)
        self.places = places
        self.ties = ties
        self.tie_of = {}
        for net, pins in ties.items():
            for instance, pin in pins:
                self.tie_of[(instance, pin)] = net
        self.used = set(excluded)
        self.centre = {}
        for island, kinds in self.cells.items():
            points = [places[name] for names in kinds.values() for name in names]
            self.centre[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def free(self, island, kind):
        return [name for name in sorted(self.cells[island].get(kind, [])) if name not in self.used]

    def fits(self, island, kinds):
        return all(len(self.free(island, kind)) >= number for kind, number in kinds.items())

    def distance(self, island, point):
        centre = self.centre[island]
        return abs(centre[0] - point[0]) + abs(centre[1] - point[1])


def place(probe, plans, islands):
    """Each function in the island nearest the cells that it joins, among those with the gates free."""
    placed = {}
    for plan in plans:
        joined = []
        for gate in plan.gates:
            for source in gate['inputs'].values():
                if source[0] == 'net':
                    driver = probe.driver.get(source[1])
                    if driver and driver[0] in islands.places:
                        joined.append(islands.places[driver[0]])
                elif source[0] == 'from':
                    joined.append(islands.places[placed[(source[1], source[2])]])
        joined += [islands.places[load['instance']] for load in plan.loads]
        kinds = defaultdict(int)
        for gate in plan.gates:
            kinds[gate['kind']] += 1
        candidates = [island for island in islands.cells if islands.fits(island, kinds)]
        if not candidates:
            sys.exit(f'{plan.function}: no island has {dict(kinds)} free')
        island = min(candidates, key=lambda i: (sum(islands.distance(i, point) for point in joined), i))
        plan.island = island
        plan.reach = max(islands.distance(island, point) for point in joined) / 1000
        for gate in plan.gates:
            cell = islands.free(island, gate['kind'])[0]
            islands.used.add(cell)
            gate['cell'] = cell
            placed[(plan.function, gate['label'])] = cell
    return placed


def connect(probe, plans, placed, islands):
    """Pin connections for the layout script: (instance, pin, net)."""
    def output_net(function, label):
        cell = placed[(function, label)]
        if cell.startswith('spare_') and '_dff_' in cell:
            return probe.instances[cell][1]['Q']
        return f'eco2_{function}_{label}'

    connections = []
    for plan in plans:
        for gate in plan.gates:
            master, output, _ = KINDS[gate['kind']]
            if gate['kind'] != 'flop':
                connections.append((gate['cell'], output, output_net(plan.function, gate['label'])))
            for pin, source in gate['inputs'].items():
                if source[0] == 'net':
                    connections.append((gate['cell'], pin, source[1]))
                elif source[0] == 'gate':
                    connections.append((gate['cell'], pin, output_net(plan.function, source[1])))
                elif source[0] == 'from':
                    connections.append((gate['cell'], pin, output_net(source[1], source[2])))
                elif source[0] == 'reset':
                    connections.append((gate['cell'], pin, reset_branch(probe, islands, plan.island)))
                else:
                    level = 'high' if source[1] else 'low'
                    current = islands.tie_of.get((gate['cell'], pin), '')
                    if f'_{level}_' in current:
                        continue
                    nets = [f'spare_{plan.island}_{level}_{k}' for k in (0, 1)]
                    connections.append((gate['cell'], pin, min(nets, key=lambda n: (len(islands.ties[n]), n))))
        for load in plan.loads:
            connections.append((load['instance'], load['pin'], output_net(plan.function, load['source'][1])))
    return connections


def reset_branch(probe, islands, island, limit=8):
    """The reset net of the SPI registers' flops nearest the island with room for one more load."""
    nets = set()
    for register, (flop, _) in probe.registers.items():
        if register.startswith(SPI) and 'RESET_B' in probe.instances[flop][1]:
            nets.add(probe.instances[flop][1]['RESET_B'])
    candidates = [net for net in nets if len(probe.loads[net]) < limit and net not in islands.upper]
    if not candidates:
        sys.exit('no branch of the SPI registers\' reset has room for a load')

    def reach(net):
        points = [islands.places[name] for name, _ in probe.loads[net] if name in islands.places]
        return min(islands.distance(island, point) for point in points)
    return min(candidates, key=lambda net: (reach(net), net))


# Loads of every net whose pins change, before and after
def fanout(probe, connections, islands):
    pins_now = {}
    outputs = {value[1] for value in KINDS.values()}
    for instance, pin, net in connections:
        if pin in outputs:
            continue
        old = probe.instances.get(instance, (None, {}))[1].get(pin) or islands.tie_of.get((instance, pin))
        pins_now[(instance, pin)] = (old, net)
    gained = defaultdict(int)
    lost = defaultdict(int)
    for (instance, pin), (old, net) in pins_now.items():
        if old == net:
            continue
        if old is not None:
            lost[old] += 1
        gained[net] += 1
    rows = []
    for net in sorted(set(gained) | set(lost)):
        if net in islands.ties:
            count = len(islands.ties[net]) - 1
        elif net in probe.loads:
            count = len(probe.loads[net])
        else:
            count = 0
        driver = probe.driver.get(net)
        rows.append({'net': net, 'before': count, 'after': count + gained[net] - lost[net],
                     'driver': '/'.join(driver) if driver else ''})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='netlist of the routed 2.0 chip')
    parser.add_argument('--def', dest='layout', required=True, help='DEF of the routed 2.0 chip')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--exclude', help='spare cells that the router could not reach, one a line')
    parser.add_argument('--connections', required=True, help='pin connections for the layout script')
    parser.add_argument('--spares-used', required=True, help='the spare cells used, with their function')
    parser.add_argument('--budget', required=True, help='budget tables, reStructuredText')
    parser.add_argument('--max-fanout', type=int, default=8)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    probe = Probe(arguments.netlist, library)
    taps = find_taps(probe)
    for key, tap in taps.items():
        print(f'tap {key}: {tap["literals"]} literals, true in {tap["ones"]} of {WIDTH} words, '
              f'product of ' + ', '.join(net if polarity else '!' + net for net, polarity in tap['factors']))
    plans = build(probe, taps)
    failures, ones = simulate(probe, plans, library)
    for key, number in ones.items():
        print(f'simulation: {key[0]}.{key[1]} true in {number} of {WIDTH} words')

    excluded = []
    if arguments.exclude:
        excluded = [line.split('#')[0].strip() for line in open(arguments.exclude)]
        excluded = [name for name in excluded if name]
    places, ties, upper = read_layout(arguments.layout)
    islands = Islands(places, ties, upper, excluded)
    placed = place(probe, plans, islands)
    connections = connect(probe, plans, placed, islands)
    loads = fanout(probe, connections, islands)
    over = [row for row in loads if row['after'] > arguments.max_fanout]
    held = [row['net'] for row in loads if row['net'] in upper]

    for plan in plans:
        kinds = defaultdict(int)
        for gate in plan.gates:
            kinds[gate['kind']] += 1
        print(f'{plan.function}: island {plan.island}, {len(plan.gates)} spare cells ('
              + ', '.join(f'{n} {k}' for k, n in sorted(kinds.items())) + f'), farthest pin {plan.reach:.1f} um')
    for row in loads:
        print(f'loads: {row["net"]} {row["before"]} -> {row["after"]}')

    with open(arguments.connections, 'w') as handle:
        handle.write('# instance pin net, from scripts/eco2_logic.py\n')
        for instance, pin, net in connections:
            handle.write(f'{instance} {pin} {net}\n')
    with open(arguments.spares_used, 'w') as handle:
        handle.write('# spare cells used by ECO 2, from scripts/eco2_logic.py\n')
        for plan in plans:
            for gate in plan.gates:
                handle.write(f'{gate["cell"]} {plan.function} {gate["label"]}\n')

    with open(arguments.budget, 'w') as handle:
        handle.write('.. generated by scripts/eco2_logic.py from the routed 2.0 netlist and DEF\n\n')
        handle.write('.. list-table:: Taps in register fan-in cones\n   :header-rows: 1\n\n')
        handle.write('   * - Decode\n     - Literals\n     - Cones searched\n     - Tapped nets\n')
        for key, tap in taps.items():
            nets = ', '.join(f'``{net}``' if polarity else f'``{net}`` low' for net, polarity in tap['factors'])
            cones = DECODES[key]['cones']
            searched = f'``{cones[0]}``' + (f' and {len(cones) - 1} more' if len(cones) > 1 else '')
            handle.write(f'   * - {tap["meaning"]}\n     - {tap["literals"]}\n     - {searched}\n     - {nets}\n')
        handle.write('\n.. list-table:: Spare cells of each function\n   :header-rows: 1\n\n')
        handle.write('   * - Function\n     - Literals after taps\n     - Cells\n     - Island\n     - Farthest pin (um)\n')
        for plan in plans:
            kinds = defaultdict(int)
            for gate in plan.gates:
                kinds[gate['kind']] += 1
            inputs = {source[1] for gate in plan.gates for source in gate['inputs'].values() if source[0] == 'net'}
            handle.write(f'   * - ``{plan.function}``\n     - {len(inputs)}\n     - '
                         + ', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))
                         + f'\n     - {plan.island}\n     - {plan.reach:.1f}\n')
        handle.write('\n.. list-table:: Nets whose pins change (fanout limit 8)\n   :header-rows: 1\n\n')
        handle.write('   * - Net\n     - Driver\n     - Loads before\n     - Loads after\n')
        for row in loads:
            driver = f'``{row["driver"]}``' if row['driver'] else 'spare cell'
            handle.write(f'   * - ``{row["net"]}``\n     - {driver}\n     - {row["before"]}\n     - {row["after"]}\n')

    for failure in failures:
        print('FAIL simulation: ' + failure)
    if over:
        print('FAIL fanout: ' + ', '.join(f'{row["net"]} {row["after"]}' for row in over))
    if held:
        print('FAIL held layers: wired above Metal4 in 2.0: ' + ', '.join(held))
    if failures or over or held:
        sys.exit(1)
    cells = sum(len(plan.gates) for plan in plans)
    print(f'eco2_logic: {cells} spare cells in {len({plan.island for plan in plans})} islands, '
          f'{len(loads)} nets change, simulation passes')


if __name__ == '__main__':
    main()
