#!/usr/bin/env python3
"""Patch for a metal-only ECO: the new function is built from spare gates already placed in the
routed layout, and joined to nets that the layout already has. No cell is added or removed.

Every net is identified by its function over simulated patterns, never by its name. Each
counter's all-ones condition is taken from a net of the saturation logic, or from the two nets
that its increment gate combines, and checked over the counter's values near the top. The
read data registers whose next state differs are mended by a spare multiplexer on one input
pin of their cone, selected by the word address decode of the register that changed.
"""

import argparse
import math
import random
import re
import sys
from collections import defaultdict

from eco_patch import Netlist, read_def, read_liberty, register_key
from metal_masks import net_shapes

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
COUNTERS = ['overrun_count', 'drop_count', 'invalid_count', 'wait_count', 'job_count', 'lost_count']
TOP = 0xFFFF_FFFF


def bit_vector(values, bit):
    vector = 0
    for pattern, value in enumerate(values):
        if (value >> bit) & 1:
            vector |= 1 << pattern
    return vector


class Simulator:
    """bit-parallel simulation of a netlist, with each cone input set by its register or port name"""

    def __init__(self, netlist, fixed, seed):
        self.netlist = netlist
        self.fixed = fixed
        self.seed = seed
        self.values = {}
        self.functions = {}
        self.forced = {}

    def leaf_value(self, net, leaf):
        if leaf[0] == 'constant':
            return MASK if leaf[1].endswith('1') else 0
        if leaf[0] == 'pin':
            name = f'{leaf[1]}.{leaf[2]}'
            if leaf[2] == 'Q_N':
                return MASK ^ self.leaf_value(net, (leaf[0], leaf[1], 'Q'))
        else:
            name = leaf[1]
        if name in self.fixed:
            return self.fixed[name]
        return random.Random(f'{self.seed} {name}').getrandbits(PATTERNS)

    def value(self, net, pin=None):
        """a net's value, or the value that one load pin sees where a pin is forced"""
        if pin is not None and pin in self.forced:
            return self.forced[pin]
        netlist = self.netlist
        net = netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        leaf = netlist.leaf(net)
        if leaf is not None:
            self.values[net] = self.leaf_value(net, leaf)
            return self.values[net]
        name, output = netlist.driver[net]
        master = netlist.masters[name]
        text = netlist.library[master]['functions'].get(output)
        if text is None:
            raise ValueError(f'no function for {master}/{output}')
        if text.strip() in ('0', '1'):
            self.values[net] = MASK if text.strip() == '1' else 0
            return self.values[net]
        if (master, output) not in self.functions:
            expression = text.replace('!', '~').replace('*', ' & ').replace('+', ' | ')
            self.functions[(master, output)] = compile(expression, f'{master}/{output}', 'eval')
        inputs = {input_pin: self.value(input_net, (name, input_pin))
                  for input_pin, input_net in netlist.instances[name].items()
                  if netlist.direction(master, input_pin) == 'input'}
        self.values[net] = eval(self.functions[(master, output)], {}, inputs) & MASK
        return self.values[net]

    def endpoints(self):
        netlist = self.netlist
        result = {}
        for name, pins in netlist.instances.items():
            kind = netlist.kind(name)
            if kind == 'gate':
                continue
            key = register_key(name) if kind == 'register' else name
            for pin, net in pins.items():
                if netlist.direction(netlist.masters[name], pin) == 'input':
                    result[(key, pin)] = self.value(net, (name, pin))
        for port in netlist.outputs:
            result[('port', port)] = self.value(port)
        return result


def counter_values(rng, count):
    """each counter near its top most of the time, so that the saturation shows"""
    values = []
    for _ in range(count):
        draw = rng.random()
        if draw < 0.3:
            values.append(TOP)
        elif draw < 0.55:
            values.append(TOP ^ (1 << rng.randrange(32)))
        elif draw < 0.8:
            values.append(TOP - rng.randrange(1, 4096))
        else:
            values.append(rng.getrandbits(32))
    return values


