#!/usr/bin/env python3
"""Summary of the clock gate equivalence run, with the golden's registers under their source names."""

import json
import re
import sys
from pathlib import Path

work = Path(sys.argv[1])
status = int(sys.argv[2])

# golden cell name to register name, from the cell's Q connection
register_names = {}
cell = None
for line in open(work / 'in' / 'golden.v'):
    match = re.match(r'\s*\)\s+(_\d+_)\s+\(', line)
    if match:
        cell = match.group(1)
        continue
    match = re.match(r'\s*\.Q\(\\?(\S+?)\s*\)', line)
    if match and cell:
        register_names[cell] = match.group(1)
        cell = None


def register_bits(path):
    """Register bits by name: word and bit flip-flops by their Q net, kit flip-flops by instance."""
    text = Path(path).read_text()
    widths = {}
    for match in re.finditer(r'^\s*(?:wire|input|output|reg)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;', text, re.M):
        high, low = match.group(1), match.group(2)
        widths[match.group(3)] = (int(high), int(low)) if high else None
    bits = set()
    for match in re.finditer(r'^\s*\\?(\$\w+|sg13g2_df\w+)\s+(?:#\((?:[^;]*?)\)\s*)?\\?(\S+)\s+(?:/\*.*?\*/\s*)?\((.*?)\);',
                             text, re.M | re.S):
        kind, instance, pins = match.groups()
        if kind.startswith('sg13g2_'):
            bits.add(instance)
            continue
        if 'dff' not in kind.lower():
            continue
        q = re.search(r'\.Q\(\s*(?:\\(\S+)|([A-Za-z_][\w$]*))\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)', pins)
        if not q:
            continue
        name, high, low = q.group(1) or q.group(2), q.group(3), q.group(4)
        if high is not None:
            span = range(int(low if low is not None else high), int(high) + 1)
        elif widths.get(name):
            span = range(min(widths[name]), max(widths[name]) + 1)
        else:
            bits.add(name)
            continue
        bits.update(f'{name}[{index}]' for index in span)
    return bits


def named(text):
    def one(match):
        name = register_names.get(match.group(1))
        if name is None:
            return match.group(0)
        return f'{name}[{match.group(2)}]'
    return re.sub(r'\b(_\d+_)\[(\d+)\]', one, text)


report = {}
if (work / 'report.json').exists():
    report = json.loads((work / 'report.json').read_text())
log = (work / 'eqcheck.log').read_text() if (work / 'eqcheck.log').exists() else ''
run = (work / 'run.log').read_text()

verdict = next((line.split('Verdict: ', 1)[1] for line in (log + run).splitlines() if 'Verdict: ' in line),
               f'no verdict, exit {status}')
registers = report.get('registers') or {}
counted = report.get('counted') or {}
paired = registers.get('paired')
unpaired = registers.get('unpaired', ['?', '?'])
opened = report.get('opened_count') or ['?', '?']

differ = 0
differ_first = ''
undecided = 0
for line in log.splitlines():
    match = re.search(r'points that differ[^(]*\((\d+)\): (.*)', line)
    if match:
        differ = int(match.group(1))
        differ_first = named(match.group(2)).split(',')[0].replace(':data', '')
    match = re.search(r'not decided \([^)]*\): (.*)', line)
    if match:
        more = re.search(r'and (\d+) more', match.group(1))
        undecided = match.group(1).count(':data') + (int(more.group(1)) if more else 0)

print(f'golden: release 1.2, {counted.get("stores", ["?"])[0]} registers and clock gates')
print(f'new release: {counted.get("stores", [None, "?"])[1]} registers and clock gates, '
      f'{opened[1]} gates taken as load enables')
golden_bits = register_bits(work / 'in' / 'golden.v')
candidate_bits = register_bits(work / 'in' / 'candidate.v')
one_sided = sorted(golden_bits ^ candidate_bits)
print(f'register bits: {len(golden_bits)} golden, {len(candidate_bits)} new, {len(golden_bits & candidate_bits)} of the same '
      f'name on both sides')
for name in one_sided[:10]:
    print(f'  only in {"golden" if name in golden_bits else "new release"}: {name}')
if len(one_sided) > 10:
    print(f'  and {len(one_sided) - 10} more on one side only')
if paired is not None:
    print(f'registers paired by the checker: {paired}, '
          f'without partner: {unpaired[0]} golden, {unpaired[1]} new (the opened gates among them)')
print(f'compared: {counted.get("outputs_compared", "?")} output bits, {counted.get("box_pins_compared", "?")} macro and '
      f'kit cell pins')

proved = status == 0 and report.get('verdict') == 'EQUIVALENT'
if proved:
    print(f'registers proved: {paired} (kit clock gates of both releases among them), '
          f'unproved: {unpaired[0]} of the golden, which the checker leaves unpaired because nothing reads them')
if proved and not one_sided:
    print(f'GATE EQUIV PASS in {report["resources"]["wall_s"]:.1f} s: {verdict}')
    sys.exit(0)

for line in log.splitlines():
    if 'diagnosis:' in line:
        print(named(line.split('diagnosis: ', 1)[1]))
if not proved:
    print(f'registers proved: none, the proof is not finished ({differ} differ, {undecided} undecided)')
print(f'checker: {named(verdict)}')
if differ:
    print(f'GATE EQUIV FAIL: {differ} register bits differ, the first {differ_first}')
if one_sided:
    print(f'GATE EQUIV FAIL: {len(one_sided)} register bits have no namesake in the other release')
if not differ and not one_sided:
    print(f'GATE EQUIV FAIL: not proved, {undecided} points undecided')
sys.exit(1)
