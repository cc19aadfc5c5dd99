import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--name', required=True, help='footprint, corner and case, for the messages')
parser.add_argument('--log', required=True)
parser.add_argument('--violations', required=True, help='the simulator report of timing check violations')
parser.add_argument('--seconds', type=int, default=0, help='wall time of the run')
parser.add_argument('--period', nargs='+', default=[], help='clock=ns of each domain that the RESET lines name')
parser.add_argument('--table', help='write the annotation counts, the checks that fired and the PATH lines, and judge nothing')
parser.add_argument('--scope', default='', help='instance prefix left out of the table')
args = parser.parse_args()

failures = []

# The annotation summary gives each kind of SDF entry with the number applied. Every entry must
# be applied, because an entry left out keeps the model's own delay or limit.
annotation = re.compile(
    r'cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); IOPATH (\d+) \((\d+) applied\); '
    r'INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); TIMINGCHECK (\d+) \((\d+) applied\);'
    r'.*skipped constructs (\d+); parse errors (\d+);.*coverage: (.*)$')
summary = None
passed = False
bench_failures = []
errors = []
ended = None
unit_ns = None
resets = []
periods = dict((item.split('=')[0], float(item.split('=')[1])) for item in args.period)
units = {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0}
try:
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip('\n')
            match = annotation.search(line)
            if match:
                summary = [int(value) for value in match.groups()[:-1]] + [match.group(14)]
            elif line == 'BENCH PASS':
                passed = True
            elif line.startswith('BENCH FAIL'):
                bench_failures.append(line)
            elif line.startswith('ERROR') or line.startswith('FATAL'):
                errors.append(line)
            elif re.match(r'\[tchk\] timing checks', line):
                ended = line
                match = re.search(r'unit (\d+)(fs|ps|ns)\)', line)
                if match:
                    unit_ns = int(match.group(1)) * units[match.group(2)]
            elif line.startswith('RESET'):
                match = re.fullmatch(r'RESET (\S+) ([\d.]+) ns: (\S+)', line)
                if not match or match.group(1) not in periods:
                    failures.append(f"cannot read '{line}'")
                else:
                    resets.append((float(match.group(2)), periods[match.group(1)], match.group(3)))
except OSError as error:
    print(f"GATE SIM FAIL {args.name}: {error}")
    sys.exit(1)

if summary is None:
    failures.append(f"no SDF annotation summary in {args.log}")
else:
    cells, total_cells, not_found, mismatched, paths, paths_applied, wires, wires_applied, unresolved, \
        checks, checks_applied, skipped, parse_errors, coverage = summary
    if cells != total_cells or not_found or mismatched:
        failures.append(f"{total_cells - cells} SDF cells not matched")
    if paths != paths_applied:
        failures.append(f"{paths - paths_applied} of {paths} IOPATH entries not applied")
    if wires != wires_applied or unresolved:
        failures.append(f"{wires - wires_applied} of {wires} INTERCONNECT entries not applied")
    if checks != checks_applied:
        failures.append(f"{checks - checks_applied} of {checks} TIMINGCHECK entries not applied")
    if skipped or parse_errors:
        failures.append(f"{skipped} SDF constructs skipped, {parse_errors} parse errors")
if errors:
    failures.append(f"{len(errors)} simulator errors, the first: {errors[0]}")
if bench_failures:
    failures.append(f"{len(bench_failures)} testbench failures, the first: {bench_failures[0]}")
elif not passed:
    failures.append("the testbench did not end with BENCH PASS")
if ended is None:
    failures.append("no timing check summary in the log, so the run did not end")
elif unit_ns is None:
    failures.append(f"no time unit in '{ended}'")

# every row of the violation report
kinds = {}
rows = []
waivers = {}
try:
    with open(args.violations) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:4] != ['t', 'instance', 'cell', 'check']:
            failures.append(f"{args.violations}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                failures.append(f"{args.violations}:{number}: cannot parse")
                continue
            row = dict(zip(header, fields))
            try:
                reference = int(row['t_ref']) * (unit_ns or 0)
            except ValueError:
                failures.append(f"{args.violations}:{number}: cannot parse")
                continue
            # A reset clears its registers as it reaches them, without a clock, so a check at the
            # next two edges of its clock can see their outputs change. These are counted apart.
            waived = [name for time, period, name in resets if time < reference <= time + 2 * period]
            if waived:
                kind = (row['check'], row['cell'], 'reset')
                waivers[waived[0]] = waivers.get(waived[0], 0) + 1
            else:
                rows.append(row)
                kind = (row['check'], row['cell'], '')
            kinds[kind] = kinds.get(kind, 0) + 1
except OSError as error:
    failures.append(str(error))

if args.table:
    pairs = sorted({(row['instance'][len(args.scope) + 1:] if row['instance'].startswith(args.scope + '.')
                     else row['instance'], row['check']) for row in rows})
    with open(args.table, 'w') as handle:
        if summary is not None:
            handle.write(f"annotation: IOPATH {paths_applied}/{paths}, INTERCONNECT {wires_applied}/{wires}, "
                         f"TIMINGCHECK {checks_applied}/{checks}\n")
        for instance, check in pairs:
            handle.write(f"{instance} {check}\n")
        with open(args.log) as log:
            handle.writelines(line for line in log if line.startswith('PATH'))
    sys.exit(0)

for (check, cell, reset), count in sorted(kinds.items()):
    print(f"{args.name}: {count} {check} violations on {cell}{' as a reset falls' if reset else ''}")
for name, count in sorted(waivers.items()):
    print(f"{args.name}: {count} violations within two clock edges after {name} fell, not counted")
for row in rows[:10]:
    print(f"{args.name}: {row['check']} at {row['instance']} ({row['cell']}), reference "
          f"{int(row['t_ref']) * unit_ns:.3f} ns, short by {int(row['short_by']) * unit_ns:.3f} ns")
if rows:
    failures.append(f"{len(rows)} timing check violations")

if summary is not None:
    print(f"{args.name}: SDF coverage {coverage}")
print(f"{args.name}: {args.seconds} s")
if failures:
    for failure in failures:
        print(f"GATE SIM FAIL {args.name}: {failure}")
    sys.exit(1)
print(f"GATE SIM PASS {args.name}: {paths_applied} paths, {wires_applied} wires and {checks_applied} checks applied, "
      f"{sum(waivers.values())} violations as a reset falls, 0 others, {args.seconds} s")
