import argparse
import re
import sys

from netlist import ParseError, alias_roots, follower, plain_name, read_liberty, read_verilog

parser = argparse.ArgumentParser()
parser.add_argument('--liberty', nargs='+', required=True)
parser.add_argument('--netlist', required=True)
parser.add_argument('--list', required=True, help='asynchronous inputs: instance, pin and reason on each line')
parser.add_argument('--sdf', required=True)
parser.add_argument('--out', required=True, help='the SDF without the checks of the asynchronous inputs')
parser.add_argument('--clocks', nargs='+', default=['clk', 'ing_clk'], help='clock ports of asynchronous domains')
args = parser.parse_args()

failures = []

# the committed list
listed = {}
with open(args.list) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split(None, 2)
        if not words:
            continue
        if len(words) < 3:
            failures.append(f"{args.list}:{number}: instance, pin and reason expected")
            continue
        listed.setdefault(words[0], {})[words[1]] = words[2].strip()

try:
    cells = read_liberty(args.liberty)
    netlist = read_verilog(args.netlist)
except (OSError, ParseError) as error:
    print(f"GATE SIM ASYNC FAIL: {error}")
    sys.exit(1)
instances = {plain_name(instance.name): instance for instance in netlist.instances.values()}

# Every first stage of a synchronizer wrapper is listed, and every listed pin exists.
first_stage = re.compile(r'(^|/)u_\w*sync/(bits\[\d+\]\.)?u_stage1$')
stages = sorted(name for name, instance in instances.items()
                if first_stage.search(name) and cells.get(instance.master) and cells[instance.master].state)
for name in stages:
    if name not in listed:
        failures.append(f"synchronizer first stage {name} is not in {args.list}")
for name, pins in listed.items():
    instance = instances.get(name)
    if instance is None:
        failures.append(f"{name} of {args.list} is not in {args.netlist}")
        continue
    for pin in pins:
        if pin not in cells[instance.master].inputs:
            failures.append(f"{name} ({instance.master}) has no input {pin}")

# nets joined by assignments, and the driver of each net
root = alias_roots(netlist)

drivers = {}
for instance in netlist.instances.values():
    cell = cells.get(instance.master)
    if cell is None:
        continue
    for pin in cell.outputs:
        for net in instance.pins.get(pin, []):
            drivers[root(net)] = (instance, pin)

clock_roots = {root(clock): clock for clock in args.clocks}


def single(instance, pin):
    nets = instance.pins.get(pin, [])
    return root(nets[0]) if len(nets) == 1 else None


def back(net):
    """The register or port behind a net, through buffers and inverters."""
    seen = set()
    while net is not None and net not in seen and net not in clock_roots:
        seen.add(net)
        if net not in drivers:
            return None
        instance, pin = drivers[net]
        cell = cells[instance.master]
        passing = follower(cell)
        if passing is None:
            return instance
        net = single(instance, passing[0])
    return net


def domain(instance):
    """The clock port behind a register's clock, through the tree, the clock gates and the clock mux."""
    net = single(instance, 'CLK')
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net in clock_roots:
            return clock_roots[net]
        source = back(net)
        if isinstance(source, str) or source is None:
            net = source
            continue
        cell = cells[source.master]
        # the clock mux passes A0 in functional mode, where test_mode is low
        pin = 'CLK' if cell.clock_gate else 'A0' if 'A0' in cell.inputs and 'S' in cell.inputs else None
        net = single(source, pin) if pin else None
    return None


# In functional mode scan_en holds SCE low, so SCD is never taken. A scan input whose chain
# neighbour is clocked from the other clock port changes at any time against this register's
# clock, so its checks fire by design and come off by rule.
scan_inputs = {}
unknown = []
for name, instance in sorted(instances.items()):
    cell = cells.get(instance.master)
    if cell is None or not cell.scan_in:
        continue
    own = domain(instance)
    source = back(single(instance, cell.scan_in))
    if own is None:
        unknown.append(name)
        continue
    if source is None or isinstance(source, str):
        continue
    if not cells[source.master].state:
        continue
    theirs = domain(source)
    if theirs is None:
        unknown.append(plain_name(source.name))
    elif theirs != own:
        scan_inputs[name] = f"scan input from {plain_name(source.name)} on {theirs}, register on {own}"
if unknown:
    failures.append(f"{len(unknown)} scan registers with no clock port found, the first {unknown[0]}")

# the SDF copy
removals = {name: dict(pins) for name, pins in listed.items()}
for name, reason in scan_inputs.items():
    removals.setdefault(name, {}).setdefault(cells[instances[name].master].scan_in, reason)
removed = {(name, pin): 0 for name, pins in removals.items() for pin in pins}
check = re.compile(r'\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|SKEW|WIDTH|PERIOD|NOCHANGE)\s+'
                   r'(?:\((?:posedge|negedge)\s+(\S+?)\)|(\S+))\s')
current = None
with open(args.sdf) as source, open(args.out, 'w') as target:
    for line in source:
        match = re.match(r'\s*\(INSTANCE\s*(\S*?)\)', line)
        if match:
            current = match.group(1).replace('\\', '')
        elif current in removals:
            match = check.match(line)
            if match:
                pin = match.group(2) or match.group(3)
                if pin in removals[current]:
                    removed[(current, pin)] += 1
                    continue
        target.write(line)
for (name, pin), count in removed.items():
    if count == 0:
        failures.append(f"no check of {pin} at {name} in {args.sdf}")

for name, reason in scan_inputs.items():
    print(f"off {name} SCD: {reason}")
for name, pins in listed.items():
    for pin, reason in pins.items():
        print(f"off {name} {pin}: {reason}")
if failures:
    for failure in failures:
        print(f"GATE SIM ASYNC FAIL: {failure}")
    sys.exit(1)
print(f"gate sim async: {sum(removed.values())} checks off, on {len(stages)} synchronizer first stages of the list "
      f"and {len(scan_inputs)} scan inputs across clock domains")
