import re
from dataclasses import dataclass, field


class ParseError(Exception):
    pass


# liberty

@dataclass
class Cell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    next_state: str = ""
    state: tuple = ()
    clock_gate: bool = False
    scan_in: str = ""
    scan_enable: str = ""
    latch_data: str = ""


LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)\s*;',
    re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group('group'):
                name = match.group('group')
                args = match.group('args').strip().strip('"')
                stack.append((name, args))
                if name == 'cell' and len(stack) == 2:
                    cell = Cell(args)
                    cells[args] = cell
                elif name in ('ff', 'latch') and cell is not None and 'test_cell' not in [g for g, _ in stack]:
                    cell.state = tuple(part.strip() for part in args.split(','))
            elif match.group('close'):
                if not stack:
                    raise ParseError(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) < 2:
                    cell = None
            elif match.group('key') and cell is not None:
                key = match.group('key')
                value = match.group('value').strip().strip('"')
                groups = [g for g, _ in stack]
                inside_test = 'test_cell' in groups
                if key == 'clock_gating_integrated_cell' and len(stack) == 2:
                    cell.clock_gate = True
                elif key == 'next_state' and groups[-1] == 'ff' and not inside_test:
                    cell.next_state = value.replace(' ', '')
                elif key == 'data_in' and groups[-1] == 'latch' and not inside_test:
                    cell.latch_data = value.replace(' ', '')
                elif groups[-1] == 'pin' and len(stack) == 3:
                    pin = stack[-1][1]
                    if key == 'direction' and value == 'input':
                        cell.inputs.append(pin)
                    elif key == 'direction' and value == 'output':
                        cell.outputs.setdefault(pin, '')
                    elif key == 'function':
                        cell.outputs[pin] = value.replace(' ', '')
        if stack:
            raise ParseError(f"{path}: {len(stack)} groups left open")

    # A scan register's next state has one term of the scan input and its enable alone, and the
    # enable inverted in every other term. A register with a plain enable has the same shape, so
    # some other term must also take a data input.
    for cell in cells.values():
        terms = [re.split(r'[*&]', term) for term in re.split(r'[+|]', re.sub(r'[()]', '', cell.next_state))]
        for term in terms:
            if len(term) != 2 or any(literal.startswith('!') or literal.endswith("'") for literal in term):
                continue
            for enable, scan_in in (term, term[::-1]):
                others = [other for other in terms if other is not term]
                inverted = all(f'!{enable}' in other or f"{enable}'" in other for other in others)
                data = any(literal in cell.inputs and literal != enable for other in others for literal in other)
                if others and inverted and data:
                    cell.scan_in = scan_in
                    cell.scan_enable = enable
    return cells


def follower(cell):
    """Return (input, output, inverted) for a buffer, inverter or delay cell, else None."""
    if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.state:
        return None
    pin = cell.inputs[0]
    output, function = next(iter(cell.outputs.items()))
    function = function.replace('(', '').replace(')', '')
    if function == pin:
        return pin, output, False
    if function in (f'!{pin}', f"{pin}'"):
        return pin, output, True
    return None


# verilog netlists

VERILOG_TOKEN = re.compile(
    r'(?P<space>\s+)'
    r'|(?P<comment>//[^\n]*|/\*.*?\*/)'
    r'|(?P<escaped>\\\S+)'
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r'|(?P<ident>[A-Za-z_][\w$]*)'
    r'|(?P<punct>[()\[\]{}.,;:=#])',
    re.S)


@dataclass
class Instance:
    name: str
    master: str
    pins: dict


@dataclass
class Netlist:
    top: str
    ports: dict
    instances: dict
    aliases: list


