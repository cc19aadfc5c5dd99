#!/usr/bin/env python3
"""A DEF with one pin moved along the x axis by a given distance in um, for the floorplan check's
bad case of pins of one layer standing closer than two tracks."""

import re
import sys

path, name, shift_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
start = text.index('\nPINS ')
end = text.index('\nEND PINS', start)
pins = text[start:end]

pattern = r'(- %s \+ NET .*?PLACED \( )(-?\d+)( -?\d+ \))' % re.escape(name)
moved, count = re.subn(pattern, lambda m: m.group(1) + str(int(m.group(2)) + round(shift_um * units)) + m.group(3),
                       pins, count=1, flags=re.S)
if count != 1:
    raise SystemExit(f'no placed pin {name} in {path}')
sys.stdout.write(text[:start] + moved + text[end:])
