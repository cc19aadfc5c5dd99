#!/usr/bin/env python3
"""A routed DEF without the spare cells west of a given x, in um, for the spare check's bad case."""

import re
import sys

path, limit = sys.argv[1], float(sys.argv[2])
units = 1000.0
dropped = 0
for line in open(path):
    if line.startswith('UNITS DISTANCE MICRONS'):
        units = float(line.split()[3])
    match = re.match(r'\s*-\s+spare_\S+\s+\S+\s.*\(\s*(-?\d+)\s+-?\d+\s*\)', line)
    if match and float(match.group(1)) / units < limit:
        dropped += 1
        continue
    sys.stdout.write(line)
if not dropped:
    raise SystemExit(f'no spare cell west of {limit} um in {path}')
