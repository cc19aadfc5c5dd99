#!/usr/bin/env python3
"""Drops the last term of the first clock gate enable that is an OR of terms, in a copy of the RTL."""

import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
for path in sorted(folder.glob('*.sv')):
    text = path.read_text()
    for gate in re.finditer(r'prach_clock_gate\s+\w+\s*\((.*?)\);', text, re.S):
        enable = re.search(r'\.enable\(\s*(\w+)\s*\)', gate.group(1))
        if not enable:
            continue
        assign = re.search(rf'assign\s+{enable.group(1)}\s*=\s*([^;]*?)\s*\|\|\s*([^;|]+?)\s*;', text)
        if not assign:
            continue
        shortened = f'assign {enable.group(1)} = {assign.group(1)};'
        path.write_text(text[:assign.start()] + shortened + text[assign.end():])
        print(f'{path.name}: {assign.group(0)} -> {shortened}')
        sys.exit(0)
sys.exit(f'no clock gate enable in {folder} is an OR of terms')
