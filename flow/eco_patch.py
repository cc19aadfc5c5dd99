#!/usr/bin/env python3
"""Patch for a functional ECO on a routed database, and the spare cells that go in with it.

The registers whose next-state cones differ between the base synthesis and the new one are
found by comparing the cones gate by gate, with the cone inputs named by the register, macro
pin or port that drives them. The new cones are copied from the new synthesis under new names,
and their inputs are joined to the same drivers in the base layout. The result is a Tcl file of
lists that the layout stage applies, and a summary on standard output.
"""

import argparse
import math
import random
import re
import sys

sys.setrecursionlimit(100000)
from collections import defaultdict


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            pins = {}
            functions = {}
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if function:
                    functions[pin.group(2)] = function.group(1)
            sequential = bool(re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body))
            macro = bool(re.search(r'\n\s*bus\s*\(', body)) or 'memory' in body[:2000]
            cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential, 'macro': macro}
    return cells


def block_at(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError('unbalanced liberty group')


# netlist

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, library):
        self.instances = {}
        self.masters = {}
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        self.library = library
        self.parse(tokens(open(path).read()))
        self.index()

    def parse(self, words):
        position = 0
        widths = {}

        def expression():
            nonlocal position
            if words[position] == '{':
                position += 1
                bits = []
                while words[position] != '}':
                    if words[position] == ',':
                        position += 1
                        continue
                    bits.extend(expression())
                position += 1
                return bits
            name = words[position]
            position += 1
            if re.match(r"\d+'", name):
                base = name.split("'")[1][0].lower()
                digits = name.split("'")[1][1:].replace('_', '')
                width = int(name.split("'")[0])
                value = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
                return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
            if position < len(words) and words[position] == '[':
                msb = int(words[position + 1])
                if words[position + 2] == ':':
                    lsb = int(words[position + 3])
                    position += 5
                    step = -1 if msb >= lsb else 1
                    return [f'{plain(name)}[{bit}]' for bit in range(msb, lsb + step, step)]
                position += 3
                return [f'{plain(name)}[{msb}]']
            base = plain(name)
            if base in widths:
                msb, lsb = widths[base]
                step = -1 if msb >= lsb else 1
                return [f'{base}[{bit}]' for bit in range(msb, lsb + step, step)]
            return [base]

        while position < len(words):
            word = words[position]
            if word in ('module', 'endmodule'):
                position += 1
                if word == 'module':
                    while words[position] != ';':
                        position += 1
                    position += 1
                continue
            if word in ('input', 'output', 'wire', 'inout'):
                position += 1
                width = None
                if words[position] == '[':
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while words[position] != ';':
                    if words[position] != ',':
                        name = plain(words[position])
                        if width:
                            widths[name] = width
                        bits = [name] if not width else [f'{name}[{bit}]' for bit in
                                                         range(min(width), max(width) + 1)]
                        if word == 'input':
                            self.inputs.update(bits)
                        elif word == 'output':
                            self.outputs.update(bits)
                    position += 1
                position += 1
                continue
            if word == 'assign':
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                for target, source in zip(left, right):
                    self.assigns[target] = source
                continue
            master = word
            name = plain(words[position + 1])
            position += 2
            if words[position] != '(':
                raise ValueError(f'unexpected {words[position]} after {master} {name}')
            position += 1
            pins = {}
            while words[position] != ')':
                if words[position] == ',':
                    position += 1
                    continue
                if words[position] != '.':
                    raise ValueError(f'positional connection in {name}')
                pin = words[position + 1]
                position += 3
                bits = [] if words[position] == ')' else expression()
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - offset}]'] = bit
            position += 2
            self.instances[name] = pins
            self.masters[name] = master

    def direction(self, master, pin):
        pins = self.library[master]['pins']
        if pin in pins:
            return pins[pin]
        return pins.get(re.sub(r'\[\d+\]$', '', pin))

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.instances.items():
            master = self.masters[name]
            if master not in self.library:
                raise ValueError(f'no liberty view of {master}')
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction is None:
                    raise ValueError(f'no pin {pin} on {master}')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def kind(self, name):
        cell = self.library[self.masters[name]]
        if cell['macro']:
            return 'macro'
        return 'register' if cell['sequential'] else 'gate'

    def leaf(self, net):
        """what drives a net from outside the cones: a register, macro or port, or a constant"""
        net = self.resolve(net)
        if net.startswith("1'b"):
            return ('constant', net)
        if net in self.driver:
            name, pin = self.driver[net]
            if self.kind(name) != 'gate':
                return ('pin', register_key(name), pin)
            return None
        if net in self.inputs:
            return ('port', net)
        raise ValueError(f'net {net} has no driver')

    def registers(self):
        return sorted(name for name in self.instances if self.kind(name) == 'register')