def fixed_leaves(prefix, seed):
    """counters near the top, and the request fields of a register read most of the time"""
    rng = random.Random(seed)
    fixed = {}
    counters = {}
    for counter in COUNTERS:
        values = counter_values(rng, PATTERNS)
        counters[counter] = values
        for bit in range(32):
            fixed[f'{prefix}{counter}[{bit}].Q'] = bit_vector(values, bit)
    low = [0 if rng.random() < 0.9 else 1 for _ in range(PATTERNS)]
    for bit in range(5, 12):
        fixed[f'{prefix}request_addr[{bit}].Q'] = random.Random(f'{seed} {bit}').getrandbits(PATTERNS) & \
            random.Random(f'{seed} {bit} more').getrandbits(PATTERNS) & \
            random.Random(f'{seed} {bit} rare').getrandbits(PATTERNS)
    fixed[f'{prefix}request_write.Q'] = bit_vector(low, 0)
    fixed['scan_en'] = 0
    fixed['test_mode'] = 0
    return fixed, counters


def fanout_gates(netlist, nets):
    """gates in the transitive fanout of some nets, up to the next registers"""
    seen = set()
    stack = list(nets)
    gates = []
    while stack:
        net = stack.pop()
        for name, _ in netlist.loads.get(net, []):
            if netlist.kind(name) != 'gate' or name in seen:
                continue
            seen.add(name)
            gates.append(name)
            for pin, output in netlist.instances[name].items():
                if netlist.direction(netlist.masters[name], pin) == 'output':
                    stack.append(output)
    return gates


def outputs_of(netlist, name):
    return [net for pin, net in netlist.instances[name].items()
            if netlist.direction(netlist.masters[name], pin) == 'output']


def inputs_of(netlist, name):
    return [(pin, net) for pin, net in netlist.instances[name].items()
            if netlist.direction(netlist.masters[name], pin) == 'input']


def expand_literal(netlist, literal, high):
    """a literal on a net that has wire above the held layers, as the AND of literals on its driver's inputs"""
    net, positive = literal
    if net not in high:
        return [literal]
    name = netlist.driver[net][0]
    master = netlist.masters[name]
    kind = re.match(r'sg13g2_([a-z]+)\d*_', master)
    kind = kind.group(1) if kind else ''
    inputs = [input_net for _, input_net in inputs_of(netlist, name)]
    if kind == 'nor' and positive or kind == 'or' and not positive:
        expanded = [(input_net, False) for input_net in inputs]
    elif kind == 'and' and positive or kind == 'nand' and not positive:
        expanded = [(input_net, True) for input_net in inputs]
    elif kind == 'inv':
        expanded = [(inputs[0], not positive)]
    elif kind == 'buf':
        expanded = [(inputs[0], positive)]
    else:
        raise ValueError(f'{net} has wire above the held layers, and its driver {master} is no AND of its inputs')
    result = []
    for item in expanded:
        result.extend(expand_literal(netlist, item, high))
    return result


def literal_value(simulator, literal):
    value = simulator.value(literal[0])
    return value if literal[1] else MASK ^ value


def find_all_ones(netlist, simulator, counter, prefix, top_vector, high):
    """literals whose AND is the all-ones condition: one net of the saturation logic or its
    complement, else two inputs of one gate, with nets that have wire above the held layers
    taken back to their drivers' inputs"""
    bits = [register_output(netlist, f'{prefix}{counter}[{bit}]') for bit in range(32)]
    gates = fanout_gates(netlist, bits)
    for name in gates:
        for net in outputs_of(netlist, name):
            if net in high:
                continue
            value = simulator.value(net)
            if value == top_vector:
                return [(net, True)]
            if value == MASK ^ top_vector:
                return [(net, False)]
    options = []
    for name in gates:
        pins = inputs_of(netlist, name)
        for first in range(len(pins)):
            for second in range(first + 1, len(pins)):
                a, b = pins[first][1], pins[second][1]
                if simulator.value(a) & simulator.value(b) == top_vector:
                    literals = expand_literal(netlist, (a, True), high) + expand_literal(netlist, (b, True), high)
                    options.append((len(literals), literals))
    if not options:
        raise ValueError(f'no net of the saturation logic gives the all-ones condition of {counter}')
    literals = min(options)[1]
    value = MASK
    for literal in literals:
        value &= literal_value(simulator, literal)
    if value != top_vector:
        raise ValueError(f'the literals found for {counter} are not its all-ones condition')
    return literals


