"""Flat gate netlist of the final layout, with the cells' logic from Liberty."""
import random
import re

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'Z'}
SEQUENTIAL = re.compile(r'sg13g2_(s?dfr|dll|dlh|slgcp|lgcp|sighold)|^RM_')

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def plain(name):
    """A Verilog escaped name without its backslash, as DEF and the database give it."""
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, liberty):
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        with open(path) as handle:
            text = handle.read()
        for master, name, body in INSTANCE.findall(text):
            pins = {pin: plain(net.strip()) for pin, net in CONNECTION.findall(body)}
            self.cells[plain(name)] = [master, pins]
        self.functions = read_functions(liberty)
        self.index()

    def index(self):
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def driver(self, net):
        return self.drivers.get(net)

    def load_count(self, net):
        return len(self.loads.get(net, []))

    def is_source(self, net):
        found = self.drivers.get(net)
        if found is None:
            return True
        master = self.master(found[0])
        return bool(SEQUENTIAL.search(master)) or master not in self.functions

    def fanin(self, net, limit=12):
        """Every net in the combinational cone of net, sources included."""
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.is_source(current) or depth >= limit:
                continue
            name, pin = self.drivers[current]
            for input_pin, input_net in self.cells[name][1].items():
                if input_pin not in OUTPUT_PINS:
                    stack.append((input_net, depth + 1))
        return seen

    def evaluate(self, net, values, width):
        """Bit-parallel value of net over width vectors; sources come from values."""
        cache = dict(values)
        mask = (1 << width) - 1

        def value(current):
            if current in cache:
                return cache[current]
            if self.is_source(current):
                raise KeyError('no value for source net %s' % current)
            name, pin = self.drivers[current]
            master, pins = self.cells[name]
            expression = self.functions[master][pin]
            arguments = {input_pin: value(input_net) for input_pin, input_net in pins.items()
                         if input_pin not in OUTPUT_PINS}
            result = eval(expression, {'__builtins__': {}, 'M': mask}, arguments) & mask
            cache[current] = result
            return result

        return value(net)


def read_functions(liberty):
    """Output pin functions of combinational cells, as Python expressions on ints."""
    functions = {}
    with open(liberty) as handle:
        text = handle.read()
    for block in re.split(r'\n\s*cell\s*\(', text)[1:]:
        name = re.match(r'\s*"?(\w+)"?\s*\)', block).group(1)
        if re.search(r'\b(ff|latch|statetable)\s*\(', block):
            continue
        outputs = {}
        for found in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', block):
            head = block[found.end():found.end() + 400]
            function = re.search(r'function\s*:\s*"([^"]*)"', head)
            if re.match(r'\s*direction\s*:\s*"?output', head) and function:
                outputs[found.group(1)] = python_expression(function.group(1))
        if outputs:
            functions[name] = outputs
    return functions


def python_expression(function):
    expression = function.replace('*', '&').replace('+', '|')
    expression = re.sub(r'!\s*', '~', expression)
    if expression.strip() in ('0', '1'):
        return '0' if expression.strip() == '0' else 'M'
    return expression


def random_values(nets, width, seed, choices=None):
    """Random bit vectors for source nets; choices gives a net a fixed set of patterns."""
    generator = random.Random(seed)
    values = {}
    for net in sorted(nets):
        values[net] = generator.getrandbits(width)
    for group, patterns in (choices or {}).items():
        picks = [generator.choice(patterns) for _ in range(width)]
        for bit, net in enumerate(group):
            if net is None:
                continue
            vector = 0
            for position, pattern in enumerate(picks):
                if (pattern >> bit) & 1:
                    vector |= 1 << position
            values[net] = vector
    return values