def matches(name, pattern):
    """* is the only wildcard, so that bus brackets match themselves"""
    return re.fullmatch('.*'.join(re.escape(part) for part in pattern.split('*')), name) is not None


def register_key(name):
    """a register by its output's name: synthesis appends the inferred flop's kind"""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


PATTERNS = 512
MASK = (1 << PATTERNS) - 1


def leaf_value(leaf):
    if leaf[0] == 'constant':
        return MASK if leaf[1].endswith('1') else 0
    if leaf[0] == 'pin' and leaf[2] == 'Q_N':
        return MASK ^ random.Random(f'pin {leaf[1]} Q').getrandbits(PATTERNS)
    return random.Random(' '.join(leaf)).getrandbits(PATTERNS)


def simulate(netlist):
    """every endpoint's value over random patterns, with each cone input set by its name"""
    values = {}
    functions = {}

    def value(net):
        net = netlist.resolve(net)
        if net in values:
            return values[net]
        leaf = netlist.leaf(net)
        if leaf is not None:
            values[net] = leaf_value(leaf)
            return values[net]
        name, pin = netlist.driver[net]
        master = netlist.masters[name]
        if (master, pin) not in functions:
            text = netlist.library[master]['functions'].get(pin)
            if text is None:
                raise ValueError(f'no function for {master}/{pin}')
            expression = text.replace('!', '~').replace('*', ' & ').replace('+', ' | ')
            functions[(master, pin)] = compile(expression, f'{master}/{pin}', 'eval')
        inputs = {input_pin: value(input_net) for input_pin, input_net in netlist.instances[name].items()
                  if netlist.direction(master, input_pin) == 'input'}
        inputs['MASK'] = MASK
        values[net] = eval(functions[(master, pin)], {}, inputs) & MASK
        return values[net]

    endpoints = {}
    for name, pins in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == 'gate':
            continue
        key = register_key(name) if kind == 'register' else name
        for pin, net in pins.items():
            if netlist.direction(netlist.masters[name], pin) == 'input':
                endpoints[(key, pin)] = value(net)
    for port in netlist.outputs:
        endpoints[('port', port)] = value(port)
    return endpoints


def cone(netlist, nets):
    cells = []
    seen = set()
    stack = [netlist.resolve(net) for net in nets]
    leaves = set()
    while stack:
        net = stack.pop()
        leaf = netlist.leaf(net)
        if leaf is not None:
            leaves.add(leaf)
            continue
        name, _ = netlist.driver[net]
        if name in seen:
            continue
        seen.add(name)
        cells.append(name)
        for pin, input_net in netlist.instances[name].items():
            if netlist.direction(netlist.masters[name], pin) == 'input':
                stack.append(netlist.resolve(input_net))
    return cells, leaves


# placement