class Builder:
    """gates of the patch, each a spare kind with its inputs, before they are given spare cells"""

    def __init__(self):
        self.gates = []

    def add(self, kind, inputs, role):
        net = f'eco2_{role}'
        self.gates.append({'kind': kind, 'inputs': inputs, 'output': net, 'role': role})
        return ('new', net)

    def and_all(self, terms, role):
        """the AND of some terms: four by NAND and NOR, two by NAND and an inverter, and a
        multiplexer for an odd one, which passes the rest where it is 1 and 0 elsewhere"""
        if len(terms) == 1:
            return terms[0]
        if len(terms) % 2:
            rest = self.and_all(terms[:-1], f'{role}_rest')
            return self.add('mux2', [('tie', 'low'), rest, terms[-1]], role)
        if len(terms) == 2:
            return self.add('inv', [self.add('nand2', terms, f'{role}_nand')], role)
        if len(terms) == 4:
            return self.add('nor2', [self.add('nand2', terms[:2], f'{role}_nand_0'),
                                     self.add('nand2', terms[2:], f'{role}_nand_1')], role)
        half = len(terms) // 2
        return self.and_all([self.and_all(terms[:half], f'{role}_0'), self.and_all(terms[half:], f'{role}_1')], role)

    def nand_all(self, terms, role):
        if len(terms) == 1:
            return self.add('inv', terms, role)
        if len(terms) == 2:
            return self.add('nand2', terms, role)
        if len(terms) == 3:
            return self.add('mux2', [('tie', 'high'), self.add('nand2', terms[:2], f'{role}_nand'), terms[2]], role)
        return self.add('inv', [self.and_all(terms, f'{role}_and')], role)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='routed netlist of the layout that is changed')
    parser.add_argument('--new-synth', required=True, help='synthesis of the new RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF of the layout that is changed')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--unit', default='u_axil/')
    parser.add_argument('--reach', type=float, default=200.0, help='largest distance of a used spare from its nets (um)')
    parser.add_argument('--held', nargs='+', default=['Metal5', 'TopMetal1', 'TopMetal2', 'Via4', 'TopVia1', 'TopVia2'],
                        help='layers whose wires the change must leave as they are')
    parser.add_argument('--force-source', action='append', default=[], metavar='COUNTER=NET',
                        help='takes NET as the all-ones condition of COUNTER, for a test of the check')
    parser.add_argument('--swap-inputs', action='append', default=[], metavar='ROLE',
                        help='swaps the first two inputs of the patch gate ROLE, for a test of the comparison')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--proof', required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Netlist(args.base, library)
    new = Netlist(args.new_synth, library)
    components, _ = read_def(args.def_file)
    seed = 'metal'
    fixed, counters = fixed_leaves(args.unit, seed)
    base_sim = Simulator(base, fixed, seed)
    new_sim = Simulator(new, fixed, seed)

    # endpoints that change, which must be registers of the unit
    base_ends = base_sim.endpoints()
    new_ends = new_sim.endpoints()
    compared = functional_endpoints(new_ends)
    missing = sorted(key for key in compared if key not in base_ends)
    if missing:
        raise SystemExit(f'endpoints of the new synthesis missing from the layout: {missing[:10]}')
    changed = sorted(key for key in compared if base_ends[key] != new_ends[key])
    print(f'endpoints that change: {len(changed)}')
    for key in changed:
        print(f'  {key[0]} {key[1]}')
    if not changed:
        raise SystemExit('no endpoint changes, so there is nothing to patch')

    # nets with wire above the held layers, which the change must not reroute
    high_nets = set()
    for net, items in net_shapes(args.def_file, 'NETS').items():
        if any(item[0] in args.held or item[1] == 'via' and item[0].split('_')[0] in args.held
               for item in items):
            high_nets.add(net)

    # the all-ones condition of each counter, from the saturation logic
    builder = Builder()
    sources = {}
    proof = open(args.proof, 'w')
    proof.write('counter        all ones when\n')
    for counter in COUNTERS:
        top_vector = bit_vector([1 if value == TOP else 0 for value in counters[counter]], 0)
        sources[counter] = find_all_ones(base, base_sim, counter, args.unit, top_vector, high_nets)
        for forced in args.force_source:
            if forced.split('=')[0] == counter:
                sources[counter] = [(forced.split('=')[1], True)]
        terms = [f'{net}' if positive else f'not {net}' for net, positive in sources[counter]]
        proof.write(f'{counter:14s} {" and ".join(terms)}\n')
    proof.write('\n')

    # each source checked alone over the counter's values near the top: every value from the top
    # down by 4,096, every value with one or two bits clear, and random values, with the other
    # inputs random
    sweeps = []
    for counter in COUNTERS:
        values = [TOP - step for step in range(4096)]
        values += [TOP ^ (1 << bit) for bit in range(32)]
        values += [TOP ^ (1 << a) ^ (1 << b) for a in range(32) for b in range(a + 1, 32)]
        rng = random.Random(f'{seed} sweep {counter}')
        values += [rng.getrandbits(32) for _ in range(PATTERNS - len(values))]
        sweep_fixed = dict(fixed)
        for bit in range(32):
            sweep_fixed[f'{args.unit}{counter}[{bit}].Q'] = bit_vector(values, bit)
        sweep_sim = Simulator(base, sweep_fixed, f'{seed} sweep {counter}')
        top_vector = bit_vector([1 if value == TOP else 0 for value in values], 0)
        value = MASK
        for literal in sources[counter]:
            value &= literal_value(sweep_sim, literal)
        mismatches = bin(value ^ top_vector).count('1')
        sweeps.append(mismatches)
        proof.write(f'{counter:14s} {len(values)} values, {bin(top_vector).count("1")} at the top, '
                    f'{mismatches} mismatches\n')
    proof.close()
    if any(sweeps):
        raise SystemExit(f'an all-ones source disagrees with its counter; see {args.proof}')

    # not saturated: the AND of every counter's not-all-ones term. A counter whose condition is
    # two nets and one whose condition is a single net share one AND-OR-invert gate, which gives
    # both terms at once.
    terms = []
    singles = [(counter, ('net', literals[0][0])) for counter, literals in sources.items()
               if len(literals) == 1 and literals[0][1]]
    pairs = [(counter, literals) for counter, literals in sources.items()
             if len(literals) == 2 and literals[0][1] and literals[1][1]]
    for counter, literals in sources.items():
        if len(literals) == 1 and not literals[0][1]:
            terms.append(('net', literals[0][0]))
    for counter, literals in pairs:
        a, b = ('net', literals[0][0]), ('net', literals[1][0])
        if singles:
            other, source = singles.pop(0)
            terms.append(builder.add('aoi21', [a, b, source], f'clear_{counter}_{other}'))
        else:
            terms.append(builder.add('nand2', [a, b], f'clear_{counter}'))
    for counter, source in singles:
        terms.append(builder.add('inv', [source], f'clear_{counter}'))
    for counter, literals in sources.items():
        if len(literals) == 1 or len(literals) == 2 and literals[0][1] and literals[1][1]:
            continue
        positive = [('net', net) for net, polarity in literals if polarity]
        negative = [('net', net) for net, polarity in literals if not polarity]
        for index in range(0, len(negative) - 1, 2):
            positive.append(builder.add('nor2', negative[index:index + 2], f'{counter}_low_{index // 2}'))
        if len(negative) % 2:
            positive.append(builder.add('inv', [negative[-1]], f'{counter}_low_odd'))
        terms.append(builder.nand_all(positive, f'clear_{counter}'))
    clear = builder.and_all(terms, 'clear')
    saturated = None

    # decodes of the word address
    decodes = {}
    address = [base_sim.value(register_output(base, f'{args.unit}request_addr[{bit}]')) for bit in (2, 3, 4)]
    for word in range(8):
        vector = MASK
        for index, bits in enumerate(address):
            vector &= bits if (word >> index) & 1 else MASK ^ bits
        decodes[word] = vector
    decode_nets = {}
    inverted_decodes = set()
    all_values = dict(base_sim.values)
    # a decode in either polarity, since a multiplexer can take its inputs either way round
    for net, value in sorted(all_values.items()):
        if net in high_nets:
            continue
        for word, vector in decodes.items():
            if value == vector and word not in decode_nets:
                decode_nets[word] = net
    for net, value in sorted(all_values.items()):
        if net in high_nets:
            continue
        for word, vector in decodes.items():
            if value == MASK ^ vector and word not in decode_nets:
                decode_nets[word] = net
                inverted_decodes.add(net)
    print('word decodes: ' + ', '.join(f'{word} {"not " if net in inverted_decodes else ""}{net}'
                                       for word, net in sorted(decode_nets.items())))
    selects = [(net, decodes[word]) for word, net in sorted(decode_nets.items())]

    # each changed register: a spare multiplexer on one pin of its cone, which passes the old
    # value except where the decode of one word selects the new value
    tie_low = ('tie', 'low')
    tie_high = ('tie', 'high')
    clear_value = gate_values(base_sim, builder)[clear[1]]
    rewires = []
    for register, pin in changed:
        instance = [name for name in base.instances if register_key(name) == register][0]
        target = new_ends[(register, pin)]
        cone = []
        stack = [(instance, pin)]
        seen = set()
        while stack:
            load = stack.pop()
            net = base.resolve(base.instances[load[0]][load[1]])
            cone.append((load, net))
            if net in base.driver and base.kind(base.driver[net][0]) == 'gate':
                name = base.driver[net][0]
                if name not in seen:
                    seen.add(name)
                    stack.extend((name, input_pin) for input_pin, _ in inputs_of(base, name))
        choice = None
        for load, net in cone:
            if net in high_nets:
                continue
            old = base_sim.value(net)
            base_sim.forced = {load: 0}
            base_sim.values = {}
            low = base_sim.value(base.instances[instance][pin], (instance, pin))
            base_sim.forced = {load: MASK}
            base_sim.values = {}
            high = base_sim.value(base.instances[instance][pin], (instance, pin))
            base_sim.forced = {}
            base_sim.values = {}
            sensitive = low ^ high
            if (target ^ low) & ~sensitive & MASK:
                continue
            wanted = (target ^ low) & sensitive
            differs = sensitive & (old ^ wanted)
            if not differs:
                continue
            downstream = set()
            for name in [load[0]] + fanout_gates(base, outputs_of(base, load[0])):
                downstream.update(outputs_of(base, name))
            for label, value in (('low', 0), ('high', MASK), ('clear', clear_value),
                                 ('set', MASK ^ clear_value)):
                if differs & (value ^ wanted):
                    continue
                forbidden = sensitive & ~(old ^ wanted) & (value ^ wanted)
                fits = [(bin(candidate & ~differs).count('1'), select) for select, candidate in selects
                        if select not in downstream and candidate & differs == differs
                        and not candidate & forbidden]
                if fits:
                    choice = (load, net, min(fits)[1], label)
                    break
            if choice:
                break

            # else a net of the layout that has the wanted value wherever the decode selects it
            for select, candidate in selects:
                if candidate & differs != differs:
                    continue
                needed = candidate & sensitive
                for source, value in sorted(all_values.items()):
                    if source not in downstream and source not in high_nets and not source.startswith('spare_') \
                            and not (value ^ wanted) & needed:
                        choice = (load, net, select, source)
                        break
                if choice:
                    break
            if choice:
                break
        if choice is None:
            raise SystemExit(f'no single multiplexer mends {register} {pin}')
        load, net, select, label = choice
        if label == 'set':
            if saturated is None:
                saturated = builder.add('inv', [clear], 'saturated')
            source = saturated
        elif label in ('clear', 'low', 'high'):
            source = {'clear': clear, 'low': tie_low, 'high': tie_high}[label]
        else:
            source = ('net', label)
        role = re.sub(r'\W+', '_', register.replace(args.unit, '')).strip('_')
        if select in inverted_decodes:
            mux = builder.add('mux2', [source, ('net', net), ('net', select)], f'{role}_mux')
        else:
            mux = builder.add('mux2', [('net', net), source, ('net', select)], f'{role}_mux')
        words = [word for word, decode_net in decode_nets.items() if decode_net == select]
        what = f'{"not " if select in inverted_decodes else ""}word {words[0]}'
        rewires.append((load, mux[1], register, select, label))
        print(f'{register} {pin}: pin {load[0]}/{load[1]} takes {label} where {select} ({what}) is 1, '
              f'else {net}')

    for role in args.swap_inputs:
        gates = [gate for gate in builder.gates if gate['role'] == role]
        if not gates:
            raise SystemExit(f'no patch gate {role}')
        gates[0]['inputs'][:2] = gates[0]['inputs'][1::-1]

    # the patched netlist against the new synthesis, at every endpoint, with fresh patterns
    for check_seed in ('check 1', 'check 2'):
        check_fixed, _ = fixed_leaves(args.unit, check_seed)
        patched = Simulator(base, check_fixed, check_seed)
        reference = Simulator(new, check_fixed, check_seed)
        values = gate_values(patched, builder)
        for load, net_name, *_ in rewires:
            patched.forced[load] = values[net_name]
        patched.values = {}
        after = patched.endpoints()
        expected = reference.endpoints()
        wrong = [key for key in functional_endpoints(expected) if expected[key] != after[key]]
        if wrong:
            raise SystemExit(f'the patched netlist differs from the new synthesis at {wrong[:5]}')
    print(f'patched netlist equals the new synthesis at all {len(compared)} endpoints over '
          f'{2 * PATTERNS} patterns')

    # spare cells: the clusters nearest the nets that each gate joins, kinds taken in turn
    spares = defaultdict(list)
    for name, (master, x, y, _) in components.items():
        match = re.match(r'spare_(\d+)_([a-z0-9]+)_(\d+)$', name)
        if match:
            spares[match.group(2)].append((name, int(match.group(1)), x, y, master))

    def position(net):
        points = []
        if net[0] == 'net':
            resolved = base.resolve(net[1])
            ends = list(base.loads.get(resolved, []))
            if resolved in base.driver:
                ends.append(base.driver[resolved])
            for name, _ in ends:
                if name in components:
                    points.append(components[name][1:3])
        return points

    placed = {}
    used = set()
    assignments = []
    for gate in builder.gates:
        points = []
        for source in gate['inputs']:
            if source[0] == 'new':
                points.append(placed[source[1]])
            else:
                points.extend(position(source))
        for load, net_name, *_ in rewires:
            if net_name == gate['output']:
                points.append(components[load[0]][1:3])
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        # A NOR gate can also be an AND-OR-invert gate with one AND input tied high, and an
        # inverter a NAND gate with both inputs joined.
        choices = []
        for kind, inputs in alternatives(gate):
            for spare in spares[kind]:
                if spare[0] not in used:
                    choices.append((math.hypot(spare[2] - x, spare[3] - y), spare, kind, inputs))
        if not choices:
            raise SystemExit(f'no spare {gate["kind"]} left')
        distance, best, kind, inputs = min(choices, key=lambda choice: choice[0])
        if distance > args.reach:
            raise SystemExit(f'the nearest spare {gate["kind"]} is {distance:.0f} um from its nets')
        used.add(best[0])
        placed[gate['output']] = (best[2], best[3])
        assignments.append((gate, best, distance, kind, inputs))

    pins = {'nand2': ['A', 'B'], 'nor2': ['A', 'B'], 'inv': ['A'], 'aoi21': ['A1', 'A2', 'B1'],
            'mux2': ['A0', 'A1', 'S'], 'buf': ['A']}
    outputs = {'nand2': 'Y', 'nor2': 'Y', 'inv': 'Y', 'aoi21': 'Y', 'mux2': 'X', 'buf': 'X'}
    with open(args.tcl, 'w') as tcl:
        tcl.write('# written by flow/metal_patch.py\n')
        tcl.write('set metal_spares {\n')
        for gate, spare, distance, kind, inputs in assignments:
            connections = []
            for pin, source in zip(pins[kind], inputs):
                if source[0] == 'tie':
                    connections.append(f'{pin} spare_{spare[1]}_{source[1]}')
                else:
                    connections.append(f'{pin} {{{source[1]}}}')
            tcl.write(f'    {{{spare[0]} {gate["role"]} {outputs[kind]} {gate["output"]} '
                      f'{{{" ".join(connections)}}}}}\n')
        tcl.write('}\n')
        tcl.write('set metal_rewires {\n')
        for load, net_name, register, word, label in rewires:
            tcl.write(f'    {{{load[0]} {load[1]} {net_name}}}\n')
        tcl.write('}\n')
    clusters = sorted({spare[1] for _, spare, *_ in assignments})
    print(f'spare cells used: {len(assignments)}, in clusters {" ".join(str(c) for c in clusters)}')
    for gate, spare, distance, kind, _ in assignments:
        print(f'  {spare[0]:24s} cluster {spare[1]:3d} {gate["kind"]:5s} as {kind:6s} {gate["role"]:40s} '
              f'{distance:6.1f} um from its nets')


