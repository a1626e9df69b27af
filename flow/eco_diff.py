#!/usr/bin/env python3
# Functional difference of two flat netlists, for a functional ECO on the old netlist's database

import argparse
import collections
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?<![\w.])(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|(?<![\w.])(direction|function|next_state|clocked_on|clock_gating_integrated_cell|clock_gate_enable_pin'
    r'|clock_gate_test_pin|clock_gate_clock_pin|clock_gate_out_pin|clock|state_function)\s*:\s*("[^"]*"|[^;\n]*)\s*;'
    r'|(?<![\w.])(ff|latch|statetable|ff_bank|latch_bank)\s*\(')


class CellType:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = None
        self.functions = {}
        self.inputs = []
        self.outputs = []
        self.icg = None
        self.clock_pins = set()
        self.sequential = None


def read_liberty(paths):
    raw = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt', errors='replace') as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1):
                if match.group(1) == 'cell':
                    cell = {'name': match.group(2), 'pins': {}, 'attributes': {}, 'sequential': None}
                    if match.group(2) in raw:
                        cell = None
                    else:
                        raw[match.group(2)] = cell
                    pin = None
                elif cell is not None:
                    pin = cell['pins'].setdefault(match.group(2), {'bus': match.group(1) == 'bus'})
            elif match.group(3):
                if cell is None:
                    continue
                value = match.group(4).strip().strip('"').strip()
                key = match.group(3)
                if key in ('next_state', 'clocked_on', 'clock_gating_integrated_cell'):
                    cell['attributes'][key] = value
                elif pin is not None:
                    pin[key] = value
            elif match.group(5) and cell is not None:
                cell['sequential'] = match.group(5)
                pin = None
    types = {}
    for name, cell in raw.items():
        types[name] = classify_cell(cell)
    return types


def classify_cell(cell):
    cell_type = CellType(cell['name'])
    for pin_name, pin in cell['pins'].items():
        direction = pin.get('direction')
        if direction not in ('input', 'output', 'internal'):
            continue
        cell_type.pins[pin_name] = pin
        if direction == 'input':
            cell_type.inputs.append(pin_name)
            if pin.get('clock') == 'true' or pin.get('clock_gate_clock_pin') == 'true':
                cell_type.clock_pins.add(pin_name)
        elif direction == 'output':
            cell_type.outputs.append(pin_name)
    cell_type.inputs.sort()
    cell_type.outputs.sort()
    attributes = cell['attributes']
    if 'clock_gating_integrated_cell' in attributes:
        roles = {}
        for pin_name, pin in cell_type.pins.items():
            for role in ('clock', 'enable', 'test', 'out'):
                if pin.get('clock_gate_%s_pin' % role) == 'true':
                    roles[role] = pin_name
        cell_type.kind = 'icg'
        cell_type.icg = roles
        return cell_type
    if cell['sequential']:
        cell_type.kind = 'sequential'
        cell_type.sequential = (cell['sequential'], attributes.get('next_state'), attributes.get('clocked_on'))
        return cell_type
    functions = {pin: cell_type.pins[pin].get('function') for pin in cell_type.outputs}
    if cell_type.outputs and all(function is None for function in functions.values()) and cell_type.clock_pins:
        cell_type.kind = 'macro'
        return cell_type
    cell_type.kind = 'comb'
    cell_type.functions = functions
    return cell_type


def setup_flop(cell_type):
    group, next_state, clocked_on = cell_type.sequential
    if group != 'ff' or next_state is None or clocked_on is None:
        fail('cell %s: sequential group %s is not supported' % (cell_type.name, group))
    data = next_state.lstrip('!').strip()
    if data not in cell_type.inputs or clocked_on not in cell_type.inputs:
        fail('cell %s: next_state "%s" or clocked_on "%s" is not a single input pin'
             % (cell_type.name, next_state, clocked_on))
    if len(cell_type.outputs) != 1 or len(cell_type.inputs) != 2:
        fail('cell %s: only flops with one data input and one output are supported' % cell_type.name)
    cell_type.kind = 'flop'
    cell_type.flop = {'data': data, 'clock': clocked_on, 'out': cell_type.outputs[0]}


# Boolean functions as truth tables

def parse_function(text, inputs, cell_name):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = [0]
    size = len(inputs)
    full = (1 << (1 << size)) - 1
    patterns = {}
    for index, pin in enumerate(inputs):
        value = 0
        for row in range(1 << size):
            if row >> index & 1:
                value |= 1 << row
        patterns[pin] = value

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == '!':
            return full ^ primary()
        if token == '(':
            value = disjunction()
            if take() != ')':
                fail('cell %s: unbalanced function "%s"' % (cell_name, text))
        elif token == '1':
            value = full
        elif token == '0':
            value = 0
        elif token in patterns:
            value = patterns[token]
        else:
            fail('cell %s: unknown name %s in function "%s"' % (cell_name, token, text))
        while peek() == "'":
            take()
            value = full ^ value
        return value

    def exclusive():
        value = primary()
        while peek() == '^':
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ('+', '|'):
            take()
            value |= conjunction()
        return value

    value = disjunction()
    if peek() is not None:
        fail('cell %s: unparsed function "%s"' % (cell_name, text))
    return value


def isop(lower, upper, size):
    # Minato-Morreale cover with lower <= f <= upper; cubes are tuples of (variable, polarity)
    full = (1 << (1 << size)) - 1
    if lower == 0:
        return [], 0
    if upper == full:
        return [()], full
    variable = None
    for index in range(size - 1, -1, -1):
        shift = 1 << index
        mask = VARIABLE_MASKS[size][index]
        if (lower & mask) >> shift != lower & (full ^ mask) or (upper & mask) >> shift != upper & (full ^ mask):
            variable = index
            break
    shift = 1 << variable
    mask = VARIABLE_MASKS[size][variable]
    inverse = full ^ mask

    def cofactors(value):
        low = value & inverse
        high = (value & mask) >> shift
        return low | low << shift, high | high << shift

    lower0, lower1 = cofactors(lower)
    upper0, upper1 = cofactors(upper)
    cover0, function0 = isop(lower0 & (full ^ upper1), upper0, size)
    cover1, function1 = isop(lower1 & (full ^ upper0), upper1, size)
    rest_lower = (lower0 & (full ^ function0)) | (lower1 & (full ^ function1))
    cover_rest, function_rest = isop(rest_lower, upper0 & upper1, size)
    function = (function0 & inverse) | (function1 & mask) | function_rest
    cover = [cube + ((variable, 0),) for cube in cover0] + [cube + ((variable, 1),) for cube in cover1] + cover_rest
    return cover, function


VARIABLE_MASKS = {}


def variable_masks(size):
    if size not in VARIABLE_MASKS:
        masks = []
        for index in range(size):
            value = 0
            for row in range(1 << size):
                if row >> index & 1:
                    value |= 1 << row
            masks.append(value)
        VARIABLE_MASKS[size] = masks
    return VARIABLE_MASKS[size]


def cover_of(table, size):
    variable_masks(size)
    full = (1 << (1 << size)) - 1
    positive, check = isop(table, table, size)
    negative, check_negative = isop(full ^ table, full ^ table, size)
    if check != table or check_negative != full ^ table:
        fail('internal: cover does not match its truth table')
    cost = sum(len(cube) for cube in positive)
    negative_cost = sum(len(cube) for cube in negative)
    if negative_cost < cost:
        return negative, True
    return positive, False


# AIG with structural hashing

class Aig:
    def __init__(self):
        self.nodes = [None]
        self.table = {}
        self.leaves = {}
        self.leaf_names = {}

    def leaf(self, key):
        literal = self.leaves.get(key)
        if literal is None:
            literal = 2 * len(self.nodes)
            self.nodes.append(None)
            self.leaves[key] = literal
            self.leaf_names[literal >> 1] = key
        return literal

    def conjoin(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0:
            return 0
        if left == 1:
            return right
        if left == right:
            return left
        if left ^ 1 == right:
            return 0
        key = (left, right)
        literal = self.table.get(key)
        if literal is None:
            literal = 2 * len(self.nodes)
            self.nodes.append(key)
            self.table[key] = literal
        return literal

    def build(self, cover, negate, literals):
        result = 0
        for cube in cover:
            term = 1
            for variable, polarity in cube:
                term = self.conjoin(term, literals[variable] ^ (1 - polarity))
            result = self.conjoin(result ^ 1, term ^ 1) ^ 1
        return result ^ 1 if negate else result


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xXzZ]+|\d+|[()\[\]{}.,;:=]|\S")
CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_bits = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def error(self, index, message):
        offset = 0
        for count, match in enumerate(VERILOG_TOKEN.finditer(self.text)):
            if count == index:
                offset = match.start()
                break
        line = self.text.count('\n', 0, offset) + 1
        text = self.text.splitlines()[line - 1] if self.text else ''
        fail('%s:%d: %s: %s' % (self.path, line, message, text.strip()[:160]))

    def parse(self):
        with open(self.path) as handle:
            text = handle.read()
        self.text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
        self.text = re.sub(r'//[^\n]*', '', self.text)
        tokens = VERILOG_TOKEN.findall(self.text)
        self.tokens = tokens
        index = 0
        count = len(tokens)
        declarations = []
        statements = []

        def expect(position, token):
            if position >= count or tokens[position] != token:
                self.error(position, 'expected "%s"' % token)
            return position + 1

        def name_at(position):
            if position >= count:
                self.error(position, 'unexpected end of file')
            token = tokens[position]
            if token.startswith('\\'):
                return token[1:], position + 1
            if re.fullmatch(r'[A-Za-z_][\w$]*', token):
                return token, position + 1
            self.error(position, 'expected a name, found "%s"' % token)

        def number_at(position):
            if position >= count or not tokens[position].isdigit():
                self.error(position, 'expected a number')
            return int(tokens[position]), position + 1

        def expression_at(position):
            start = position
            if tokens[position] == '{':
                parts = []
                position += 1
                while True:
                    part, position = expression_at(position)
                    parts.append(part)
                    if tokens[position] == ',':
                        position += 1
                        continue
                    position = expect(position, '}')
                    break
                return ('concat', parts, start), position
            if re.fullmatch(r"\d+'[bB][01]+", tokens[position]):
                return ('const', tokens[position], start), position + 1
            if "'" in tokens[position]:
                self.error(position, 'constant "%s" is not supported' % tokens[position])
            name, position = name_at(position)
            if position < count and tokens[position] == '[':
                high, position = number_at(position + 1)
                low = high
                if tokens[position] == ':':
                    low, position = number_at(position + 1)
                position = expect(position, ']')
                return ('select', name, high, low, start), position
            return ('name', name, start), position

        if tokens[:1] != ['module']:
            self.error(0, 'expected "module"')
        self.module, index = name_at(1)
        index = expect(index, '(')
        while tokens[index] != ')':
            _, index = name_at(index)
            if tokens[index] == ',':
                index += 1
        index = expect(expect(index, ')'), ';')
        while index < count:
            token = tokens[index]
            start = index
            if token == 'endmodule':
                index += 1
                if index != count:
                    self.error(index, 'text after endmodule')
                break
            if token in ('input', 'output', 'wire'):
                index += 1
                width = None
                if tokens[index] == '[':
                    high, index = number_at(index + 1)
                    index = expect(index, ':')
                    low, index = number_at(index)
                    index = expect(index, ']')
                    width = (high, low)
                while True:
                    name, index = name_at(index)
                    declarations.append((token, name, width, start))
                    if tokens[index] == ',':
                        index += 1
                        continue
                    index = expect(index, ';')
                    break
                continue
            if token == 'assign':
                left, index = expression_at(index + 1)
                index = expect(index, '=')
                right, index = expression_at(index)
                index = expect(index, ';')
                statements.append(('assign', left, right, start))
                continue
            master, index = name_at(index)
            instance, index = name_at(index)
            index = expect(index, '(')
            connections = {}
            while tokens[index] != ')':
                index = expect(index, '.')
                pin, index = name_at(index)
                index = expect(index, '(')
                if tokens[index] == ')':
                    connections[pin] = None
                else:
                    connections[pin], index = expression_at(index)
                index = expect(index, ')')
                if tokens[index] == ',':
                    index += 1
                elif tokens[index] != ')':
                    self.error(index, 'expected "," or ")"')
            index = expect(expect(index, ')'), ';')
            statements.append(('instance', master, instance, connections, start))
        else:
            self.error(count - 1, 'missing endmodule')

        scalars = set()
        for kind, name, width, start in declarations:
            if width is not None:
                previous = self.vectors.get(name)
                if previous is not None and previous != width:
                    self.error(start, 'conflicting ranges for %s' % name)
                self.vectors[name] = width
            else:
                scalars.add(name)
            if kind in ('input', 'output'):
                if name in self.ports and self.ports[name] != kind:
                    self.error(start, 'port %s declared twice' % name)
                self.ports[name] = kind
        for name in scalars & set(self.vectors):
            fail('%s: %s is declared both as a scalar and as a vector' % (self.path, name))
        self.declared = scalars | set(self.vectors)
        for name in self.ports:
            self.port_bits[name] = self.bits(('name', name, 0))
        for statement in statements:
            if statement[0] == 'assign':
                left = self.bits(statement[1])
                right = self.bits(statement[2])
                if len(left) != len(right):
                    self.error(statement[3], 'assignment widths differ')
                self.assigns.extend(zip(left, right))
            else:
                _, master, instance, connections, start = statement
                if instance in self.instances:
                    self.error(start, 'instance %s appears twice' % instance)
                bits = {pin: ([] if expression is None else self.bits(expression))
                        for pin, expression in connections.items()}
                self.instances[instance] = (master, bits, start)
        del self.tokens

    def bits(self, expression):
        kind = expression[0]
        if kind == 'concat':
            result = []
            for part in expression[1]:
                result.extend(self.bits(part))
            return result
        if kind == 'const':
            width, value = expression[1].split("'")
            digits = value[1:]
            width = int(width)
            if len(digits) != width:
                self.error(expression[2], 'constant width does not match its digits')
            return ["1'b" + digit for digit in digits]
        if kind == 'select':
            _, name, high, low, start = expression
            if name not in self.vectors:
                self.error(start, 'bit select of %s, which is not a vector' % name)
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        name, start = expression[1], expression[2]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        if name not in self.declared:
            self.error(start, 'net %s is not declared' % name)
        return [name]


# Design view of one netlist

class Design:
    def __init__(self, netlist, types, aig):
        self.netlist = netlist
        self.types = types
        self.aig = aig
        self.driver = {}
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.ties = {}
        self.combinational = {}
        self.literal = {}
        self.setup()

    def drive(self, net, source):
        if net in CONSTANT_NETS:
            fail('%s: constant %s is driven' % (self.netlist.path, net))
        if net in self.driver:
            fail('%s: net %s has two drivers (%s and %s)' % (self.netlist.path, net, self.driver[net], source))
        self.driver[net] = source

    def setup(self):
        netlist = self.netlist
        for port, direction in netlist.ports.items():
            if direction == 'input':
                for net in netlist.port_bits[port]:
                    self.drive(net, ('port', net))
        for left, right in netlist.assigns:
            self.drive(left, ('alias', right))
        for instance, (master, connections, start) in sorted(netlist.instances.items()):
            cell_type = self.types.get(master)
            if cell_type is None:
                netlist.error(start, 'cell %s has no Liberty model' % master)
            if cell_type.kind == 'sequential':
                setup_flop(cell_type)
            for pin, bits in connections.items():
                if pin not in cell_type.pins:
                    netlist.error(start, 'cell %s has no pin %s' % (master, pin))
                if not cell_type.pins[pin].get('bus') and len(bits) > 1:
                    netlist.error(start, 'scalar pin %s of %s gets %d bits' % (pin, master, len(bits)))
            for pin in cell_type.outputs:
                bits = connections.get(pin, [])
                for position, net in enumerate(bits):
                    self.drive(net, ('cell', instance, pin, len(bits) - 1 - position))
            if cell_type.kind == 'flop':
                for pin in cell_type.inputs:
                    if len(connections.get(pin, [])) != 1:
                        netlist.error(start, 'flop %s has pin %s unconnected' % (instance, pin))
                self.flops[instance] = (master, connections)
            elif cell_type.kind == 'icg':
                for pin in cell_type.inputs:
                    if len(connections.get(pin, [])) != 1:
                        netlist.error(start, 'clock gate %s has pin %s unconnected' % (instance, pin))
                self.gates[instance] = (master, connections)
            elif cell_type.kind == 'macro':
                self.macros[instance] = (master, connections)
            else:
                for pin in cell_type.inputs:
                    if len(connections.get(pin, [])) != 1:
                        netlist.error(start, 'cell %s has input %s unconnected' % (instance, pin))
                for pin in cell_type.outputs:
                    if cell_type.functions.get(pin) is None:
                        netlist.error(start, 'cell %s has no function on output %s' % (master, pin))
                if not cell_type.inputs:
                    self.ties[instance] = (master, connections)
                self.combinational[instance] = (master, connections)

    def resolve(self, net):
        seen = 0
        while True:
            if net in CONSTANT_NETS:
                return net, ('const', CONSTANT_NETS[net])
            source = self.driver.get(net)
            if source is None:
                fail('%s: net %s has no driver' % (self.netlist.path, net))
            if source[0] != 'alias':
                return net, source
            net = source[1]
            seen += 1
            if seen > 1000:
                fail('%s: assignment loop at %s' % (self.netlist.path, net))

    def leaf_key(self, net, source):
        # Names shared by both netlists, so that their cones meet at the same AIG inputs
        kind = source[0]
        if kind == 'port':
            return ('port', source[1])
        if kind == 'const':
            return None
        instance, pin, bit = source[1], source[2], source[3]
        master, connections = self.instance(instance)
        cell_type = self.types[master]
        if cell_type.kind == 'flop':
            return ('register', instance)
        if cell_type.kind == 'icg':
            return ('gate', '%s/%s' % (instance, pin))
        if cell_type.kind == 'macro':
            return ('macro', pin_name(instance, pin, bit, cell_type))
        return None

    def instance(self, instance):
        master, connections, _ = self.netlist.instances[instance]
        return master, connections

    def net_literal(self, net):
        cached = self.literal.get(net)
        if cached is not None:
            return cached
        stack = [(net, False)]
        on_stack = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.literal:
                continue
            resolved, source = self.resolve(current)
            if source[0] == 'const':
                self.literal[current] = source[1]
                continue
            key = self.leaf_key(resolved, source)
            if key is not None:
                self.literal[current] = self.aig.leaf(key)
                continue
            instance, pin = source[1], source[2]
            master, connections = self.instance(instance)
            cell_type = self.types[master]
            inputs = [connections[name][0] for name in cell_type.inputs]
            if not expanded:
                if current in on_stack:
                    fail('%s: combinational loop through %s' % (self.netlist.path, current))
                on_stack.add(current)
                stack.append((current, True))
                for name in inputs:
                    if name not in self.literal:
                        if name in on_stack:
                            fail('%s: combinational loop through %s' % (self.netlist.path, name))
                        stack.append((name, False))
                continue
            on_stack.discard(current)
            literals = [self.literal[name] for name in inputs]
            cover, negate = cell_cover(cell_type, pin)
            self.literal[current] = self.aig.build(cover, negate, literals)
        return self.literal[net]

    def clock_path(self, net):
        gates = []
        inverted = 0
        for _ in range(1000):
            resolved, source = self.resolve(net)
            if source[0] == 'port':
                return source[1], inverted, tuple(gates)
            if source[0] != 'cell':
                fail('%s: clock net %s is driven by a constant' % (self.netlist.path, net))
            instance = source[1]
            master, connections = self.instance(instance)
            cell_type = self.types[master]
            if cell_type.kind == 'icg':
                gates.append(instance)
                net = connections[cell_type.icg['clock']][0]
                continue
            if cell_type.kind == 'comb' and len(cell_type.inputs) == 1:
                table = truth_table(cell_type, source[2])
                if table in (1, 2):
                    inverted ^= table == 1
                    net = connections[cell_type.inputs[0]][0]
                    continue
            fail('%s: clock net %s is driven by %s (%s), not a buffer, inverter or clock gate'
                 % (self.netlist.path, net, instance, master))
        fail('%s: clock path of %s does not end' % (self.netlist.path, net))


def pin_name(instance, pin, bit, cell_type):
    if cell_type.pins[pin].get('bus'):
        return '%s/%s[%d]' % (instance, pin, bit)
    return '%s/%s' % (instance, pin)


TABLES = {}
COVERS = {}


def truth_table(cell_type, pin):
    key = (cell_type.name, pin)
    if key not in TABLES:
        TABLES[key] = parse_function(cell_type.functions[pin], cell_type.inputs, cell_type.name)
    return TABLES[key]


def cell_cover(cell_type, pin):
    key = (cell_type.name, pin)
    if key not in COVERS:
        COVERS[key] = cover_of(truth_table(cell_type, pin), len(cell_type.inputs))
    return COVERS[key]


# Compare points

def compare_points(design):
    points = {}
    types = design.types
    for instance, (master, connections) in design.flops.items():
        points[('register', instance)] = connections[types[master].flop['data']][0]
    netlist = design.netlist
    for port, direction in netlist.ports.items():
        if direction == 'output':
            for net in netlist.port_bits[port]:
                points[('port', net)] = net
    for instance, (master, connections) in design.macros.items():
        cell_type = types[master]
        for pin in cell_type.inputs:
            if pin in cell_type.clock_pins:
                continue
            bits = connections.get(pin, [])
            if not bits:
                fail('%s: macro %s has input %s unconnected' % (netlist.path, instance, pin))
            for position, net in enumerate(bits):
                points[('macro_pin', pin_name(instance, pin, len(bits) - 1 - position, cell_type))] = net
    for instance, (master, connections) in design.gates.items():
        roles = types[master].icg
        for role in ('enable', 'test'):
            pin = roles.get(role)
            if pin is not None:
                points[('gate_enable', '%s/%s' % (instance, pin))] = connections[pin][0]
    return points


def clock_pins(design):
    pins = {}
    for instance, (master, connections) in design.flops.items():
        pins[instance] = (master, design.types[master].flop['clock'], connections)
    for instance, (master, connections) in design.gates.items():
        pins[instance] = (master, design.types[master].icg['clock'], connections)
    for instance, (master, connections) in design.macros.items():
        clocks = sorted(design.types[master].clock_pins)
        pins[instance] = (master, clocks[0] if clocks else None, connections)
    return pins


# AIGER and ABC

def write_aiger(aig, outputs, path):
    # Inputs first, then AND nodes in creation order, which is topological
    used = set()
    stack = [literal >> 1 for literal in outputs]
    while stack:
        variable = stack.pop()
        if variable == 0 or variable in used:
            continue
        used.add(variable)
        node = aig.nodes[variable]
        if node is not None:
            stack.append(node[0] >> 1)
            stack.append(node[1] >> 1)
    inputs = sorted(variable for variable in used if aig.nodes[variable] is None)
    ands = sorted(variable for variable in used if aig.nodes[variable] is not None)
    index = {0: 0}
    for position, variable in enumerate(inputs):
        index[variable] = position + 1
    for position, variable in enumerate(ands):
        index[variable] = len(inputs) + position + 1

    def mapped(literal):
        return 2 * index[literal >> 1] + (literal & 1)

    with open(path, 'wb') as handle:
        handle.write(('aig %d %d 0 %d %d\n' % (len(inputs) + len(ands), len(inputs), len(outputs), len(ands)))
                     .encode())
        handle.write(''.join('%d\n' % mapped(literal) for literal in outputs).encode())
        body = bytearray()
        for variable in ands:
            left, right = (mapped(literal) for literal in aig.nodes[variable])
            if left < right:
                left, right = right, left
            output = 2 * index[variable]
            for delta in (output - left, left - right):
                while delta >= 0x80:
                    body.append(delta & 0x7f | 0x80)
                    delta >>= 7
                body.append(delta)
        handle.write(bytes(body))
    return len(inputs), len(ands)


def read_aiger_outputs(path):
    with open(path, 'rb') as handle:
        header = handle.readline().split()
        if header[0] != b'aig':
            fail('ABC wrote %s in an unexpected format' % path)
        count_inputs, count_latches, count_outputs = int(header[2]), int(header[3]), int(header[4])
        if count_latches:
            fail('ABC wrote latches into %s' % path)
        return [int(handle.readline()) for _ in range(count_outputs)]


def run_abc(aig, outputs, folder, conflicts, log):
    source = os.path.join(folder, 'miter.aig')
    result = os.path.join(folder, 'swept.aig')
    count_inputs, count_ands = write_aiger(aig, outputs, source)
    script = '&r %s; &fraig -x -C %d; &w %s' % (source, conflicts, result)
    started = time.time()
    process = subprocess.run(['yosys-abc', '-c', script], capture_output=True, text=True)
    with open(os.path.join(folder, 'abc.log'), 'a') as handle:
        handle.write('$ yosys-abc -c "%s"\n%s%s' % (script, process.stdout, process.stderr))
    if process.returncode != 0 or not os.path.exists(result):
        fail('yosys-abc failed (see %s)' % os.path.join(folder, 'abc.log'))
    swept = read_aiger_outputs(result)
    if len(swept) != len(outputs):
        fail('ABC returned %d outputs for %d' % (len(swept), len(outputs)))
    log.append('ABC &fraig -x -C %d: %d inputs, %d AND nodes, %d outputs, %.1f s'
               % (conflicts, count_inputs, count_ands, len(outputs), time.time() - started))
    return swept


def exclusive_or(aig, left, right):
    return aig.conjoin(aig.conjoin(left, right ^ 1) ^ 1, aig.conjoin(left ^ 1, right) ^ 1) ^ 1


def prove_pairs(aig, pairs, folder, log):
    if not pairs:
        return []
    commands = []
    for position, (left, right) in enumerate(pairs):
        path = os.path.join(folder, 'pair%d.aig' % position)
        write_aiger(aig, [exclusive_or(aig, left, right)], path)
        commands.append('&r %s; &put; iprove' % path)
    script = '; '.join(commands)
    started = time.time()
    try:
        process = subprocess.run(['yosys-abc', '-c', script], capture_output=True, text=True, timeout=900)
        output = process.stdout
    except subprocess.TimeoutExpired:
        log.append('ABC iprove timed out on %d pairs, all taken as undecided' % len(pairs))
        return ['UNDECIDED'] * len(pairs)
    with open(os.path.join(folder, 'abc.log'), 'a') as handle:
        handle.write('$ yosys-abc -c "%s"\n%s%s' % (script, output, process.stderr))
    verdicts = re.findall(r'^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b', output, re.M)
    if process.returncode != 0 or len(verdicts) != len(pairs):
        fail('yosys-abc iprove gave %d verdicts for %d miters (see %s)'
             % (len(verdicts), len(pairs), os.path.join(folder, 'abc.log')))
    log.append('ABC iprove: %d miters, %.1f s' % (len(pairs), time.time() - started))
    return verdicts


def simulate(aig, words, seed):
    # Random patterns, used only to show a difference, never to accept an equality
    generator = random.Random(seed)
    width = 64 * words
    full = (1 << width) - 1
    values = [0] * len(aig.nodes)
    for variable, node in enumerate(aig.nodes):
        if variable == 0:
            continue
        if node is None:
            values[variable] = generator.getrandbits(width)
        else:
            left, right = node
            values[variable] = ((values[left >> 1] ^ (full if left & 1 else 0))
                                & (values[right >> 1] ^ (full if right & 1 else 0)))
    return values, full


def literal_value(values, full, literal):
    return values[literal >> 1] ^ (full if literal & 1 else 0)


# Outputs

def write_table(path, header, rows):
    with open(path, 'w') as handle:
        handle.write('\t'.join(header) + '\n')
        for row in rows:
            handle.write('\t'.join(str(field) for field in row) + '\n')


def family(master):
    return re.sub(r'x[\dp]+f?$', '', master.split('_')[0])


def main():
    parser = argparse.ArgumentParser(description='Functional difference of two flat netlists for an ECO')
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--db-cells', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--conflicts', type=int, default=20000)
    parser.add_argument('--expect-equal', action='store_true',
                        help='fail unless every compare point is proven equal and none is new')
    arguments = parser.parse_args()
    started = time.time()
    log = []

    types = read_liberty(arguments.liberty)
    log.append('Liberty: %d cells from %d files, %.1f s' % (len(types), len(arguments.liberty), time.time() - started))
    old_netlist = Netlist(arguments.old)
    new_netlist = Netlist(arguments.new)
    log.append('netlists: %d and %d instances, %.1f s'
               % (len(old_netlist.instances), len(new_netlist.instances), time.time() - started))

    database = {}
    with open(arguments.db_cells) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line:
                continue
            fields = line.split('\t')
            if len(fields) != 2 or not fields[0] or not fields[1]:
                fail('%s:%d: expected instance<TAB>master: %s' % (arguments.db_cells, number, line[:120]))
            if fields[0] in database:
                fail('%s:%d: instance %s listed twice' % (arguments.db_cells, number, fields[0]))
            database[fields[0]] = fields[1]

    aig = Aig()
    old = Design(old_netlist, types, aig)
    new = Design(new_netlist, types, aig)
    if set(old_netlist.ports.items()) != set(new_netlist.ports.items()):
        fail('the two netlists have different ports')
    for port in old_netlist.ports:
        if old_netlist.port_bits[port] != new_netlist.port_bits[port]:
            fail('port %s has different bits in the two netlists' % port)

    # Sequential elements and their clocks
    old_clocks = clock_pins(old)
    new_clocks = clock_pins(new)
    for instance in sorted(old_clocks):
        if instance not in new_clocks:
            fail('%s of the old netlist is missing from the new one' % instance)
    new_flops = []
    for instance in sorted(new_clocks):
        master, pin, connections = new_clocks[instance]
        path = new.clock_path(connections[pin][0]) if pin else None
        if instance not in old_clocks:
            if instance not in new.flops:
                fail('new clock gate or macro %s is not supported' % instance)
            if path[2]:
                fail('new flop %s is clocked through clock gate %s; it must sit on an ungated clock'
                     % (instance, path[2][0]))
            if path[1]:
                fail('new flop %s has an inverted clock, which is not supported' % instance)
            new_flops.append((instance, path[0]))
            continue
        old_master, old_pin, old_connections = old_clocks[instance]
        if old_master != master:
            fail('%s changes master from %s to %s, which is not supported' % (instance, old_master, master))
        old_path = old.clock_path(old_connections[old_pin][0]) if old_pin else None
        if old_path != path:
            fail('%s changes clock from %s to %s, which is not supported' % (instance, old_path, path))
    log.append('clocks of %d sequential cells checked, %.1f s' % (len(new_clocks), time.time() - started))

    # Structural pass
    old_points = compare_points(old)
    new_points = compare_points(new)
    for point in sorted(old_points):
        if point not in new_points:
            fail('compare point %s %s of the old netlist is missing from the new one' % point)
    old_literals = {point: old.net_literal(net) for point, net in sorted(old_points.items())}
    new_literals = {point: new.net_literal(net) for point, net in sorted(new_points.items())}
    structural = [point for point in old_points if old_literals[point] == new_literals[point]]
    open_points = sorted(point for point in old_points if old_literals[point] != new_literals[point])
    added_points = sorted(point for point in new_points if point not in old_points)
    log.append('structural hashing: %d of %d points equal, %d open, %d new, %d AIG nodes, %.1f s'
               % (len(structural), len(old_points), len(open_points), len(added_points), len(aig.nodes),
                  time.time() - started))

    # Cells of the old netlist that the database still holds, with unchanged function
    reusable = []
    for instance, (master, connections) in sorted(old.combinational.items()):
        if instance in old.ties or instance not in database:
            continue
        cell_type = types[master]
        database_type = types.get(database[instance])
        if database_type is None or database_type.kind != 'comb' or database_type.inputs != cell_type.inputs:
            continue
        for pin in cell_type.outputs:
            bits = connections.get(pin, [])
            if len(bits) != 1 or database_type.functions.get(pin) is None:
                continue
            if truth_table(database_type, pin) != truth_table(cell_type, pin):
                continue
            reusable.append(('%s/%s' % (instance, pin), old.net_literal(bits[0])))

    # Full cones in the new netlist, down to registers, ports, ties, macros and clock gates
    def cone_nets(net):
        nets = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            resolved, source = new.resolve(current)
            if source[0] != 'cell' or new.leaf_key(resolved, source) is not None:
                continue
            instance = source[1]
            if instance in new.ties:
                continue
            nets.append(resolved)
            master, connections = new.instance(instance)
            for pin in types[master].inputs:
                stack.append(connections[pin][0])
        return nets

    candidate_nets = set()
    for point in open_points + added_points:
        candidate_nets.update(cone_nets(new_points[point]))
    candidate_nets = sorted(candidate_nets)

    # One ABC run: point pairs, cone nets and reusable cells as outputs of one AIG
    outputs = []
    for point in open_points:
        outputs.extend((old_literals[point], new_literals[point]))
    net_base = len(outputs)
    outputs.extend(new.net_literal(net) for net in candidate_nets)
    cell_base = len(outputs)
    outputs.extend(literal for _, literal in reusable)
    os.makedirs(arguments.out, exist_ok=True)
    work = os.path.join(arguments.out, 'abc')
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    swept = run_abc(aig, outputs, work, arguments.conflicts, log) if outputs else []

    # Points left unmerged get a miter each and ABC iprove, which settles them either way
    values, full = simulate(aig, 8, 1)
    unmerged = [point for position, point in enumerate(open_points) if swept[2 * position] != swept[2 * position + 1]]
    proven = len(open_points) - len(unmerged)
    verdicts = prove_pairs(aig, [(old_literals[point], new_literals[point]) for point in unmerged], work, log)
    differing = []
    undecided = []
    for point, verdict in zip(unmerged, verdicts):
        if verdict == 'UNSATISFIABLE':
            proven += 1
        elif verdict == 'SATISFIABLE':
            differing.append(point)
        else:
            undecided.append(point)
    log.append('SAT sweeping and iprove: %d open points proven equal, %d proven different, %d undecided'
               % (proven, len(differing), len(undecided)))

    # Proven equal nets and the reusable old cells behind them
    class_cells = collections.defaultdict(list)
    for position, (name, literal) in enumerate(reusable):
        class_cells[swept[cell_base + position]].append(name)
    structural_cells = collections.defaultdict(list)
    for name, literal in reusable:
        structural_cells[literal].append(name)
    def nearest(net, names):
        # Prefer an old cell of the same module as the new net's driver, so that the wire stays local
        scope = new.resolve(net)[1][1].rsplit('.', 1)[0]
        return min(set(names), key=lambda name: (name.split('/')[0].rsplit('.', 1)[0] != scope, name))

    reuse = {}
    for position, net in enumerate(candidate_nets):
        names = class_cells.get(swept[net_base + position], []) + structural_cells.get(new.net_literal(net), [])
        if names:
            reuse[net] = nearest(net, names)

    # Cones after reuse
    report_points = sorted(differing + undecided) + added_points

    def cut_cones(reuse):
        added_cells = {}
        leaves = {}
        cone_sizes = {}
        roots = []
        for point in report_points:
            root = new_points[point]
            full_size = len({new.resolve(net)[1][1] for net in cone_nets(root)})
            cells = set()
            stack = [root]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                resolved, source = new.resolve(current)
                key = new.leaf_key(resolved, source) if source[0] != 'const' else None
                if source[0] == 'const':
                    leaves[current] = ('tie', str(source[1]))
                    continue
                if source[0] == 'port':
                    leaves[current] = ('port', source[1])
                    continue
                instance = source[1]
                if key is not None:
                    if key[0] == 'register' and instance not in old.flops:
                        cells.add(instance)
                        continue
                    leaves[current] = (key[0], instance if key[0] == 'register' else key[1])
                    continue
                if instance in new.ties:
                    leaves[current] = ('tie', str(new.net_literal(resolved)))
                    continue
                if resolved in reuse:
                    leaves[current] = ('cell', reuse[resolved])
                    continue
                cells.add(instance)
                master, connections = new.instance(instance)
                for pin in types[master].inputs:
                    stack.append(connections[pin][0])
            for instance in cells:
                added_cells[instance] = True
            cone_sizes[point] = (full_size, len([cell for cell in cells if cell in new.combinational]))
            if point in old_points:
                roots.append((point[0], point[1], new.resolve(root)[0]))
        return added_cells, leaves, cone_sizes, roots

    # Second chance for cone nets that simulate like a reusable old cell but were left unmerged
    added_cells, leaves, cone_sizes, roots = cut_cones(reuse)
    signatures = collections.defaultdict(list)
    for name, literal in reusable:
        signatures[literal_value(values, full, literal)].append((name, literal))
    trials = []
    for instance in sorted(added_cells):
        if instance not in new.combinational:
            continue
        master, connections = new.instance(instance)
        for pin in types[master].outputs:
            for net in connections.get(pin, []):
                literal = new.net_literal(net)
                for name, old_literal in sorted(signatures.get(literal_value(values, full, literal), []))[:3]:
                    trials.append((net, name, literal, old_literal))
    if trials:
        verdicts = prove_pairs(aig, [(literal, old_literal) for _, _, literal, old_literal in trials], work, log)
        proven_names = collections.defaultdict(list)
        for (net, name, _, _), verdict in zip(trials, verdicts):
            if verdict == 'UNSATISFIABLE':
                proven_names[net].append(name)
        for net, names in proven_names.items():
            reuse[net] = nearest(net, names)
        log.append('second chance: %d trials, %d nets reused'
                   % (len(trials), sum(1 for verdict in verdicts if verdict == 'UNSATISFIABLE')))
        added_cells, leaves, cone_sizes, roots = cut_cones(reuse)

    flop_clocks = dict(new_flops)
    for instance, _ in new_flops:
        added_cells[instance] = True
    for instance in list(added_cells):
        if instance in new.flops and instance not in flop_clocks:
            fail('internal: old flop %s selected for addition' % instance)

    # Nets read by added cells and not driven by one
    added_outputs = set()
    for instance in added_cells:
        master, connections = new.instance(instance)
        for pin in types[master].outputs:
            added_outputs.update(connections.get(pin, []))
    cell_rows = []
    for instance in sorted(added_cells):
        master, connections = new.instance(instance)
        cell_type = types[master]
        fields = []
        for pin in sorted(connections):
            bits = connections[pin]
            if instance in flop_clocks and pin == cell_type.flop['clock']:
                fields.append('%s=@clock:%s' % (pin, flop_clocks[instance]))
                continue
            for net in bits:
                fields.append('%s=%s' % (pin, net))
                if pin in cell_type.inputs and new.resolve(net)[0] not in added_outputs and net not in leaves:
                    fail('internal: input %s of added cell %s reads %s, which has no source' % (pin, instance, net))
        cell_rows.append((instance, master, ' '.join(fields)))
    leaf_rows = sorted((net, kind, source) for net, (kind, source) in leaves.items()
                       if new.resolve(net)[0] not in added_outputs)
    for net, kind, source in leaf_rows:
        if kind in ('register', 'macro', 'gate', 'cell'):
            instance = source.split('/')[0] if kind != 'register' else source
            if instance not in database:
                fail('leaf %s needs %s, which the database cell list does not hold' % (net, instance))

    point_rows = []
    for point in report_points:
        reason = 'new' if point in added_points else 'differs'
        point_rows.append((point[0], point[1], reason, cone_sizes[point][1]))
    point_rows.sort()
    write_table(os.path.join(arguments.out, 'points.tsv'), ('kind', 'name', 'reason', 'cone_cells'), point_rows)
    write_table(os.path.join(arguments.out, 'cells.tsv'), ('instance', 'master', 'connections'), cell_rows)
    write_table(os.path.join(arguments.out, 'leaves.tsv'), ('net', 'kind', 'source'), leaf_rows)
    write_table(os.path.join(arguments.out, 'roots.tsv'), ('kind', 'name', 'net'), sorted(roots))

    # Summary
    lines = ['Compare points: %d in the old netlist, %d in the new one' % (len(old_points), len(new_points))]
    kinds = collections.Counter((row[0], row[2]) for row in point_rows)
    for kind in ('register', 'port', 'macro_pin', 'gate_enable'):
        total = sum(1 for point in new_points if point[0] == kind)
        lines.append('  %-12s %6d checked, %d differs, %d new' % (kind, total, kinds[(kind, 'differs')],
                                                                  kinds[(kind, 'new')]))
    lines.append('  equal by structure %d, equal by SAT %d, different by SAT %d, undecided %d'
                 % (len(structural), proven, len(differing), len(undecided)))
    if undecided:
        lines.append('  undecided points are reported as differs: ' + ' '.join('%s:%s' % point for point in undecided))
    lines.append('')
    lines.append('Cells added: %d' % len(cell_rows))
    for name, count in sorted(collections.Counter(family(row[1]) for row in cell_rows).items()):
        lines.append('  %-10s %d' % (name, count))
    lines.append('')
    lines.append('Leaves: %d' % len(leaf_rows))
    for name, count in sorted(collections.Counter(row[1] for row in leaf_rows).items()):
        lines.append('  %-10s %d' % (name, count))
    lines.append('')
    lines.append('Cone cells per point, full and after reuse')
    for point in report_points:
        lines.append('  %-12s %-50s %5d %5d' % (point[0], point[1], cone_sizes[point][0], cone_sizes[point][1]))
    clashes = sorted(instance for instance in added_cells
                     if instance in old_netlist.instances and instance not in flop_clocks)
    net_clashes = sorted(net for net in added_outputs if net in old.driver)
    lines.append('')
    lines.append('Names of the new netlist that also exist in the old one: %d instances, %d nets'
                 % (len(clashes), len(net_clashes)))
    lines.append('')
    lines.append('Method')
    lines.append('  Both netlists are cut at flops, ports, ties, macro outputs and clock gate outputs, and their')
    lines.append('  cells are expanded from the Liberty functions into one structurally hashed AIG. A point whose')
    lines.append('  two cones hash to the same node is proven equal. The remaining points, the nets of their cones')
    lines.append('  in the new netlist and the outputs of old cells that the database holds go to one ABC run of')
    lines.append('  SAT sweeping (&fraig -x), which merges only nodes that SAT proved equal. Each point left')
    lines.append('  unmerged gets its own miter and ABC iprove: UNSATISFIABLE is equal, SATISFIABLE is a')
    lines.append('  difference, and anything else is reported as differs. A cone stops at the first net on each')
    lines.append('  path that is proven equal to the output of a reusable old cell. Cone nets that random')
    lines.append('  simulation cannot tell from such an output get a second chance by iprove.')
    lines.append('')
    lines.extend(log)
    lines.append('Total time %.1f s' % (time.time() - started))
    with open(os.path.join(arguments.out, 'summary.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:8]))
    print('eco_diff: %d points differ or are new, %d cells added, %.1f s'
          % (len(point_rows), len(cell_rows), time.time() - started))
    if arguments.expect_equal and point_rows:
        fail('%d points differ or are new where the netlists should be equal, first %s'
             % (len(point_rows), ' '.join(str(field) for field in point_rows[0][:2])))


if __name__ == '__main__':
    try:
        main()
    except EcoError as error:
        print('eco_diff: error: %s' % error, file=sys.stderr)
        sys.exit(1)