def alias_roots(netlist):
    """The net that stands for each net of the module, once its assignments are joined."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        for a, b in zip(left, right):
            parent[root(a)] = root(b)
    return root


def tokens(text, path):
    position = 0
    result = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"{path}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        value = match.group()
        if kind == 'escaped':
            value = '\\' + value[1:]
        result.append((kind, value))
    if position != len(text):
        raise ParseError(f"{path}: cannot read the end of the file")
    return result


def constant_bits(value):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", value)
    if not match:
        number = int(value)
        return [f"const{bit}" for bit in format(number, '032b')]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace('_', '').lower()
    if 'x' in digits or 'z' in digits or '?' in digits:
        return ['constx'] * width
    number = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base])
    return [f"const{bit}" for bit in format(number, f'0{width}b')[-width:]]


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ('end', '')

    def take(self, expected=None):
        token = self.peek()
        if token[0] == 'end':
            raise ParseError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise ParseError(f"{self.path}: expected '{expected}', found '{token[1]}' near token {self.index}")
        self.index += 1
        return token

    def skip_to(self, text):
        while self.take()[1] != text:
            pass


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    reader = Reader(tokens(text, path), path)
    modules = []
    while reader.peek()[0] != 'end':
        kind, value = reader.take()
        if value == 'module':
            modules.append(read_module(reader))
        elif kind == 'ident' and value in ('timescale', 'default_nettype'):
            continue
    if len(modules) != 1:
        raise ParseError(f"{path}: {len(modules)} modules, a flat netlist has one")
    return modules[0]


def read_range(reader):
    reader.take('[')
    high = int(reader.take()[1])
    reader.take(':')
    low = int(reader.take()[1])
    reader.take(']')
    return high, low


def read_module(reader):
    top = reader.take()[1]
    reader.skip_to(';')
    ports = {}
    widths = {}
    instances = {}
    aliases = []

    def bits(expression):
        result = []
        for kind, name, select in expression:
            if kind == 'const':
                result.extend(constant_bits(name))
            elif select is not None:
                result.append(f"{name}[{select}]")
            elif name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                result.append(name)
        return result

    def read_expression():
        parts = []
        kind, value = reader.take()
        if value == '{':
            while True:
                parts.extend(read_expression())
                separator = reader.take()[1]
                if separator == '}':
                    return parts
                if separator != ',':
                    raise ParseError(f"{reader.path}: bad concatenation near '{separator}'")
        if kind == 'number':
            return [('const', value, None)]
        if kind not in ('ident', 'escaped'):
            raise ParseError(f"{reader.path}: unexpected '{value}' in an expression")
        if reader.peek()[1] == '[':
            reader.take('[')
            high = reader.take()[1]
            if reader.peek()[1] == ':':
                reader.take(':')
                low = reader.take()[1]
                reader.take(']')
                high, low = int(high), int(low)
                step = -1 if high >= low else 1
                return [('net', value, index) for index in range(high, low + step, step)]
            reader.take(']')
            return [('net', value, int(high))]
        return [('net', value, None)]

    while True:
        kind, value = reader.take()
        if value == 'endmodule':
            break
        if value in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1'):
            width = read_range(reader) if reader.peek()[1] == '[' else None
            while True:
                name = reader.take()[1]
                if width is not None:
                    widths[name] = width
                if value in ('input', 'output', 'inout'):
                    ports[name] = (value, width)
                if reader.take()[1] == ';':
                    break
        elif value == 'assign':
            left = read_expression()
            reader.take('=')
            right = read_expression()
            reader.take(';')
            aliases.append((bits(left), bits(right)))
        elif kind in ('ident', 'escaped'):
            master = value
            if reader.peek()[1] == '#':
                reader.take('#')
                depth = 0
                while True:
                    text = reader.take()[1]
                    depth += text == '('
                    depth -= text == ')'
                    if depth == 0:
                        break
            name = reader.take()[1]
            reader.take('(')
            pins = {}
            while reader.peek()[1] != ')':
                reader.take('.')
                pin = reader.take()[1]
                reader.take('(')
                pins[pin] = read_expression() if reader.peek()[1] != ')' else []
                reader.take(')')
                if reader.peek()[1] == ',':
                    reader.take(',')
            reader.take(')')
            reader.take(';')
            if name in instances:
                raise ParseError(f"{reader.path}: instance {name} appears twice")
            instances[name] = Instance(name, master, pins)
        else:
            raise ParseError(f"{reader.path}: cannot read the statement at '{value}'")

    for instance in instances.values():
        instance.pins = {pin: bits(expression) for pin, expression in instance.pins.items()}
    return Netlist(top, ports, instances, aliases)


def plain_name(name):
    return name[1:] if name.startswith('\\') else name


# systemverilog sources

SV_TOKEN = re.compile(
    r'(?P<space>\s+)'
    r'|(?P<comment>//[^\n]*|/\*.*?\*/)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xzXZ]|\d+)"
    r'|(?P<ident>[A-Za-z_][\w$]*)'
    r'|(?P<punct>::|\+\+|--|<=|>=|==|!=|[^\sA-Za-z_0-9])',
    re.S)

SV_KEYWORDS = {
    'module', 'endmodule', 'input', 'output', 'inout', 'logic', 'wire', 'reg', 'assign', 'always',
    'always_ff', 'always_comb', 'always_latch', 'if', 'else', 'for', 'begin', 'end', 'case', 'endcase',
    'localparam', 'parameter', 'typedef', 'enum', 'struct', 'genvar', 'generate', 'endgenerate',
    'function', 'endfunction', 'return', 'int', 'unique', 'priority', 'default', 'initial', 'posedge',
    'negedge', 'or', 'and', 'packed', 'import', 'package', 'endpackage', 'automatic', 'integer', 'bit',
    'signed', 'unsigned', 'while', 'foreach', 'task', 'endtask',
}


@dataclass
class SourceInstance:
    master: str
    name: str
    loops: list
    parameters: dict
    line: int


@dataclass
class SourceModule:
    name: str
    path: str
    parameters: dict
    instances: list


def read_sources(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        items = []
        for match in SV_TOKEN.finditer(text):
            if match.lastgroup in ('space', 'comment'):
                continue
            items.append((match.lastgroup, match.group(), text.count('\n', 0, match.start()) + 1))
        index = 0
        while index < len(items):
            if items[index][1] == 'module':
                module, index = read_source_module(items, index + 1, path)
                modules[module.name] = module
            else:
                index += 1
    return modules


def read_source_module(items, index, path):
    name = items[index][1]
    module = SourceModule(name, path, {}, [])
    blocks = []
    statement_start = True
    while index < len(items):
        kind, value, line = items[index]
        if value == 'endmodule':
            return module, index + 1
        if value in ('parameter', 'localparam') and items[index + 1][1] == 'int':
            module.parameters[items[index + 2][1]] = items[index + 4][1]
        if value == 'for' and items[index + 2][1] == 'genvar':
            # for (genvar i = 0; i < BOUND; i++) begin : label
            close = index
            while items[close][1] != ')':
                close += 1
            header = [item[1] for item in items[index:close + 1]]
            bound = header[header.index('<') + 1]
            if items[close + 1][1] != 'begin' or items[close + 2][1] != ':':
                raise ParseError(f"{path}:{line}: a generate loop without a label")
            blocks.append((items[close + 3][1], bound))
            index = close + 4
            statement_start = True
            continue
        if value == 'begin':
            blocks.append(None)
        elif value == 'end':
            if not blocks:
                raise ParseError(f"{path}:{line}: 'end' without 'begin'")
            blocks.pop()
        elif statement_start and kind == 'ident' and value not in SV_KEYWORDS:
            instance, after = read_source_instance(items, index, path)
            if instance is not None:
                instance.loops = [block for block in blocks if block is not None]
                module.instances.append(instance)
                index = after
                statement_start = True
                continue
        statement_start = value in (';', 'begin', 'end', ')', 'else')
        index += 1
    raise ParseError(f"{path}: module {name} has no endmodule")


def read_source_instance(items, index, path):
    master = items[index][1]
    position = index + 1
    parameters = {}
    if items[position][1] == '#':
        depth = 0
        start = position + 1
        while True:
            position += 1
            value = items[position][1]
            depth += value == '('
            depth -= value == ')'
            if depth == 0:
                break
        inner = items[start:position + 1]
        for offset, item in enumerate(inner):
            if item[1] == '.' and offset + 3 < len(inner) and inner[offset + 2][1] == '(':
                parameters[inner[offset + 1][1]] = inner[offset + 3][1]
        position += 1
    if items[position][0] != 'ident' or items[position + 1][1] != '(':
        return None, index
    name = items[position][1]
    depth = 0
    while True:
        value = items[position + 1][1]
        position += 1
        depth += value == '('
        depth -= value == ')'
        if depth == 0:
            break
    if items[position + 1][1] != ';':
        raise ParseError(f"{path}:{items[index][2]}: instance {name} does not end with ';'")
    return SourceInstance(master, name, [], parameters, items[index][2]), position + 2