def alternatives(gate):
    inputs = gate['inputs']
    if gate['kind'] == 'nor2':
        return [('nor2', inputs), ('aoi21', [inputs[0], ('tie', 'high'), inputs[1]])]
    if gate['kind'] == 'inv':
        return [('inv', inputs), ('nand2', [inputs[0], inputs[0]])]
    return [(gate['kind'], inputs)]


def register_output(netlist, key):
    for name, pins in netlist.instances.items():
        if register_key(name) == key and 'Q' in pins:
            return pins['Q']
    raise ValueError(f'no register {key}')


def functional_endpoints(endpoints):
    """register data, macro and output endpoints, without the scan pins that layout adds"""
    return [key for key in endpoints if key[1] not in ('SCD', 'SCE')
            and not (key[0] == 'port' and key[1].startswith('scan_out'))]


def gate_values(simulator, builder):
    values = {}
    for gate in builder.gates:
        inputs = []
        for source in gate['inputs']:
            if source[0] == 'new':
                inputs.append(values[source[1]])
            elif source[0] == 'tie':
                inputs.append(MASK if source[1] == 'high' else 0)
            else:
                inputs.append(simulator.value(source[1]))
        kind = gate['kind']
        if kind == 'nand2':
            value = MASK ^ (inputs[0] & inputs[1])
        elif kind == 'nor2':
            value = MASK ^ (inputs[0] | inputs[1])
        elif kind == 'inv':
            value = MASK ^ inputs[0]
        elif kind == 'aoi21':
            value = MASK ^ ((inputs[0] & inputs[1]) | inputs[2])
        elif kind == 'mux2':
            value = (inputs[1] & inputs[2]) | (inputs[0] & (MASK ^ inputs[2]))
        else:
            value = inputs[0]
        values[gate['output']] = value
    return values


if __name__ == '__main__':
    main()
