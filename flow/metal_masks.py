#!/usr/bin/env python3
"""Shapes of a metal-only change, layer by layer, from the DEF before and after it.

Each net's routing is read as a set of wire segments, vias and patches, so that the order in
which the router writes them does not count. A via counts on its cut layer and on both metal
layers that it joins. The script fails if a held layer changed or if the supply nets changed.
Nets outside the change whose wires the router moved are listed.
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'\(|\)|;|[^\s();]+')


def read_section(path, name):
    lines = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith(f'{name} '):
                inside = True
                continue
            if line.startswith(f'END {name}'):
                break
            if inside:
                lines.append(line)
    if not inside:
        raise ValueError(f'no {name} section in {path}')
    return ''.join(lines)


def via_layers(path):
    """layers of each via that the DEF defines"""
    layers = {}
    try:
        text = read_section(path, 'VIAS')
    except ValueError:
        return layers
    for entry in text.split(';'):
        words = entry.split()
        if len(words) < 2 or words[0] != '-':
            continue
        named = set()
        if '+ LAYERS' in ' '.join(words):
            index = words.index('LAYERS')
            named.update(words[index + 1:index + 4])
        for index, word in enumerate(words):
            if word in ('RECT', 'POLYGON') and index + 1 < len(words):
                named.add(words[index + 1])
        layers[words[1]] = sorted(named)
    return layers


def lef_via_layers(path):
    layers = {}
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == 'VIA' and len(words) > 1:
                via = words[1]
                layers[via] = []
            elif words[0] == 'END' and via and len(words) > 1 and words[1] == via:
                via = None
            elif via and words[0] == 'LAYER':
                layers[via].append(words[1])
    return layers


def net_shapes(path, section):
    """each net's shapes as (layer, kind, geometry) items"""
    text = read_section(path, section)
    shapes = {}
    for entry in re.split(r';\s*\n', text):
        tokens = TOKEN.findall(entry)
        if len(tokens) < 2 or tokens[0] != '-':
            continue
        name = tokens[1].replace('\\', '')
        items = set()
        index = 2
        layer = None
        width = None
        last = None
        while index < len(tokens):
            word = tokens[index]
            if word in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'SHIELD', 'NOSHIELD'):
                index += 1
                if word == 'SHIELD':
                    index += 1
                layer = tokens[index]
                index += 1
                width = None
                if section == 'SPECIALNETS' and index < len(tokens) and re.fullmatch(r'-?\d+', tokens[index]):
                    width = tokens[index]
                    index += 1
                last = None
                continue
            if word == '(' and layer is None:
                index = tokens.index(')', index) + 1
                continue
            if word == '(':
                index += 1
                values = []
                while tokens[index] != ')':
                    values.append(tokens[index])
                    index += 1
                index += 1
                x = values[0] if values[0] != '*' else last[0]
                y = values[1] if values[1] != '*' else last[1]
                current = (int(x), int(y))
                if last is not None:
                    items.add((layer, 'wire', width, min(last, current), max(last, current)))
                last = current
                continue
            if word == 'RECT' and layer is not None:
                rect = tuple(tokens[index + 2:index + 6])
                items.add((layer, 'rect', last, rect))
                index += 7
                continue
            if word in ('+', 'USE', 'SIGNAL', 'CLOCK', 'POWER', 'GROUND', 'SHAPE', 'STRIPE', 'FOLLOWPIN',
                        'RING', 'COREWIRE', 'BLOCKWIRE', 'IOWIRE', 'PADRING', 'BLOCKRING', 'FILLWIRE',
                        'DRCFILL', 'SOURCE', 'DIST', 'NETLIST', 'TIMING', 'TEST', 'SCAN', 'RESET',
                        'ANALOG', 'TIEOFF', 'WEIGHT', 'NONDEFAULTRULE', 'TAPER', 'VIRTUAL', 'MASK'):
                if word in ('WEIGHT', 'NONDEFAULTRULE', 'MASK', 'SHAPE', 'SOURCE'):
                    index += 2 if word != 'SHAPE' else 2
                else:
                    index += 1
                continue
            if word == 'TAPERRULE':
                index += 2
                continue
            if layer is not None and last is not None and re.match(r'[A-Za-z]', word):
                items.add((word, 'via', last))
                index += 1
                continue
            index += 1
        shapes[name] = items
    return shapes


def item_layers(item, vias):
    if item[1] == 'via':
        return vias.get(item[0], [item[0]])
    return [item[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--lef', required=True, help='technology LEF, for the layers of its vias')
    parser.add_argument('--changed', required=True, help="the change report, whose net table names the changed nets")
    parser.add_argument('--held', nargs='+', required=True, help='layers that must not change')
    args = parser.parse_args()

    vias = lef_via_layers(args.lef)
    vias.update(via_layers(args.before))
    vias.update(via_layers(args.after))

    changed = set()
    table = False
    for line in open(args.changed):
        if line.startswith('net '):
            table = True
            continue
        if table:
            if not line.strip():
                break
            changed.add(line.split()[0])
    if not changed:
        raise SystemExit(f'no changed nets in {args.changed}')

    failures = []
    before = net_shapes(args.before, 'NETS')
    after = net_shapes(args.after, 'NETS')
    supply_before = net_shapes(args.before, 'SPECIALNETS')
    supply_after = net_shapes(args.after, 'SPECIALNETS')
    if supply_before != supply_after:
        failures.append('the supply nets changed')

    added = defaultdict(int)
    removed = defaultdict(int)
    moved = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, set())
        new = after.get(name, set())
        if old == new:
            continue
        if name not in changed:
            moved.append(name)
        for item in new - old:
            for layer in item_layers(item, vias):
                added[layer] += 1
        for item in old - new:
            for layer in item_layers(item, vias):
                removed[layer] += 1
    missing = sorted(name for name in changed if name not in after)
    if missing:
        failures.append(f'changed nets missing from the new DEF: {" ".join(missing)}')

    print(f'nets compared: {len(set(before) | set(after))}; changed by the patch: {len(changed)}; '
          f'other nets whose wires moved: {len(moved)}')
    for name in moved:
        print(f'  moved: {name}')
    print('')
    print('layer        shapes added  shapes removed  held')
    layers = sorted(set(added) | set(removed) | set(args.held))
    for layer in layers:
        held = layer in args.held
        print(f'{layer:12s} {added[layer]:12d} {removed[layer]:15d}  {"yes" if held else ""}')
        if held and (added[layer] or removed[layer]):
            failures.append(f'held layer {layer} changed')
    print('')
    if failures:
        for failure in failures:
            print(f'MASKS FAIL: {failure}')
        sys.exit(1)
    print(f'MASKS PASS: no held layer changed; {len(moved)} nets outside the change moved')


if __name__ == '__main__':
    main()
