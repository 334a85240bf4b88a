# ==========================================================================
# eco_netlist.py
# Liberty, DEF and netlist readers for the ECO scripts
# ==========================================================================

import hashlib
import os
import random
import re
import sys
from collections import defaultdict

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.area = 0.0
        self.leakage = 0.0


def read_lef_pins(paths, cells):
    """Adds pin directions from LEF to cells that Liberty gives as buses."""
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = cells.setdefault(words[1], Cell(words[1]))
                if not macro.functions:
                    macro.inputs = []
                    macro.outputs = []
                    macro.sequential = True
            elif macro is not None and len(words) >= 2 and words[0] == 'PIN':
                pin = words[1]
            elif macro is not None and pin and len(words) >= 2 and words[0] == 'DIRECTION' and macro.sequential \
                    and macro.name.startswith('RM_'):
                (macro.inputs if words[1] == 'INPUT' else macro.outputs).append(pin)
            elif len(words) >= 2 and words[0] == 'END' and macro is not None and words[1] == macro.name:
                macro = None
    return cells


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            cell = Cell(match.group(1))
            body = block_at(text, match.end() - 1)
            area = re.search(r'\n\s*area\s*:\s*([\d.eE+-]+)', body)
            cell.area = float(area.group(1)) if area else 0.0
            leakage = re.search(r'\n\s*cell_leakage_power\s*:\s*([\d.eE+-]+)', body)
            cell.leakage = float(leakage.group(1)) if leakage else 0.0
            cell.sequential = bool(re.search(r'\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                top = strip_groups(pin_body)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', top)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == 'output':
                    cell.outputs.append(pin.group(1))
                    function = re.search(r'function\s*:\s*"([^"]*)"', top)
                    if function:
                        cell.functions[pin.group(1)] = function.group(1)
            cells[cell.name] = cell
    return cells


def block_at(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
    raise ValueError('unbalanced Liberty group')


def strip_groups(body):
    out = []
    depth = 0
    for char in body:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            out.append(char)
    return ''.join(out)


# --------------------------------------------------------------------------
# Boolean functions of Liberty
# --------------------------------------------------------------------------

def compile_function(text):
    tokens = re.findall(r'[A-Za-z_][\w]*|[!*+^()01]', text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expr():
        node = term()
        while peek() == '+':
            take()
            node = ('or', node, term())
        return node

    def term():
        node = xterm()
        while peek() == '*':
            take()
            node = ('and', node, xterm())
        return node

    def xterm():
        node = factor()
        while peek() == '^':
            take()
            node = ('xor', node, factor())
        return node

    def factor():
        token = take()
        if token == '!':
            return ('not', factor())
        if token == '(':
            node = expr()
            if take() != ')':
                raise ValueError('bad function ' + text)
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('pin', token)

    tree = expr()
    if position[0] != len(tokens):
        raise ValueError('bad function ' + text)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'pin':
        found.add(tree[1])
    elif tree[0] in ('not',):
        function_pins(tree[1], found)
    elif tree[0] in ('and', 'or', 'xor'):
        function_pins(tree[1], found)
        function_pins(tree[2], found)
    return found


# --------------------------------------------------------------------------
# Designs
# --------------------------------------------------------------------------

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.x = None
        self.y = None
        self.orient = None
        self.status = None


class Design:
    def __init__(self):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.net_pins = defaultdict(list)
        self.port_nets = {}

    def connect(self, instance, pin, net):
        instance.pins[pin] = net
        self.net_pins[net].append((instance.name, pin))


def unescape_verilog(name):
    name = name.strip()
    if name.startswith('\\'):
        return name[1:]
    return name


def unescape_def(name):
    return name.replace('\\', '')


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    design = Design()
    identifier = r'(?:\\\S+\s|[A-Za-z_][\w$]*)'
    widths = {}

    for kind, width, names in re.findall(r'^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = unescape_verilog(name)
            bits = [name]
            if width:
                high, low = [int(value) for value in re.findall(r'\d+', width)]
                bits = ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                widths[name] = bits
            for bit in bits:
                (design.inputs if kind == 'input' else design.outputs).append(bit)
                design.port_nets[bit] = bit

    for source, target in re.findall(r'\bassign\s+(%s(?:\[\d+\])?)\s*=\s*(%s(?:\[\d+\])?|1\'b[01])\s*;' % (identifier, identifier), text):
        raise ValueError('assign statements are not handled: %s = %s' % (source, target))

    pattern = re.compile(r'\b([A-Za-z_][\w$]*)\s+(%s)\s*\((.*?)\)\s*;' % identifier, re.S)
    for master, name, body in pattern.findall(text):
        if master in ('module', 'wire', 'input', 'output', 'inout', 'assign'):
            continue
        instance = Instance(unescape_verilog(name), master)
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(%s(?:\[\d+\])?|1\'b[01])?\s*\)' % identifier, body):
            if net:
                design.connect(instance, pin, unescape_verilog(net))
        for pin, items in re.findall(r'\.(\w+)\s*\(\s*\{(.*?)\}\s*\)', body, re.S):
            bits = [unescape_verilog(item) for item in re.findall(r'%s(?:\[\d+\])?|1\'b[01]' % identifier, items)]
            for index, bit in enumerate(bits):
                design.connect(instance, '%s[%d]' % (pin, len(bits) - 1 - index), bit)
        design.instances[instance.name] = instance
    return design


class Layout(Design):
    def __init__(self):
        super().__init__()
        self.rows = []
        self.regions = []
        self.placement_blockages = []
        self.die = None
        self.units = 1000
        self.pins = {}


def read_def(path):
    layout = Layout()
    section = None
    net = None
    buffer = ''
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith('UNITS DISTANCE MICRONS'):
                    layout.units = int(stripped.split()[3])
                elif stripped.startswith('DIEAREA'):
                    numbers = [int(value) for value in re.findall(r'-?\d+', stripped)]
                    layout.die = numbers[:4]
                elif stripped.startswith('ROW '):
                    words = stripped.split()
                    layout.rows.append({'name': words[1], 'site': words[2], 'x': int(words[3]), 'y': int(words[4]),
                                        'orient': words[5], 'count': int(words[7]), 'step': int(words[11])})
                elif re.match(r'(COMPONENTS|PINS|NETS|REGIONS|BLOCKAGES) \d+', stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith('END ' + section):
                section = None
                continue
            if section == 'COMPONENTS':
                match = re.match(r'- (\S+) (\S+)(.*)', stripped)
                if match:
                    instance = Instance(unescape_def(match.group(1)), match.group(2))
                    place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', match.group(3))
                    if place:
                        instance.status = place.group(1)
                        instance.x = int(place.group(2))
                        instance.y = int(place.group(3))
                        instance.orient = place.group(4)
                    layout.instances[instance.name] = instance
            elif section == 'PINS':
                match = re.match(r'- (\S+) \+ NET (\S+)(.*)', stripped)
                if match:
                    name = unescape_def(match.group(1))
                    layout.pins[name] = unescape_def(match.group(2))
                    direction = re.search(r'DIRECTION (\w+)', match.group(3))
                    if direction and direction.group(1) == 'INPUT':
                        layout.inputs.append(name)
                    elif direction and direction.group(1) == 'OUTPUT':
                        layout.outputs.append(name)
            elif section == 'REGIONS':
                numbers = [int(value) for value in re.findall(r'-?\d+', stripped.split(' ', 2)[-1])]
                if len(numbers) >= 4:
                    layout.regions.append(numbers[:4])
            elif section == 'BLOCKAGES':
                if 'PLACEMENT' in stripped:
                    numbers = [int(value) for value in re.findall(r'-?\d+', stripped)]
                    layout.placement_blockages.append(numbers[-4:])
            elif section == 'NETS':
                if stripped.startswith('- '):
                    net = unescape_def(stripped.split()[1])
                    buffer = stripped[2 + len(stripped.split()[1]):]
                elif net is not None:
                    buffer += ' ' + stripped
                if net is not None and ('+' in buffer or ';' in buffer):
                    head = re.split(r'[+;]', buffer, maxsplit=1)[0]
                    for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                        if inst == 'PIN':
                            layout.net_pins[net].append(('PIN', unescape_def(pin)))
                            layout.port_nets[unescape_def(pin)] = net
                        else:
                            instance = layout.instances[unescape_def(inst)]
                            layout.connect(instance, pin, net)
                    net = None
                    buffer = ''
    return layout


# --------------------------------------------------------------------------
# Random simulation of the combinational logic
# --------------------------------------------------------------------------

def source_bits(key, width):
    """Half the bits even, a quarter mostly 0 and a quarter mostly 1, so
    that wide AND and OR terms, such as an idle condition, take both
    values."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    generator = random.Random(seed)
    half = width // 2
    quarter = width // 4
    even = generator.getrandbits(half)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter) \
        & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter) \
        | generator.getrandbits(quarter)
    return even | (low << half) | (high << (half + quarter))


class Simulation:
    """Signatures of every net, with registers, macro outputs and inputs
    as random sources keyed by name, so that two designs that share those
    names see the same values."""

    def __init__(self, design, cells, width, held):
        self.design = design
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.driver = {}
        self.compiled = {}
        self.held = held
        self.port_key = {}
        for name, instance in design.instances.items():
            cell = cells.get(instance.master)
            if cell is None:
                continue
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    self.driver[net] = (name, pin)

    def is_source(self, instance):
        cell = self.cells.get(instance.master)
        return cell is None or cell.sequential or not cell.functions

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self.try_net(current)
            if missing:
                stack.extend(missing)
                if len(stack) > 2000000:
                    raise RuntimeError('combinational loop near ' + current)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def try_net(self, net):
        if net in ("1'b0", "1'b1"):
            return (self.mask if net == "1'b1" else 0), []
        if net in self.held:
            return (self.mask if self.held[net] else 0), []
        if net not in self.driver:
            return source_bits('port:' + self.port_key.get(net, net), self.width), []
        name, pin = self.driver[net]
        instance = self.design.instances[name]
        cell = self.cells[instance.master]
        if self.is_source(instance):
            if pin in ('Q_N',):
                return self.mask ^ source_bits('register:' + name, self.width), []
            key = 'register:' + name if pin == 'Q' else 'source:%s/%s' % (name, pin)
            return source_bits(key, self.width), []
        tree = self.compiled.get((cell.name, pin))
        if tree is None:
            tree = compile_function(cell.functions[pin])
            self.compiled[(cell.name, pin)] = tree
        inputs = {}
        missing = []
        for input_pin in function_pins(tree):
            input_net = instance.pins.get(input_pin)
            if input_net is None:
                raise RuntimeError('%s/%s is not connected' % (name, input_pin))
            if input_net in self.values:
                inputs[input_pin] = self.values[input_net]
            elif input_net in ("1'b0", "1'b1") or input_net in self.held:
                inputs[input_pin] = self.try_net(input_net)[0]
            else:
                missing.append(input_net)
        if missing:
            return None, missing
        return evaluate(tree, inputs, self.mask), []


def fail(message):
    print('error: ' + message, file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------------------
# Proof of equal functions by a SAT solver
# --------------------------------------------------------------------------

class Cnf:
    """Tseitin clauses of the cones of two designs that share their
    sources by key, for the question whether two nets can differ."""

    def __init__(self):
        self.clauses = []
        self.count = 0
        self.variables = {}

    def variable(self, key):
        if key not in self.variables:
            self.count += 1
            self.variables[key] = self.count
        return self.variables[key]

    def fresh(self):
        self.count += 1
        return self.count

    def encode(self, tree, pins):
        kind = tree[0]
        if kind == 'pin':
            return pins[tree[1]]
        if kind == 'const':
            out = self.fresh()
            self.clauses.append([out] if tree[1] else [-out])
            return out
        if kind == 'not':
            return -self.encode(tree[1], pins)
        left = self.encode(tree[1], pins)
        right = self.encode(tree[2], pins)
        out = self.fresh()
        if kind == 'and':
            self.clauses += [[-out, left], [-out, right], [out, -left, -right]]
        elif kind == 'or':
            self.clauses += [[out, -left], [out, -right], [-out, left, right]]
        else:
            self.clauses += [[-out, left, right], [-out, -left, -right], [out, -left, right], [out, left, -right]]
        return out

    def text(self):
        lines = ['p cnf %d %d' % (self.count, len(self.clauses))]
        lines += [' '.join(str(literal) for literal in clause) + ' 0' for clause in self.clauses]
        return '\n'.join(lines) + '\n'


def net_literal(cnf, simulation, net, tag, done):
    """Variable of a net of one design, with its cone encoded."""
    stack = [net]
    while stack:
        current = stack[-1]
        if (tag, current) in done:
            stack.pop()
            continue
        if current in ("1'b0", "1'b1") or current in simulation.held:
            value = (current == "1'b1") if current in ("1'b0", "1'b1") else simulation.held[current]
            variable = cnf.fresh()
            cnf.clauses.append([variable] if value else [-variable])
            done[(tag, current)] = variable
            stack.pop()
            continue
        driver = simulation.driver.get(current)
        if driver is None:
            done[(tag, current)] = cnf.variable('port:' + simulation.port_key.get(current, current))
            stack.pop()
            continue
        name, pin = driver
        instance = simulation.design.instances[name]
        if simulation.is_source(instance):
            if pin == 'Q_N':
                done[(tag, current)] = -cnf.variable('register:' + name)
            elif pin == 'Q':
                done[(tag, current)] = cnf.variable('register:' + name)
            else:
                done[(tag, current)] = cnf.variable('source:%s/%s' % (name, pin))
            stack.pop()
            continue
        cell = simulation.cells[instance.master]
        tree = simulation.compiled.get((cell.name, pin)) or compile_function(cell.functions[pin])
        inputs = function_pins(tree)
        missing = [instance.pins[input_pin] for input_pin in inputs if (tag, instance.pins[input_pin]) not in done]
        if missing:
            stack.extend(missing)
            continue
        pins = {input_pin: done[(tag, instance.pins[input_pin])] for input_pin in inputs}
        done[(tag, current)] = cnf.encode(tree, pins)
        stack.pop()
    return done[(tag, net)]


def nets_differ(old_sim, old_net, new_sim, new_net, solver):
    """True if some source values give the two nets different values."""
    import subprocess
    import tempfile
    cnf = Cnf()
    done = {}
    left = net_literal(cnf, old_sim, old_net, 'old', done)
    right = net_literal(cnf, new_sim, new_net, 'new', done)
    cnf.clauses += [[left, right], [-left, -right]]
    with tempfile.NamedTemporaryFile('w', suffix='.cnf', delete=False) as stream:
        stream.write(cnf.text())
        path = stream.name
    result = subprocess.run(solver + [path], capture_output=True, text=True)
    os.unlink(path)
    answer = result.stdout.split()
    if 'UNSATISFIABLE' in answer or answer[:1] == ['unsat']:
        return False
    if 'SATISFIABLE' in answer or answer[:1] == ['sat']:
        return True
    raise RuntimeError('the SAT solver gave no answer: ' + result.stdout + result.stderr)