def read_def(path):
    components = {}
    units = 1000.0
    die = None
    section = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [float(value) for value in re.findall(r'-?\d+', line)]
            die = [value / units for value in numbers]
        elif line.startswith('COMPONENTS'):
            section = True
        elif line.startswith('END COMPONENTS'):
            break
        elif section:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)',
                             line)
            if match:
                name = match.group(1).replace('\\', '')
                components[name] = (match.group(2), float(match.group(4)) / units,
                                    float(match.group(5)) / units, match.group(6))
    if die is None or not components:
        raise ValueError(f'no die area or components in {path}')
    return components, die


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN' and macro:
                pins.setdefault(macro, []).append(words[1])
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base-synth', required=True)
    parser.add_argument('--new-synth', required=True)
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--registers', required=True, help='patterns of the registers that the change gives new cones')
    parser.add_argument('--spares', required=True, help='kind, cell and count of each spare cluster')
    parser.add_argument('--spare-radius', type=float, default=120.0)
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Netlist(args.base_synth, library)
    new = Netlist(args.new_synth, library)

    # registers whose cones changed
    base_names = {register_key(name): name for name in base.registers()}
    new_names = {register_key(name): name for name in new.registers()}
    base_registers = set(base_names)
    new_registers = set(new_names)
    if base_registers != new_registers:
        added = sorted(new_registers - base_registers)
        removed = sorted(base_registers - new_registers)
        raise SystemExit(f'register sets differ: {len(added)} only in the new synthesis {added[:5]}, '
                         f'{len(removed)} only in the base {removed[:5]}')
    # The change names its registers. A comparison over random patterns then shows whether any
    # other endpoint's function changed, which the list would miss.
    patterns = []
    for line in open(args.registers):
        words = line.split('#')[0].split()
        if words:
            patterns.append(words[0])
    changed = sorted(key for key in new_registers if any(matches(key, pattern) for pattern in patterns))
    unmatched = [pattern for pattern in patterns if not any(matches(key, pattern) for key in changed)]
    if unmatched:
        raise SystemExit(f'no register matches {unmatched}')
    base_values = simulate(base)
    new_values = simulate(new)
    if set(base_values) != set(new_values):
        raise SystemExit('the endpoints of the two syntheses differ')
    differing = sorted(endpoint for endpoint in new_values if base_values[endpoint] != new_values[endpoint])
    print(f'registers: {len(new_registers)}, named by the change: {len(changed)}, '
          f'endpoints differing over {PATTERNS} random patterns: {len(differing)}')
    outside = [endpoint for endpoint in differing if endpoint[0] not in changed or endpoint[1] != 'D']
    for endpoint in differing:
        print(f'  differs {endpoint[0]} {endpoint[1]}')
    if outside:
        raise SystemExit(f'{len(outside)} differing endpoints are outside the change, such as {outside[:3]}')

    cells, leaves = cone(new, [new.instances[new_names[key]]['D'] for key in changed])
    unit_of = defaultdict(set)
    for key in changed:
        for name in cone(new, [new.instances[new_names[key]]['D']])[0]:
            unit_of[name].add(key.split('/')[0])
    print(f'cone cells in the new synthesis: {len(cells)}, cone inputs: {len(leaves)}')

    components, die = read_def(args.base_def)
    sizes = read_lef_sizes(args.lef)

    # new names, and the nets inside the copied cones
    new_name = {name: f'eco1_{index}' for index, name in enumerate(sorted(cells))}
    net_name = {}
    connections = []
    neighbours = defaultdict(set)
    fixed_position = {}

    def position_of(instance):
        if instance not in components:
            raise SystemExit(f'{instance} is not in the base layout')
        master, x, y, _ = components[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    def reference(net):
        net = new.resolve(net)
        leaf = new.leaf(net)
        if leaf is None:
            driver, _ = new.driver[net]
            if net not in net_name:
                net_name[net] = f'eco1_net_{len(net_name)}'
            return ('new', net_name[net]), ('cell', new_name[driver])
        if leaf[0] == 'pin':
            instance = base_names.get(leaf[1], leaf[1])
            return ('pin', instance, leaf[2]), ('fixed', instance)
        if leaf[0] == 'port':
            return ('port', leaf[1]), None
        raise SystemExit(f'constant {leaf[1]} at a cone input; the synthesis should give tie cells')

    for name in sorted(cells):
        for pin, net in sorted(new.instances[name].items()):
            target, neighbour = reference(net)
            if new.direction(new.masters[name], pin) == 'output':
                target = ('new', net_name.setdefault(new.resolve(net), f'eco1_net_{len(net_name)}'))
                for load, _ in new.loads[new.resolve(net)]:
                    if load in new_name:
                        neighbours[new_name[name]].add(('cell', new_name[load]))
                    elif register_key(load) in changed:
                        neighbours[new_name[name]].add(('fixed', base_names[register_key(load)]))
            elif neighbour is not None:
                neighbours[new_name[name]].add(neighbour)
            connections.append((new_name[name], pin, target))
    for key in changed:
        target, _ = reference(new.instances[new_names[key]]['D'])
        connections.append((base_names[key], 'D', target))

    # start positions: each new cell at the mean of its neighbours, from the cone's anchor
    for key in changed:
        fixed_position[base_names[key]] = position_of(base_names[key])
    for leaf in leaves:
        if leaf[0] == 'pin':
            fixed_position[base_names.get(leaf[1], leaf[1])] = position_of(base_names.get(leaf[1], leaf[1]))
    points = [fixed_position[base_names[key]] for key in changed]
    anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    position = {new_name[name]: anchor for name in cells}
    for _ in range(60):
        for cell, around in neighbours.items():
            points = [fixed_position[item] if kind == 'fixed' else position[item] for kind, item in around]
            if points:
                position[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Spare clusters: one beside the pin edge of each macro, then a hexagonal grid over the
    # standard cells, clear of the macros, and the farthest cell for any that is still out of reach.
    kinds = []
    for line in open(args.spares):
        words = line.split('#')[0].split()
        if words:
            kinds.append((words[0], words[1], int(words[2])))
    macros = {name: value for name, value in components.items() if value[0] in sizes
              and value[0].startswith('RM_')}
    cells_xy = [(x, y) for name, (master, x, y, _) in components.items()
                if master.startswith('sg13g2_') and not re.match(r'sg13g2_(fill|decap|antenna)', master)]
    boxes = []
    clusters = []
    for name, (master, x, y, orient) in sorted(macros.items()):
        width, height = sizes[master]
        boxes.append((x - 10.0, y - 10.0, x + width + 10.0, y + height + 10.0))
        edge_y = y - 12.0 if orient == 'N' else y + height + 12.0
        clusters.append((x + width / 2, edge_y))
    pitch = args.spare_radius * math.sqrt(3.0)
    row = 0
    y = die[1] + pitch * math.sqrt(3.0) / 4
    while y < die[3]:
        x = die[0] + (pitch / 2 if row % 2 else pitch / 4)
        while x < die[2]:
            inside = any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes)
            near = sum(1 for point in cells_xy if math.dist(point, (x, y)) < args.spare_radius)
            if not inside and near >= 20 and all(math.dist((x, y), centre) > pitch / 2 for centre in clusters):
                clusters.append((x, y))
            x += pitch
        y += pitch * math.sqrt(3.0) / 2
        row += 1
    distance = [min(math.dist(point, centre) for centre in clusters) for point in cells_xy]
    while max(distance) > args.spare_radius:
        farthest = max(range(len(cells_xy)), key=distance.__getitem__)
        centre = cells_xy[farthest]
        clusters.append(centre)
        distance = [min(old, math.dist(point, centre)) for old, point in zip(distance, cells_xy)]
    print(f'spare clusters: {len(clusters)}, farthest standard cell {max(distance):.1f} um from one')

    with open(args.tcl, 'w') as out:
        out.write('# generated by flow/eco_patch.py from the base and new synthesis; do not edit\n')
        out.write('set eco_registers {\n')
        for key in changed:
            out.write(f'    {{{base_names[key]}}}\n')
        out.write('}\nset eco_cells {\n')
        for name in sorted(cells):
            x, y = position[new_name[name]]
            module = ' '.join(sorted(unit_of[name]))
            out.write(f'    {{{new_name[name]} {new.masters[name]} {x:.3f} {y:.3f} {{{module}}} {{{name}}}}}\n')
        out.write('}\nset eco_connections {\n')
        for instance, pin, target in connections:
            out.write(f'    {{{{{instance}}} {{{pin}}} {{{" ".join("{" + item + "}" for item in target)}}}}}\n')
        out.write('}\nset spare_cells {\n')
        for index, (x, y) in enumerate(clusters):
            for kind, master, count in kinds:
                for copy in range(count):
                    out.write(f'    {{spare_{index:02d}_{kind}_{copy} {master} {x:.3f} {y:.3f}}}\n')
        out.write('}\n')
    print(f'new cells: {len(cells)}, new nets: {len(net_name)}, spare cells: {len(clusters) * sum(count for _, _, count in kinds)}')


if __name__ == '__main__':
    sys.exit(main())
