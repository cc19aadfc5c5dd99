import argparse
import re
import sys

from netlist import ParseError, alias_roots, follower, plain_name, read_liberty, read_verilog

parser = argparse.ArgumentParser()
parser.add_argument('--liberty', nargs='+', required=True)
parser.add_argument('--netlist', required=True)
parser.add_argument('--chains', type=int, required=True)
parser.add_argument('--scan-in', default='scan_in')
parser.add_argument('--scan-out', default='scan_out')
parser.add_argument('--plusargs', required=True, help='file for the shift testbench: +length and +invert per chain')
parser.add_argument('--spare', default='', help='name pattern of spare flip-flops, which stay off the chains')
args = parser.parse_args()

try:
    cells = read_liberty(args.liberty)
    netlist = read_verilog(args.netlist)
except (OSError, ParseError) as error:
    print(f"FAIL {error}")
    sys.exit(1)

# nets joined by assignments
root = alias_roots(netlist)

failures = []
unknown = sorted({instance.master for instance in netlist.instances.values() if instance.master not in cells})
loads = {}
scan_registers = {}
plain_registers = 0
for instance in netlist.instances.values():
    cell = cells.get(instance.master)
    if cell is None:
        continue
    for pin in cell.inputs:
        for net in instance.pins.get(pin, []):
            loads.setdefault(root(net), []).append((instance, pin))
    if cell.scan_in:
        scan_registers[instance.name] = instance
    elif cell.state and cell.state[0] and not cell.clock_gate:
        plain_registers += 1

# scan outputs by net
port_of = {}
for index in range(args.chains):
    port_of[root(f"{args.scan_out}[{index}]")] = index


def single(instance, pin):
    nets = instance.pins.get(pin, [])
    return root(nets[0]) if len(nets) == 1 else None


def reach(net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found_registers = []
    found_ports = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_of:
            found_ports.append((port_of[net], inverted))
        for instance, pin in loads.get(net, []):
            cell = cells[instance.master]
            if pin == cell.scan_in:
                found_registers.append((instance, inverted))
                continue
            passing = follower(cell)
            if passing and passing[0] == pin:
                output = single(instance, passing[1])
                if output is not None:
                    pending.append((output, inverted ^ passing[2]))

            # a lockup latch passes the bit on within the same shift
            elif pin == cell.latch_data and not cell.clock_gate:
                output, flip = state_output(instance)
                if output is not None:
                    pending.append((output, inverted ^ flip))
    return found_registers, found_ports


def state_output(instance):
    cell = cells[instance.master]
    for pin, function in cell.outputs.items():
        if function == cell.state[0]:
            return single(instance, pin), False
    for pin, function in cell.outputs.items():
        if len(cell.state) > 1 and function == cell.state[1]:
            return single(instance, pin), True
    return None, False


lengths = []
inversions = []
on_chain = set()
for index in range(args.chains):
    net = root(f"{args.scan_in}[{index}]")
    inverted = False
    chain = []
    while True:
        registers, ports = reach(net)
        where = chain[-1].name if chain else f"{args.scan_in}[{index}]"
        if len(registers) > 1:
            names = ', '.join(plain_name(instance.name) for instance, _ in registers[:3])
            failures.append(f"chain {index} branches after {where} into {names}")
            break
        if registers and ports:
            failures.append(f"chain {index} reaches both a register and {args.scan_out}[{ports[0][0]}] after {where}")
            break
        if not registers:
            if [port for port, _ in ports] == [index]:
                inverted ^= ports[0][1]
            else:
                reached = ', '.join(f"{args.scan_out}[{port}]" for port, _ in ports) or 'no scan register or output'
                failures.append(f"chain {index} is cut after {len(chain)} registers at {plain_name(where)}: "
                                f"it reaches {reached}")
                chain = None
            break
        instance, flip = registers[0]
        if instance.name in on_chain:
            failures.append(f"chain {index} meets {plain_name(instance.name)} a second time")
            chain = None
            break
        on_chain.add(instance.name)
        chain.append(instance)
        inverted ^= flip
        net, flip = state_output(instance)
        inverted ^= flip
        if net is None:
            failures.append(f"chain {index}: {plain_name(instance.name)} has no single output net")
            chain = None
            break
    if chain:
        lengths.append(len(chain))
        inversions.append(int(inverted))
        print(f"chain {index}: {len(chain)} registers from {plain_name(chain[0].name)} to "
              f"{plain_name(chain[-1].name)}{', inverting' if inverted else ''}")

# Spare flip-flops may stay off the chains when their data, scan input and scan enable are tied low.
tie_low = set()
for instance in netlist.instances.values():
    cell = cells.get(instance.master)
    if cell is not None and any(function.strip() == '0' for function in cell.outputs.values()):
        for pin in cell.outputs:
            for net in instance.pins.get(pin, []):
                tie_low.add(root(net))
spares = 0
if args.spare:
    pattern = re.compile('.*'.join(re.escape(part) for part in args.spare.split('*')))
    for name, instance in scan_registers.items():
        if name in on_chain or not pattern.fullmatch(plain_name(name)):
            continue
        cell = cells[instance.master]
        tied = [single(instance, pin) in tie_low for pin in ('D', cell.scan_in, cell.scan_enable)]
        if all(tied):
            spares += 1
        else:
            failures.append(f"spare {plain_name(name)} has a data, scan or enable input that is not tied low")

off_chain = len(scan_registers) - len(on_chain) - spares
print(f"{spares} spare scan registers off the chains, inputs tied low")
print(f"{len(scan_registers)} scan registers, {len(on_chain)} on the chains, {off_chain} off them, "
      f"{plain_registers} registers without scan")
if unknown:
    failures.append(f"cells without a Liberty view: {' '.join(unknown)}")
if off_chain:
    failures.append(f"{off_chain} scan registers are on no chain")
if not scan_registers:
    failures.append("the netlist has no scan register")

for failure in failures:
    print(f"FAIL {failure}")
if failures or len(lengths) != args.chains:
    print("scan chains: FAIL")
    sys.exit(1)

with open(args.plusargs, 'w') as handle:
    for index, (length, inverted) in enumerate(zip(lengths, inversions)):
        handle.write(f"+length{index}={length}\n+invert{index}={inverted}\n")
print(f"scan chains: PASS, lengths {' '.join(map(str, lengths))}")
