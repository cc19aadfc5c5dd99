#!/usr/bin/env python3
"""An SDF with every wire into one pin longer by a number of ns, for the gate-level simulation's bad case."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: long_path.py PIN NS < SDF > SDF")
pin, extra = sys.argv[1], float(sys.argv[2])
wire = re.compile(r'^(\s*\(INTERCONNECT\s+\S+\s+)(\S+)(\s.*)$')
changed = 0
for line in sys.stdin:
    match = wire.match(line)
    if match and match.group(2).replace('\\', '') == pin:
        values = re.sub(r'-?\d+\.\d+', lambda number: f"{float(number.group(0)) + extra:.4f}", match.group(3))
        line = match.group(1) + match.group(2) + values + '\n'
        changed += 1
    sys.stdout.write(line)
if changed == 0:
    sys.exit(f"no wire into {pin}")
