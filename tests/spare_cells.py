#!/usr/bin/env python3
"""Spare cells of a routed DEF: each cluster holds the full mix, every input of a free spare is
tied, each flip-flop is clocked from a leaf of clk's tree, and no standard cell stands farther
than the limit from the centre of a cluster. A spare whose output drives a load is counted as
used: its inputs must all be connected, and it is counted out of its cluster's free spares."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from eco_patch import read_lef_sizes, read_liberty  # noqa: E402

PHYSICAL = re.compile(r'sg13g2_(fill|decap|antenna)')
TIES = ('sg13g2_tielo', 'sg13g2_tiehi')


def read_routed_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif re.match(r'(COMPONENTS|NETS|SPECIALNETS) ', line):
            section = line.split()[0]
        elif line.startswith('END '):
            section = None
        elif section == 'COMPONENTS':
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)', line)
            if match:
                components[match.group(1).replace('\\', '')] = (
                    match.group(2), float(match.group(4)) / units, float(match.group(5)) / units)
        elif section == 'NETS':
            start = re.match(r'\s*-\s+(\S+)', line)
            if start:
                current = start.group(1).replace('\\', '')
                nets[current] = []
            if current is not None:
                for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line):
                    nets[current].append((instance.replace('\\', ''), pin))
                if line.rstrip().endswith(';'):
                    current = None
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spares', required=True, help='kind, cell and count of each cluster')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--limit', type=float, default=150.0)
    parser.add_argument('--optional', nargs='*', default=[], help='kinds that a cluster may lack')
    args = parser.parse_args()

    library = read_liberty([args.liberty])
    sizes = read_lef_sizes(args.lef)
    components, nets = read_routed_def(args.def_file)
    mix = {}
    for line in open(args.spares):
        words = line.split('#')[0].split()
        if words:
            mix[(words[0], words[1])] = int(words[2])

    failures = []

    def centre(name):
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    # clusters and their mix
    clusters = {}
    for name, (master, _, _) in components.items():
        match = re.match(r'spare_(\d+)_([a-z0-9]+)_\d+$', name)
        if match:
            clusters.setdefault(match.group(1), {}).setdefault((match.group(2), master), []).append(name)
        elif name.startswith('spare_'):
            failures.append(f'{name} does not follow the spare name pattern')
    if not clusters:
        raise SystemExit('SPARE FAIL: no spare cells in the layout')
    for cluster, kinds in sorted(clusters.items()):
        counts = {kind: len(names) for kind, names in kinds.items()}
        expected = {kind: count for kind, count in mix.items() if kind in counts or kind[0] not in args.optional}
        if counts != expected:
            failures.append(f'cluster {cluster} holds {counts}, not the mix')

    # connections
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            master = components.get(instance, ('',))[0]
            if library.get(master, {}).get('pins', {}).get(pin) == 'output':
                drivers[net] = (instance, master)
    loads = {}
    for net, pins in nets.items():
        loads[net] = sum(1 for instance, pin in pins if library.get(components.get(instance, ('',))[0], {})
                         .get('pins', {}).get(pin) == 'input')
    used = {}
    for cluster, kinds in sorted(clusters.items()):
        for (kind, master), names in kinds.items():
            for name in names:
                outputs = [pin for pin, direction in library[master]['pins'].items() if direction == 'output']
                if kind not in ('tielo', 'tiehi') and any(loads.get(pin_net.get((name, pin)), 0) for pin in outputs):
                    used.setdefault(cluster, []).append(name)
                for pin, direction in library[master]['pins'].items():
                    net = pin_net.get((name, pin))
                    if direction != 'input':
                        continue
                    if net is None:
                        failures.append(f'{name}/{pin} is open')
                    elif name in used.get(cluster, []):
                        continue
                    elif pin == 'CLK':
                        if not re.fullmatch(r'clknet_leaf_\d+_clk', net):
                            failures.append(f'{name}/CLK is on {net}, not a leaf of clk')
                    elif drivers.get(net, ('', ''))[1] not in TIES:
                        failures.append(f'{name}/{pin} is on {net}, which no tie cell drives')

    # reach
    centres = {}
    for cluster, kinds in clusters.items():
        points = [centre(name) for names in kinds.values() for name in names]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    farthest = (0.0, None)
    for name, (master, _, _) in components.items():
        if not master.startswith('sg13g2_') or PHYSICAL.match(master) or name.startswith('spare_'):
            continue
        point = centre(name)
        distance = min(math.dist(point, spot) for spot in centres.values())
        if distance > farthest[0]:
            farthest = (distance, name)
        if distance > args.limit:
            failures.append(f'{name} stands {distance:.1f} um from the nearest spare cluster')

    spares = sum(len(names) for kinds in clusters.values() for names in kinds.values())
    print(f'spare clusters: {len(clusters)}, spare cells: {spares}, farthest standard cell: '
          f'{farthest[1]} at {farthest[0]:.1f} um (limit {args.limit:.0f} um)')
    print(f'spare cells used: {sum(len(names) for names in used.values())}, in clusters '
          f'{" ".join(str(int(cluster)) for cluster in sorted(used, key=int)) or "none"}')
    for cluster in sorted(used, key=int):
        free = sum(len(names) for (kind, _), names in clusters[cluster].items() if kind not in ('tielo', 'tiehi'))
        print(f'  cluster {int(cluster)}: {len(used[cluster])} used, {free - len(used[cluster])} free: '
              f'{" ".join(sorted(used[cluster]))}')
    for failure in failures[:10]:
        print(failure)
    if failures:
        print(f'SPARE FAIL: {len(failures)} faults')
        return 1
    print('SPARE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
