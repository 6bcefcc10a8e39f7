#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the changed registers, from the resynthesized netlist
into a layout.

The changed registers are listed from the patch. Both synthesized netlists are first evaluated on
random words, with every register, memory and pad output and every input port as a named input;
an input of a register, memory, pad or output port whose value differs and is not listed stops the
script, because the list is then short. The new netlist's cone of each listed register's data
input is copied up to those named outputs, buffers left out, as a list of edits for the layout
script, and the counts go to a JSON summary. Equivalence of the result is proved by sign-off.
"""

import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict


# Liberty: pin directions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{([^{}]*)', body):
                head = pin.group(3)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                if function:
                    functions[pin.group(2)] = function.group(1)
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential}
    return cells


# Flat structural Verilog as written by synthesis or by the flow
def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].strip()
    return name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule', text, flags=re.S)
    body = module.group(3)
    ports = {}
    for declaration in re.finditer(r'\b(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);', body):
        direction = declaration.group(1)
        for name in declaration.group(5).split(','):
            name = unescape(name)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    token = r'(\\\S+\s|[\w$\[\]]+)'
    pattern = re.compile(r'\b([A-Za-z_]\w*)\s+' + token + r'\s*\((\s*\..*?)\)\s*;', flags=re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ('input', 'output', 'inout', 'wire', 'module', 'assign'):
            continue
        pins = {}
        for connection in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', connections):
            pin, expression = connection.group(1), connection.group(2)
            if expression.startswith('{'):
                bits = re.findall(r'\\\S+\s|[^,\s{}]+', expression)
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = unescape(bit)
            elif unescape(expression):
                pins[pin] = unescape(expression)
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, library, strict=True):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            directions = library.get(master, {}).get('pins', {})
            for pin, net in pins.items():
                direction = directions.get(pin, directions.get(pin.split('[')[0]))
                if direction is None:
                    if strict:
                        sys.exit(f'no direction for {master}/{pin}')
                    continue
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver.setdefault(port, ('<port>', port))
        self.values = {}

    def is_leaf(self, name):
        if name == '<port>':
            return True
        master = self.instances[name][0]
        cell = self.library.get(master)
        return cell is None or cell['sequential'] or not master.startswith('sg13g2_') or 'IOPad' in master

    def is_buffer(self, name):
        return name != '<port>' and re.match(r'sg13g2_buf_\d+$', self.instances[name][0]) is not None

    def leaf_value(self, name, pin):
        if name == '<port>':
            return leaf_word(pin, pin)
        if pin.endswith('_N') and pin[:-2] in self.instances[name][1]:
            return ~leaf_word(name, pin[:-2]) & MASK
        return leaf_word(name, pin)

    def signature(self, net):
        """Value of a net over the random words, with every leaf as a named input."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if self.is_leaf(name):
                self.values[current] = self.leaf_value(name, pin)
                stack.pop()
                continue
            master, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if self.library[master]['pins'][p] != 'output'}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 500000:
                    sys.exit(f'combinational loop near {current}')
                continue
            function = self.library[master]['functions'][pin]
            self.values[current] = evaluate(function, {p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def sinks(self):
        result = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf(name):
                continue
            directions = self.library.get(master, {}).get('pins', {})
            for pin, net in pins.items():
                if directions.get(pin, directions.get(pin.split('[')[0])) == 'input':
                    result[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                result[('<port>', port)] = port
        return result


# Random words: independent bits, sparse and dense bits, and whole buses set alike, so that wide
# compares and decodes also see both values
WORDS = 64
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
_leaf_cache = {}


def seeded(key, salt):
    return random.Random(hashlib.sha1(f'{salt}:{key}'.encode()).digest())


def leaf_word(name, pin):
    key = (name, pin)
    if key not in _leaf_cache:
        bus = re.sub(r'\[\d+\]', '', name.split('$')[0])
        own = seeded(key, 'bit')
        shared = seeded(bus, 'bus')
        value = 0
        for word in range(WORDS):
            style = word % 4
            if style == 0:
                part = own.getrandbits(64)
            elif style == 1:
                part = shared.getrandbits(64)
            elif style == 2:
                part = own.getrandbits(64) & own.getrandbits(64) & own.getrandbits(64)
            else:
                part = own.getrandbits(64) | own.getrandbits(64) | own.getrandbits(64)
            value |= part << (64 * word)
        _leaf_cache[key] = value
    return _leaf_cache[key]


_compiled = {}


def evaluate(function, values):
    if function not in _compiled:
        expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
        expression = re.sub(r'\b1\b', 'MASK', expression)
        _compiled[function] = compile(expression, function, 'eval')
    return eval(_compiled[function], {'MASK': MASK}, values) & MASK


def layout_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist that the layout was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--layout', required=True, help='netlist written from the layout')
    parser.add_argument('--registers', required=True, help='file of the changed registers, one pattern a line')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--max-fanout', type=int, default=8, help="Liberty's fanout limit")
    parser.add_argument('--buffer', default='sg13g2_buf_1', help='buffer for new loads of a full layout net')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    layout = Netlist(arguments.layout, library, strict=False)

    patterns = [line.split('#')[0].strip() for line in open(arguments.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    listed = set()
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace('\\*', '.*') + '$')
        found = [name for name in new.instances if (expression.match(name) or expression.match(name.split('$')[0]))
                 and library.get(new.instances[name][0], {}).get('sequential')]
        if not found:
            sys.exit(f'no register matches {pattern}')
        listed.update((name, 'D') for name in found)

    # every sink that the random words show changed must be listed
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    unlisted = []
    for key, net in sorted(new_sinks.items()):
        if key not in old_sinks:
            sys.exit(f'{key[0]}/{key[1]} is new: this ECO takes no new registers, memories or ports')
        if key not in listed and new.signature(net) != old.signature(old_sinks[key]):
            unlisted.append(key)
    if unlisted:
        sys.exit('changed but not listed: ' + ', '.join(f'{n}/{p}' for n, p in unlisted[:20]))
    vanished = sorted(set(old_sinks) - set(new_sinks))
    if vanished:
        sys.exit(f'sinks gone from the new netlist: {vanished[:5]}')
    same = sorted(key for key in listed if new.signature(new_sinks[key]) == old.signature(old_sinks[key]))

    # Cells of the layout by function and input nets: a new gate with the same function of the same
    # layout nets is that cell, so its output net serves as it is
    layout_gates = {}
    for name, (master, pins) in layout.instances.items():
        cell = library.get(master)
        if cell is None or layout.is_leaf(name):
            continue
        outputs = [p for p in pins if cell['pins'].get(p) == 'output']
        if len(outputs) != 1:
            continue
        key = (cell['functions'][outputs[0]],
               tuple(sorted((p, n) for p, n in pins.items() if cell['pins'].get(p) != 'output')))
        layout_gates.setdefault(key, pins[outputs[0]])

    def layout_loads(net):
        return len(layout.loads.get(net, []))

    def existing(name, pin):
        if name == '<port>':
            sys.exit(f'cone reaches input port {pin} directly')
        if name not in layout.instances or pin not in layout.instances[name][1]:
            sys.exit(f'{name}/{pin} is not in the layout')
        return layout.instances[name][1][pin]

    # The cone as cells of the layout: a target is ('old', layout net) or ('new', new net)
    cells = []
    drivers = {}
    mapped = {}
    reused = set()

    def map_net(net):
        todo = [net]
        while todo:
            current = todo[-1]
            if current in mapped:
                todo.pop()
                continue
            name, pin = new.driver[current]
            if new.is_leaf(name):
                mapped[current] = ('old', existing(name, pin))
                todo.pop()
                continue
            master, pins = new.instances[name]
            inputs = [(p, n) for p, n in sorted(pins.items()) if library[master]['pins'][p] != 'output']
            pending = [n for _, n in inputs if n not in mapped]
            if pending:
                todo.extend(pending)
                continue
            if new.is_buffer(name):
                mapped[current] = mapped[inputs[0][1]]
                todo.pop()
                continue
            outputs = [p for p in sorted(pins) if library[master]['pins'][p] == 'output']
            if len(outputs) == 1 and all(mapped[n][0] == 'old' for _, n in inputs):
                key = (library[master]['functions'][outputs[0]], tuple(sorted((p, mapped[n][1]) for p, n in inputs)))
                found = layout_gates.get(key)
                if found is not None and layout_loads(found) + len(new.loads[current]) <= arguments.max_fanout:
                    mapped[current] = ('old', found)
                    reused.add(found)
                    todo.pop()
                    continue
            cell = {'name': f'{arguments.prefix}_cell_{len(cells)}', 'master': master, 'synthesis': name,
                    'inputs': {p: mapped[n] for p, n in inputs}, 'outputs': {}}
            cells.append(cell)
            for p in outputs:
                net_name = f'{arguments.prefix}_net_{len(drivers)}'
                drivers[net_name] = (cell, p)
                cell['outputs'][p] = net_name
                mapped[pins[p]] = ('new', net_name)
            todo.pop()
        return mapped[net]

    sinks = []
    for name, pin in sorted(listed):
        sinks.append({'instance': name, 'pin': pin, 'old_net': existing(name, pin),
                      'target': map_net(new_sinks[(name, pin)])})

    # Liberty's fanout limit: a new net with more loads is split over copies of its driver
    def loads_of():
        loads = defaultdict(list)
        for cell in cells:
            for p, target in sorted(cell['inputs'].items()):
                loads[target].append((cell, p))
        for sink in sinks:
            loads[sink['target']].append((sink, None))
        return loads

    # Loads of the layout's nets once the sinks have moved and the dead gates are swept, as the
    # layout script sweeps them
    def layout_loads_after(loads):
        removed = defaultdict(int)
        for sink in sinks:
            removed[sink['old_net']] += 1
        gained = defaultdict(int)
        for target, users in loads.items():
            if target[0] == 'old':
                gained[target[1]] += len(users)
        dead = set()
        pending = [sink['old_net'] for sink in sinks]
        while pending:
            net = pending.pop()
            if net in dead or layout_loads(net) - removed[net] + gained[net] > 0 or net in layout.ports:
                continue
            dead.add(net)
            driver = layout.driver.get(net)
            if driver is None or driver[0] == '<port>' or layout.is_leaf(driver[0]):
                continue
            master, pins = layout.instances[driver[0]]
            for p, n in pins.items():
                if library[master]['pins'].get(p) == 'input':
                    removed[n] += 1
                    pending.append(n)
        return {net: layout_loads(net) - removed[net] + gained[net] for net in gained}

    # Liberty's fanout limit: a new net with more loads is split over copies of its driver, and a
    # layout net that would have too many gets a buffer for the new loads
    copies = 0
    buffers = 0
    while True:
        loads = loads_of()
        after = layout_loads_after(loads)
        over_old = [net for net, count in sorted(after.items()) if count > arguments.max_fanout]
        if over_old:
            net = over_old[0]
            users = loads[('old', net)]
            if len(users) > arguments.max_fanout or layout_loads(net) >= arguments.max_fanout + len(users):
                sys.exit(f'layout net {net} would have {after[net]} loads')
            buffer = {'name': f'{arguments.prefix}_cell_{len(cells)}', 'master': arguments.buffer,
                      'synthesis': None, 'inputs': {'A': ('old', net)}, 'outputs': {}}
            cells.append(buffer)
            buffers += 1
            net_name = f'{arguments.prefix}_net_{len(drivers)}'
            drivers[net_name] = (buffer, 'X')
            buffer['outputs']['X'] = net_name
            for user, user_pin in users:
                if user_pin is None:
                    user['target'] = ('new', net_name)
                else:
                    user['inputs'][user_pin] = ('new', net_name)
            continue
        over = [(target, users) for target, users in loads.items()
                if target[0] == 'new' and len(users) > arguments.max_fanout]
        if not over:
            break
        target, users = over[0]
        original, pin = drivers[target[1]]
        for start in range(arguments.max_fanout, len(users), arguments.max_fanout):
            clone = {'name': f'{arguments.prefix}_cell_{len(cells)}', 'master': original['master'],
                     'synthesis': original['synthesis'], 'inputs': dict(original['inputs']), 'outputs': {}}
            cells.append(clone)
            copies += 1
            net_name = f'{arguments.prefix}_net_{len(drivers)}'
            drivers[net_name] = (clone, pin)
            clone['outputs'][pin] = net_name
            for user, user_pin in users[start:start + arguments.max_fanout]:
                if user_pin is None:
                    user['target'] = ('new', net_name)
                else:
                    user['inputs'][user_pin] = ('new', net_name)

    def target_name(target):
        return layout_name(target[1]) if target[0] == 'old' else target[1]

    edits = []
    for cell in cells:
        edits.append(f"inst {cell['name']} {cell['master']}")
        for p, net_name in sorted(cell['outputs'].items()):
            edits.append(f'net {net_name}')
            edits.append(f"connect {cell['name']} {p} {net_name}")
    for cell in cells:
        for p, target in sorted(cell['inputs'].items()):
            edits.append(f"connect {cell['name']} {p} {target_name(target)}")
    sink_rows = []
    for sink in sinks:
        edits.append(f"sink {layout_name(sink['instance'])} {sink['pin']} {target_name(sink['target'])}")
        sink_rows.append({'instance': sink['instance'], 'pin': sink['pin'], 'old_net': sink['old_net'],
                          'new_net': sink['target'][1]})
    created_cells = [(cell['name'], cell['master'], cell['synthesis']) for cell in cells]
    created_nets = drivers

    with open(arguments.edits, 'w') as out:
        out.write('\n'.join(edits) + '\n')
    masters = defaultdict(int)
    for _, master, _ in created_cells:
        masters[master] += 1
    summary = {
        'changed_sinks': len(listed),
        'equal_on_random_words': [f'{n}/{p}' for n, p in same],
        'cells_created': len(created_cells),
        'cells_by_master': dict(sorted(masters.items())),
        'nets_created': len(created_nets),
        'driver_copies_for_fanout': copies,
        'buffers_for_fanout': buffers,
        'layout_nets_reused': sorted(reused),
        'sinks': sink_rows,
        'cells': [{'layout': c, 'master': m, 'synthesis': s} for c, m, s in created_cells],
    }
    with open(arguments.summary, 'w') as out:
        json.dump(summary, out, indent=1)
    print(f'changed registers {len(listed)}, cells created {len(created_cells)} ({copies} driver copies and {buffers} buffers for fanout), '
          f'nets created {len(created_nets)}, layout nets reused {len(reused)}')
    if same:
        print(f'note: {len(same)} of {len(listed)} listed registers read alike on {WIDTH} random words; '
              'their change needs inputs that random words seldom give')


if __name__ == '__main__':
    main()
