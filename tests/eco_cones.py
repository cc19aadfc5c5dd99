#!/usr/bin/env python3
"""Fails if the patched netlist still holds a cell of the removed cones.

The removed cones are found again from the base netlist alone: the data inputs of the changed
registers are cut, and every gate that then drives nothing is swept, back to the registers,
macros and ports. None of those gates may stand in the patched netlist, and each changed
register's data input there must come from a new gate.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from eco_patch import Netlist, matches, read_liberty, register_key  # noqa: E402

DIODE = 'sg13g2_antennanp'


def removed_cones(netlist, registers):
    loads = {net: [load for load in sinks if netlist.masters[load[0]] != DIODE]
             for net, sinks in netlist.loads.items()}
    work = []
    for name in registers:
        net = netlist.resolve(netlist.instances[name]['D'])
        loads[net] = [load for load in loads[net] if load != (name, 'D')]
        work.append(net)
    removed = set()
    while work:
        net = work.pop()
        if loads.get(net) or net in netlist.outputs or net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        if name in removed or netlist.kind(name) != 'gate':
            continue
        master = netlist.masters[name]
        outputs = [pin_net for pin, pin_net in netlist.instances[name].items()
                   if netlist.direction(master, pin) == 'output']
        if any(loads.get(netlist.resolve(output)) or output in netlist.outputs for output in outputs):
            continue
        removed.add(name)
        for pin, input_net in netlist.instances[name].items():
            if netlist.direction(master, pin) == 'input':
                input_net = netlist.resolve(input_net)
                loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != name]
                work.append(input_net)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='routed netlist of the base')
    parser.add_argument('--patched', required=True, help='routed netlist after the change')
    parser.add_argument('--registers', required=True, help='patterns of the changed registers')
    parser.add_argument('--liberty', nargs='+', required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Netlist(args.base, library)
    patched = Netlist(args.patched, library)

    patterns = [line.split('#')[0].split()[0] for line in open(args.registers) if line.split('#')[0].strip()]
    registers = sorted(name for name in base.registers() if any(matches(register_key(name), pattern)
                                                                for pattern in patterns))
    if not registers:
        raise SystemExit('ECO CONES FAIL: no changed register in the base')
    removed = removed_cones(base, registers)
    if not removed:
        raise SystemExit('ECO CONES FAIL: the base has no cone to remove')

    failures = 0
    kept = sorted(removed & set(patched.instances))
    for name in kept[:10]:
        print(f'cell {name} ({base.masters[name]}) of a removed cone is still in the patched netlist')
    failures += len(kept)
    for name in registers:
        if name not in patched.instances:
            print(f'register {name} is missing from the patched netlist')
            failures += 1
            continue
        driver = patched.driver.get(patched.resolve(patched.instances[name]['D']))
        if driver is None or driver[0] in base.instances:
            print(f'register {name} takes its data input from {driver[0] if driver else "nothing"}, '
                  f'a cell of the base')
            failures += 1
    print(f'changed registers: {len(registers)}, cells of the removed cones: {len(removed)}, '
          f'still present: {len(kept)}')
    if failures:
        print(f'ECO CONES FAIL: {failures} faults')
        return 1
    print('ECO CONES PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
