#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Register cone diff and cone copy of a functional ECO
# ============================================================================

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

import numpy


class EcoError(Exception):
    pass


# ---------------------------------------------------------------- liberty
class Library:
    """Pin directions and output functions of every cell."""

    GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')

    def __init__(self, paths):
        self.directions = defaultdict(dict)
        self.functions = defaultdict(dict)
        for path in paths:
            self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            depth = 0
            cell = pin = None
            cell_depth = pin_depth = None
            for line in stream:
                match = self.GROUP.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == 'cell':
                        cell, cell_depth = name, depth
                    elif cell is not None and pin is None:
                        pin, pin_depth = name, depth
                elif pin is not None:
                    match = self.DIRECTION.match(line)
                    if match:
                        self.directions[cell][pin] = match.group(1)
                    match = self.FUNCTION.match(line)
                    if match:
                        self.functions[cell][pin] = match.group(1)
                depth += line.count('{') - line.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    def evaluator(self, cell_type, pin):
        """Python expression of an output function, over bit-parallel words."""
        function = self.functions[cell_type].get(pin)
        if function is None or re.search(r'\bI?Q', function):
            return None
        text = function.replace('!', '~').replace('*', '&').replace('+', '|')
        text = re.sub(r'\b([A-Za-z_]\w*)\b', r'pins["\1"]', text)
        text = re.sub(r'\b1\b', 'mask', re.sub(r'\b0\b', 'zero', text))
        return compile('(%s) & mask' % text, cell_type, 'eval')


# ---------------------------------------------------------------- netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:=]")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        # an escaped name keeps its backslash, which tells it from a bus bit
        yield token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.aliases = {}
        with open(path) as stream:
            self._parse(list(tokens(stream.read())))

    def _bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def _expression(self, stream, index):
        token = stream[index]
        if token == '{':
            bits = []
            index += 1
            while stream[index] != '}':
                if stream[index] == ',':
                    index += 1
                    continue
                part, index = self._expression(stream, index)
                bits += part
            return bits, index + 1
        if "'" in token:
            width, value = token.split("'")
            base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0]]
            number = int(value[1:].replace('_', ''), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))], index + 1
        if index + 1 < len(stream) and stream[index + 1] == '[':
            bit = stream[index + 2]
            if stream[index + 3] == ':':
                high, low = int(bit), int(stream[index + 4])
                step = -1 if high >= low else 1
                return ['%s[%d]' % (token, b) for b in range(high, low + step, step)], index + 6
            return ['%s[%s]' % (token, bit)], index + 4
        return self._bits(token), index + 1

    def _parse(self, stream):
        index = stream.index('module')
        index = stream.index(';', index) + 1
        while index < len(stream):
            token = stream[index]
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'inout', 'wire'):
                end = stream.index(';', index)
                words = stream[index + 1:end]
                width = None
                if words and words[0] == '[':
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in words:
                    if name == ',':
                        continue
                    if width is not None:
                        self.widths[name] = width
                    if token != 'wire':
                        for bit in self._bits(name):
                            self.ports[bit] = token
                index = end + 1
                continue
            if token == 'assign':
                left, index = self._expression(stream, index + 1)
                right, index = self._expression(stream, index + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                index += 1
                continue
            cell_type, name = token, stream[index + 1]
            index += 2
            if stream[index] != '(':
                raise EcoError('%s: cannot read the instance %s %s' % (self.path, cell_type, name))
            index += 1
            pins = {}
            while stream[index] != ')':
                if stream[index] == ',':
                    index += 1
                    continue
                pin = stream[index + 1]
                index += 3
                if stream[index] == ')':
                    pins[pin] = []
                    index += 1
                    continue
                bits, index = self._expression(stream, index)
                pins[pin] = bits
                index += 1
            self.cells[name] = (cell_type, pins)
            index += 2

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 64:
                raise EcoError('%s: assignment loop at %s' % (self.path, net))
        return net


# ---------------------------------------------------------------- structure
def is_register(cell_type):
    return re.match(r'^(DFF|SDF)', cell_type) is not None


def is_buffer(cell_type):
    return re.match(r'^(BUF|HB)', cell_type) is not None


def family(cell_type):
    return re.sub(r'x[p\d]\w*_ASAP7_75t_\w+$', '', cell_type)


def register_name(instance):
    return re.sub(r'\$_\w+_$', '', instance)


class Design:
    """Drivers, loads and cone signatures of one netlist."""

    def __init__(self, netlist, library, leaf_value):
        self.netlist = netlist
        self.library = library
        self.leaf_value = leaf_value
        directions = library.directions
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for name, direction in netlist.ports.items():
            if direction == 'input':
                self._drive(name, ('port', name, None, None))
        for name, (cell_type, pins) in netlist.cells.items():
            if cell_type not in directions:
                raise EcoError('%s: no Liberty view of %s (%s)' % (netlist.path, cell_type, name))
            if is_register(cell_type):
                self.registers[register_name(name)] = name
            for pin, bits in pins.items():
                direction = directions[cell_type].get(pin)
                if direction is None:
                    raise EcoError('%s: %s has no pin %s' % (netlist.path, cell_type, pin))
                for position, bit in enumerate(bits):
                    bit = netlist.resolve(bit)
                    if bit.startswith("1'b"):
                        continue
                    if direction == 'output':
                        self._drive(bit, ('cell', name, pin, position))
                    else:
                        self.loads[bit].append((name, pin, position))
        self.signatures = {}
        self.values = {}

    def _drive(self, net, source):
        if net in self.driver:
            raise EcoError('%s: net %s has two drivers' % (self.netlist.path, net))
        self.driver[net] = source

    def cell(self, name):
        return self.netlist.cells[name]

    def input_net(self, name, pin):
        bits = self.cell(name)[1].get(pin, [])
        if len(bits) != 1:
            raise EcoError('%s: %s/%s is not a single bit' % (self.netlist.path, name, pin))
        return self.netlist.resolve(bits[0])

    def source(self, net):
        """Net behind every buffer, with its driver."""
        for _ in range(256):
            net = self.netlist.resolve(net)
            if net.startswith("1'b"):
                return net, ('const', net, None, None)
            if net not in self.driver:
                raise EcoError('%s: net %s has no driver' % (self.netlist.path, net))
            driver = self.driver[net]
            if driver[0] == 'cell' and is_buffer(self.cell(driver[1])[0]):
                pins = self.cell(driver[1])[1]
                net = pins['A'][0]
                continue
            return net, driver
        raise EcoError('%s: buffer chain without end at %s' % (self.netlist.path, net))

    def leaf(self, driver):
        kind, name, pin, position = driver
        if kind == 'port':
            return 'port %s' % name
        if kind == 'const':
            return 'const %s' % name
        cell_type = self.cell(name)[0]
        if is_register(cell_type):
            return 'register %s %s' % (register_name(name), pin)
        if cell_type.startswith('TIE'):
            return 'const %s' % family(cell_type)
        if not cell_type.endswith(tuple('_ASAP7_75t_' + vt for vt in ('L', 'SL', 'R'))):
            return 'macro %s %s %d' % (name, pin, position)
        return None

    def signature(self, net):
        """Hash of the cone behind a net: cell families, pins and leaves."""
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.signatures:
                pending.pop()
                continue
            source, driver = self.source(current)
            leaf = self.leaf(driver)
            if leaf is not None:
                self.signatures[current] = hashlib.sha1(leaf.encode()).hexdigest()
                pending.pop()
                continue
            name = driver[1]
            cell_type, pins = self.cell(name)
            inputs = sorted(pin for pin in pins if pin != driver[2])
            missing = [self.input_net(name, pin) for pin in inputs
                       if self.input_net(name, pin) not in self.signatures]
            if missing:
                if len(pending) > 200000:
                    raise EcoError('%s: combinational loop near %s' % (self.netlist.path, name))
                pending += missing
                continue
            text = family(cell_type) + ' ' + driver[2] + ' ' + ' '.join(
                '%s=%s' % (pin, self.signatures[self.input_net(name, pin)]) for pin in inputs)
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            pending.pop()
        return self.signatures[net]

    def value(self, net):
        """Bit-parallel simulation word of a net over random leaf values."""
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            source, driver = self.source(current)
            if source != current:
                if source in self.values:
                    self.values[current] = self.values[source]
                    pending.pop()
                else:
                    pending.append(source)
                continue
            kind, name, pin, position = driver
            leaf = self.leaf(driver)
            evaluator = None
            if leaf is None:
                cell_type, pins = self.cell(name)
                evaluator = self.library.evaluator(cell_type, pin)
            if evaluator is None:
                key = leaf or 'cell %s %s %d' % (name, pin, position)
                self.values[current] = self.leaf_value(key)
                pending.pop()
                continue
            inputs = [p for p in pins if p != pin]
            nets = dict((p, self.input_net(name, p)) for p in inputs)
            missing = [n for n in nets.values() if n not in self.values]
            if missing:
                pending += missing
                continue
            words = dict((p, self.values[n]) for p, n in nets.items())
            self.values[current] = eval(evaluator, {'pins': words, 'mask': MASK, 'zero': 0})
            pending.pop()
        return self.values[net]

    def register_value(self, register):
        instance = self.registers[register]
        return tuple(self.value(self.input_net(instance, pin)) for pin in ('D', 'CLK'))

    def register_signature(self, register):
        instance = self.registers[register]
        cell_type, pins = self.cell(instance)
        parts = [family(cell_type)]
        for pin in sorted(pins):
            if pin in ('D', 'CLK', 'SI', 'SE'):
                parts.append('%s=%s' % (pin, self.signature(self.input_net(instance, pin))))
        return ' '.join(parts)


# ---------------------------------------------------------------- simulation
# Both netlists see the same random word at a leaf of the same name, so
# equal words mean equal functions of the leaves, save for functions that
# differ on very few leaf values.  Uniform words missed such a difference
# in an arbiter's grant, which needs many requests at once, so the word is
# cut into blocks in which a leaf is 1 with other odds (1/2, 3/4, 1/4,
# 15/16, 1/16, 31/32, 1/32).  Sign-off's equivalence check is the proof.
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
BLOCKS = ((1, 'or'), (1, 'or'), (2, 'or'), (2, 'and'), (4, 'or'), (4, 'and'), (5, 'or'), (5, 'and'))


# Leaf values that the proof found to part two cones take the first bits
# of every word.
COUNTEREXAMPLES = []


def leaf_value(key):
    if key in ("const 1'b0", 'const TIELO'):
        return 0
    if key in ("const 1'b1", 'const TIEHI'):
        return MASK
    generator = random.Random(int(hashlib.sha256(key.encode()).hexdigest(), 16))
    size = PATTERNS // len(BLOCKS)
    word = 0
    for index, (count, operation) in enumerate(BLOCKS):
        block = generator.getrandbits(size)
        for _ in range(count - 1):
            other = generator.getrandbits(size)
            block = block | other if operation == 'or' else block & other
        word |= block << (index * size)
    for bit, example in enumerate(COUNTEREXAMPLES):
        if key in example:
            word = (word & ~(1 << bit)) | (example[key] << bit)
    return word


def informative(word):
    ones = bin(word).count('1')
    return PATTERNS // 100 < ones < PATTERNS - PATTERNS // 100


# ---------------------------------------------------------------- layout
class Layout:
    """Instance pins and nets of the routed database's netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.pin_net = {}
        for name, (cell_type, pins) in netlist.cells.items():
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.pin_net[(name, pin)] = netlist.resolve(bits[0])
        self.nets = set(self.pin_net.values()) | set(netlist.ports)

    def has_instance(self, name):
        return name in self.netlist.cells


# ---------------------------------------------------------------- cone copy
# The new logic is built from the ECO netlist's gates where that is
# cheapest, and otherwise from one gate of two or three inputs over nets
# that exist already (resubstitution), since ABC maps the patched unit anew
# and its gates seldom meet the base netlist's nets.
INVERTER = 'INVx1_ASAP7_75t_L'
GATES = (('and', 'AND2x2_ASAP7_75t_L', 'AND3x1_ASAP7_75t_L'),
         ('nand', 'NAND2x1_ASAP7_75t_L', 'NAND3x1_ASAP7_75t_L'),
         ('or', 'OR2x2_ASAP7_75t_L', 'OR3x1_ASAP7_75t_L'),
         ('nor', 'NOR2x1_ASAP7_75t_L', 'NOR3x1_ASAP7_75t_L'))
CANDIDATES = 400
TRIPLES = 40


def words(value):
    return numpy.frombuffer(value.to_bytes(PATTERNS // 8, 'little'), dtype=numpy.uint64)


class ConeCopy:
    def __init__(self, base, eco, layout, prefix):
        self.base = base
        self.eco = eco
        self.layout = layout
        self.prefix = prefix
        self.by_signature = {}
        self.by_value = {}
        self.matched = 0
        self.resubstituted = 0
        self.cells = []
        self.flops = []
        self.connections = []
        self.done = {}
        self.inverted = {}
        self.plans = {}
        self.count = 0
        self.base_sources = {}

    # ---- base nets
    def index_base(self):
        for net in list(self.base.driver):
            signature = self.base.signature(net)
            source, driver = self.base.source(net)
            if signature not in self.by_signature or source == net:
                self.by_signature[signature] = (source, driver)
            value = self.base.value(net)
            if informative(value) and (value not in self.by_value or source == net):
                self.by_value[value] = (source, driver)
        self.pool_refs = list(self.by_value.items())
        self.pool = numpy.stack([words(value) for value, ref in self.pool_refs])

    def layout_net(self, net, driver, user):
        """Net of the routed database that carries a base netlist signal."""
        reference = self._layout_net(net, driver, user)
        self.base_sources[reference] = net
        return reference

    def _layout_net(self, net, driver, user):
        kind, name, pin, position = driver
        if kind == 'port':
            return ('port', name)
        if kind == 'const':
            raise EcoError('constant %s in the cone of %s has no net of its own' % (name, user))
        if self.layout.has_instance(name):
            found = self.layout.pin_net.get((name, pin))
            if found is not None:
                return ('net', found)
        if net in self.layout.nets:
            return ('net', net)
        raise EcoError('the cone of %s reads %s (driven by %s/%s), which the database lacks'
                       % (user, net, name, pin))

    # ---- cells
    def new_cell(self, cell_type, source, output_pin, inputs):
        self.count += 1
        instance = '%s%d' % (self.prefix, self.count)
        output = ('net', '%snet_%d' % (self.prefix, self.count))
        self.cells.append((instance, cell_type, source))
        self.connections.append((instance, output_pin, output))
        for pin, reference in inputs:
            self.connections.append((instance, pin, reference))
        return output

    def invert(self, reference, source):
        if reference not in self.inverted:
            self.inverted[reference] = self.new_cell(INVERTER, source, 'Y', [('A', reference)])
        return self.inverted[reference]

    # ---- planning
    def classify(self, net, user):
        """How an ECO net is had: from the base, inverted from it, or built."""
        signature = self.eco.signature(net)
        if signature in self.by_signature:
            base_net, driver = self.by_signature[signature]
            return ('base', self.layout_net(base_net, driver, user))
        value = self.eco.value(net)
        if value in self.by_value:
            base_net, driver = self.by_value[value]
            return ('base', self.layout_net(base_net, driver, user))
        if (MASK ^ value) in self.by_value:
            base_net, driver = self.by_value[MASK ^ value]
            return ('inverse', self.layout_net(base_net, driver, user))
        kind, name, pin, position = self.eco.source(net)[1]
        if kind == 'cell' and is_register(self.eco.cell(name)[0]):
            if register_name(name) in self.base.registers:
                raise EcoError('register %s in the cone of %s has no partner' % (name, user))
            return ('flop', name)
        if kind != 'cell' or self.eco.leaf(self.eco.source(net)[1]) is not None:
            raise EcoError('the cone of %s reads %s, which the base design lacks' % (user, net))
        return None

    def fanins(self, net):
        kind, name, pin, position = self.eco.source(net)[1]
        cell_type, pins = self.eco.cell(name)
        inputs = sorted(p for p in pins if p != pin)
        return name, cell_type, pin, [(p, self.eco.source(self.eco.input_net(name, p))[0]) for p in inputs]

    def reset(self):
        self.cells = []
        self.flops = []
        self.connections = []
        self.done = {}
        self.inverted = {}
        self.plans = {}
        self.count = 0
        self.matched = 0
        self.resubstituted = 0

    def state(self):
        return (self.cells, self.flops, self.connections, self.done, self.matched, self.resubstituted)

    def restore(self, state):
        self.cells, self.flops, self.connections, self.done, self.matched, self.resubstituted = state

    def references(self):
        """Uses of each built net by the cells built, a net's share of its cost."""
        uses = defaultdict(int)
        for instance, pin, reference in self.connections:
            uses[reference] += 1
        return dict((net, uses.get(reference, 1)) for net, reference in self.done.items())

    def plan(self, targets, user, shares=None):
        """Cheapest way to each net of the region behind the targets.  Costs
        are area flows: a net that several cells share costs each a part."""
        shares = shares or {}
        order = []
        stack = [(self.eco.source(net)[0], False) for net in targets]
        while stack:
            net, expanded = stack.pop()
            if net in self.plans:
                continue
            if expanded:
                order.append(net)
                self.plans[net] = None
                continue
            found = self.classify(net, user)
            if found is not None:
                self.plans[net] = found + (1 if found[0] == 'inverse' else 0,)
                continue
            stack.append((net, True))
            for pin, fanin in self.fanins(net)[3]:
                if fanin not in self.plans:
                    stack.append((fanin, False))
        divisors = []
        for net in order:
            name, cell_type, pin, inputs = self.fanins(net)
            copy_cost = 1 + sum(self.plans[fanin][-1] for p, fanin in inputs)
            best = ('copy', None, copy_cost)
            resub = self.resubstitute(self.eco.value(net), divisors, copy_cost)
            if resub is not None:
                best = resub
            share = max(1, shares.get(net, 1))
            self.plans[net] = best[:-1] + (best[-1] / share,)
            divisors.append((self.eco.value(net), net, best[-1] / share))
        return order

    def resubstitute(self, value, divisors, limit):
        """One gate over base nets, built nets or their inverses."""
        best = None
        for operation, cell_type, wide_type in GATES:
            target = value if operation in ('and', 'or') else MASK ^ value
            goal = words(target)
            if operation in ('and', 'nand'):
                # divisors that cover the target
                positive = numpy.nonzero(~((goal & ~self.pool).any(axis=1)))[0]
                negative = numpy.nonzero(~((goal & self.pool).any(axis=1)))[0]
            else:
                # divisors inside the target
                positive = numpy.nonzero(~((self.pool & ~goal).any(axis=1)))[0]
                negative = numpy.nonzero(~((~self.pool & ~goal).any(axis=1)))[0]
            candidates = []
            for row in positive[:CANDIDATES]:
                word, reference = self.pool_refs[row]
                candidates.append((word, 0, ('pool', row, False)))
            for row in negative[:CANDIDATES]:
                word, reference = self.pool_refs[row]
                candidates.append((MASK ^ word, 1, ('pool', row, True)))
            for word, net, cost in divisors + self.flop_divisors():
                for inverse in (False, True):
                    candidate = MASK ^ word if inverse else word
                    if operation in ('and', 'nand'):
                        fits = target & ~candidate & MASK == 0
                    else:
                        fits = candidate & ~target & MASK == 0
                    if fits:
                        candidates.append((candidate, cost + inverse, ('node', net, inverse)))
            if len(candidates) < 2:
                continue
            candidates.sort(key=lambda entry: entry[1])
            candidates = candidates[:CANDIDATES]
            if operation in ('and', 'nand'):
                extra = numpy.stack([words(word & ~target & MASK) for word, cost, how in candidates])
            else:
                extra = numpy.stack([words(target & ~word & MASK) for word, cost, how in candidates])
            costs = numpy.array([cost for word, cost, how in candidates], dtype=float)
            for first in range(len(candidates)):
                if best is not None and costs[first] + 1 >= best[-1]:
                    break
                disjoint = ~((extra & extra[first]).any(axis=1))
                disjoint[:first + 1] = False
                rows = numpy.nonzero(disjoint)[0]
                if not len(rows):
                    continue
                second = rows[numpy.argmin(costs[rows])]
                cost = 1 + costs[first] + costs[second]
                if cost < limit and (best is None or cost < best[-1]):
                    best = ('resub', (operation, cell_type, [candidates[first][2], candidates[second][2]]),
                            float(cost))
            # three divisors, among the cheapest ones
            count = min(TRIPLES, len(candidates))
            for first in range(count):
                for second in range(first + 1, count):
                    cost = 1 + costs[first] + costs[second]
                    if best is not None and cost >= best[-1]:
                        break
                    common = extra[first] & extra[second]
                    if not common.any():
                        continue
                    rows = numpy.nonzero(~((extra & common).any(axis=1)))[0]
                    rows = rows[rows > second]
                    if not len(rows):
                        continue
                    third = rows[numpy.argmin(costs[rows])]
                    cost += costs[third]
                    if cost < limit and (best is None or cost < best[-1]):
                        best = ('resub', (operation, wide_type, [candidates[first][2], candidates[second][2],
                                                                 candidates[third][2]]), float(cost))
        return best

    def flop_divisors(self):
        return [(self.eco.value(net), net, 0) for net, plan in self.plans.items()
                if plan is not None and plan[0] == 'flop']

    # ---- building
    def build(self, net, user):
        """Database net that carries an ECO net, building what it needs."""
        net = self.eco.source(net)[0]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.done:
                stack.pop()
                continue
            plan = self.plans[current]
            kind = plan[0]
            if kind == 'base':
                self.done[current] = plan[1]
            elif kind == 'inverse':
                self.done[current] = self.invert(plan[1], current)
                self.matched += 1
            elif kind == 'flop':
                if plan[1] not in self.flops:
                    self.flops.append(plan[1])
                self.done[current] = ('net', '%sq_%d' % (self.prefix, len(self.flops)))
            elif kind == 'copy':
                name, cell_type, pin, inputs = self.fanins(current)
                missing = [fanin for p, fanin in inputs if fanin not in self.done]
                if missing:
                    stack += missing
                    continue
                self.done[current] = self.new_cell(cell_type, name, pin,
                                                   [(p, self.done[fanin]) for p, fanin in inputs])
            else:
                operation, cell_type, divisors = plan[1]
                missing = [how[1] for how in divisors if how[0] == 'node' and how[1] not in self.done]
                if missing:
                    stack += missing
                    continue
                inputs = [(pin, self.divisor(how, current, user)) for pin, how in zip('ABC', divisors)]
                self.done[current] = self.new_cell(cell_type, current, 'Y', inputs)
                self.resubstituted += 1
            stack.pop()
        return self.done[net]

    def divisor(self, how, source, user):
        kind, key, inverse = how
        if kind == 'pool':
            word, (base_net, driver) = self.pool_refs[key]
            reference = self.layout_net(base_net, driver, user)
        else:
            reference = self.done[key]
        return self.invert(reference, source) if inverse else reference

    def net_of(self, net):
        return self.done[self.eco.source(net)[0]]


# ---------------------------------------------------------------- proof
# Each copied D function is proved against the ECO netlist's by Yosys's
# SAT solver, both cones written over the same free leaves.  A failed proof
# gives leaf values that part the two, and the copy is planned again with
# them among its words.
class Proof:
    def __init__(self, library, work):
        self.library = library
        self.work = work
        self.leaves = {}
        self.lines = []
        self.names = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = 'leaf_%d' % len(self.leaves)
        return self.leaves[key]

    def signal(self, scope, net):
        key = (scope, net)
        if key not in self.names:
            self.names[key] = 'n_%d' % len(self.names)
        return self.names[key]

    def expression(self, cell_type, output, inputs):
        function = self.library.functions[cell_type][output]
        text = function.replace('*', '&').replace('+', '|').replace('!', '~')
        text = re.sub(r'\b([A-Za-z_]\w*)\b', lambda match: inputs[match.group(1)], text)
        return re.sub(r'\b0\b', "1'b0", re.sub(r'\b1\b', "1'b1", text))

    def cone(self, design, scope, net):
        """Assignments of a netlist's cone, down to its leaves."""
        top = self.signal(scope, net)
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            name = self.signal(scope, current)
            source, driver = design.source(current)
            if source != current:
                self.lines.append('  assign %s = %s;' % (name, self.signal(scope, source)))
                stack.append(source)
                continue
            leaf = design.leaf(driver)
            evaluator = None
            if leaf is None:
                cell_type, pins = design.cell(driver[1])
                evaluator = self.library.evaluator(cell_type, driver[2])
            if evaluator is None:
                key = leaf or 'cell %s %s %d' % driver[1:]
                if key in ("const 1'b0", 'const TIELO'):
                    self.lines.append("  assign %s = 1'b0;" % name)
                elif key in ("const 1'b1", 'const TIEHI'):
                    self.lines.append("  assign %s = 1'b1;" % name)
                else:
                    self.lines.append('  assign %s = %s;' % (name, self.leaf(key)))
                continue
            inputs = {}
            for pin in pins:
                if pin != driver[2]:
                    fanin = design.input_net(driver[1], pin)
                    inputs[pin] = self.signal(scope, fanin)
                    stack.append(fanin)
            self.lines.append('  assign %s = %s;' % (name, self.expression(cell_type, driver[2], inputs)))
        return top

    def copied(self, copy, reference):
        """Signal of a net of the copy: a built cell, a new flop or a base net."""
        pins = defaultdict(dict)
        for instance, pin, net in copy.connections:
            pins[instance][pin] = net
        drivers = {}
        types = dict((instance, cell_type) for instance, cell_type, source in copy.cells)
        for instance, connected in pins.items():
            for pin, net in connected.items():
                if instance in types and self.library.directions[types[instance]][pin] == 'output':
                    drivers[net] = (instance, pin)
        flops = {}
        for net, built in copy.done.items():
            if copy.plans.get(net, ('',))[0] == 'flop':
                flops[built] = copy.eco.leaf(copy.eco.source(net)[1])
        stack = [reference]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            name = self.signal('copy', current)
            if current in drivers:
                instance, output = drivers[current]
                inputs = {}
                for pin, net in pins[instance].items():
                    if pin != output:
                        inputs[pin] = self.signal('copy', net)
                        stack.append(net)
                self.lines.append('  assign %s = %s;' % (name, self.expression(types[instance], output, inputs)))
            elif current in flops:
                self.lines.append('  assign %s = %s;' % (name, self.leaf(flops[current])))
            else:
                base_net = copy.base_sources[current]
                self.lines.append('  assign %s = %s;' % (name, self.cone(copy.base, 'base', base_net)))
        return self.signal('copy', reference)

    def run(self, copy, targets):
        """Counterexamples of the targets whose copy fails, by leaf key."""
        differences = []
        for net in targets:
            built = self.copied(copy, copy.net_of(net))
            wanted = self.cone(copy.eco, 'eco', net)
            differences.append('(%s ^ %s)' % (built, wanted))
        path = self.work + '/eco_proof.v'
        with open(path, 'w') as stream:
            ports = sorted(self.leaves.values()) + ['differ_%d' % index for index in range(len(differences))]
            stream.write('module eco_proof(%s);\n' % ', '.join(ports))
            for leaf in sorted(self.leaves.values()):
                stream.write('  input %s;\n' % leaf)
            for index in range(len(differences)):
                stream.write('  output differ_%d;\n' % index)
            for name in sorted(set(self.names.values())):
                stream.write('  wire %s;\n' % name)
            stream.write('\n'.join(sorted(set(self.lines))) + '\n')
            for index, difference in enumerate(differences):
                stream.write('  assign differ_%d = %s;\n' % (index, difference))
            stream.write('endmodule\n')
        script = ['read_verilog %s' % path, 'hierarchy -top eco_proof', 'proc', 'opt_clean']
        for index in range(len(differences)):
            script.append('sat -prove differ_%d 0 -show-inputs' % index)
        result = subprocess.run(['yosys', '-q', '-p', '; '.join(script), '-l', self.work + '/eco_proof.log'],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise EcoError('the proof of the copy did not run: ' + result.stderr.strip()[-200:])
        keys = dict((name, key) for key, name in self.leaves.items())
        with open(self.work + '/eco_proof.log') as stream:
            blocks = stream.read().split('Solving problem')[1:]
        if len(blocks) != len(differences):
            raise EcoError('the proof of the copy ran %d of %d problems' % (len(blocks), len(differences)))
        failed = []
        for block in blocks:
            if 'model found: FAIL' not in block:
                continue
            example = {}
            for name, value in re.findall(r'^\s+\\(leaf_\d+)\s+(\d+)\s', block, re.M):
                example[keys[name]] = int(value)
            failed.append(example)
        return failed


def scan_twin(cell_type):
    match = re.match(r'^DFFHQNx(\d+)_ASAP7_75t_([A-Z]+)$', cell_type)
    if not match:
        raise EcoError('no scan twin for the new flop type %s' % cell_type)
    return 'SDFHx%s_ASAP7_75t_%s' % match.groups()


# ---------------------------------------------------------------- output
def tcl_word(text):
    return '{' + text + '}'


def db_name(name):
    # the database escapes the brackets of names that the netlist escapes
    if name.startswith('\\'):
        return name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


def net_word(reference):
    kind, name = reference
    if kind == 'port':
        return 'port ' + tcl_word(name)
    return 'net ' + tcl_word(db_name(name))


def write_edit(path, copy, changed, added, eco, layout):
    lines = []
    lines.append('# ' + '=' * 76)
    lines.append('# ' + path.rsplit('/', 1)[-1])
    lines.append('# Cone copy of the ECO, written by scripts/eco_cones.py')
    lines.append('# ' + '=' * 76)
    lines.append('')
    lines.append('# ---------------------------------------------------------------- new gates')
    for instance, cell_type, source in copy.cells:
        lines.append('eco_gate %-10s %-24s %s' % (instance, cell_type, tcl_word(source)))
    lines.append('')
    lines.append('# ---------------------------------------------------------------- new flops')
    for name in copy.flops:
        cell_type = eco.cell(name)[0]
        lines.append('eco_flop %s %s' % (tcl_word(db_name(name)), scan_twin(cell_type)))
    for name in copy.flops:
        source, driver = eco.source(eco.input_net(name, 'CLK'))
        if driver[0] != 'port':
            raise EcoError('new flop %s is clocked by %s, not by a clock port' % (name, source))
        lines.append('eco_clock %s %s' % (tcl_word(db_name(name)), driver[1]))
    lines.append('')
    lines.append('# ---------------------------------------------------------------- gate pins')
    for instance, pin, reference in copy.connections:
        lines.append('eco_connect %-10s %-4s %s' % (instance, pin, net_word(reference)))
    lines.append('')
    lines.append('# ---------------------------------------------------------------- flop pins')
    for name in copy.flops:
        for pin in ('D', 'QN'):
            net = eco.input_net(name, pin) if pin == 'D' else eco.netlist.resolve(eco.cell(name)[1][pin][0])
            lines.append('eco_connect %s %-4s %s' % (tcl_word(db_name(name)), pin, net_word(copy.net_of(net))))
    lines.append('')
    lines.append('# ---------------------------------------------------------------- changed registers')
    for register in changed:
        instance = eco.registers[register]
        net = copy.net_of(eco.input_net(instance, 'D'))
        base_instance = copy.base.registers[register]
        lines.append('eco_rewire %s D %s' % (tcl_word(db_name(base_instance)), net_word(net)))
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='synthesized netlist of the base revision')
    parser.add_argument('--eco', required=True, help='synthesized netlist of the ECO revision')
    parser.add_argument('--layout', required=True, help='netlist written from the base database')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--edit', required=True, help='Tcl edit to write')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--work', default='.', help='folder for the proof\'s files')
    parser.add_argument('--max-cells', type=int, default=150)
    arguments = parser.parse_args()

    report = []
    try:
        library = Library(arguments.liberty)
        base = Design(Netlist(arguments.base), library, leaf_value)
        eco = Design(Netlist(arguments.eco), library, leaf_value)
        layout = Layout(Netlist(arguments.layout))

        # ---- registers
        removed = sorted(set(base.registers) - set(eco.registers))
        if removed:
            raise EcoError('registers of the base are gone from the ECO netlist: ' + ', '.join(removed[:5]))
        added = sorted(set(eco.registers) - set(base.registers))
        # Structure decides where it agrees.  ABC maps the patched unit anew,
        # so a cone of other structure is compared by its function.
        changed = []
        restructured = 0
        for register in sorted(base.registers):
            if base.register_signature(register) == eco.register_signature(register):
                continue
            restructured += 1
            if base.register_value(register) != eco.register_value(register):
                changed.append(register)
        for register in changed:
            if not layout.has_instance(base.registers[register]):
                raise EcoError('changed register %s is missing from the database' % base.registers[register])

        # ---- cones
        targets = []
        for register in changed + added:
            instance = eco.registers[register]
            targets.append(eco.input_net(instance, 'D'))
            if register in added:
                targets.append(eco.netlist.resolve(eco.cell(instance)[1]['QN'][0]))
        proofs = 0
        while True:
            copy = ConeCopy(base, eco, layout, arguments.prefix)
            copy.index_base()
            # A few rounds of area flow, each sharing a net's cost among the
            # cells that the round before built on it.
            best = None
            shares = None
            for round in range(3):
                copy.reset()
                copy.plan(targets, 'the ECO registers', shares)
                for net in targets:
                    copy.build(net, 'the ECO registers')
                if best is None or len(copy.cells) < len(best[0]):
                    best = copy.state() + (copy.plans,)
                shares = copy.references()
            copy.restore(best[:-1])
            copy.plans = best[-1]
            proofs += 1
            failed = Proof(library, arguments.work).run(copy, targets)
            if not failed:
                break
            if len(COUNTEREXAMPLES) + len(failed) > 64:
                raise EcoError('the copy still fails its proof after %d counterexamples' % len(COUNTEREXAMPLES))
            COUNTEREXAMPLES.extend(failed)
            for design in (base, eco):
                design.values = {}
        for register in added:
            if eco.registers[register] not in copy.flops:
                raise EcoError('new register %s drives no changed cone' % register)

        total = len(copy.cells) + len(copy.flops)
        report.append('base registers   %6d' % len(base.registers))
        report.append('eco registers    %6d' % len(eco.registers))
        report.append('added registers  %6d' % len(added))
        report.append('other structure  %6d' % restructured)
        report.append('changed cones    %6d' % len(changed))
        report.append('new gates        %6d' % len(copy.cells))
        report.append('new flops        %6d' % len(copy.flops))
        report.append('inverted         %6d' % copy.matched)
        report.append('resubstituted    %6d' % copy.resubstituted)
        report.append('proofs           %6d' % proofs)
        report.append('counterexamples  %6d' % len(COUNTEREXAMPLES))
        report.append('')
        for register in added:
            report.append('added    ' + register.lstrip('\\'))
        for register in changed:
            report.append('changed  ' + register.lstrip('\\'))
        report.append('')
        gates = defaultdict(int)
        for instance, cell_type, source in copy.cells:
            gates[cell_type] += 1
        for cell_type in sorted(gates):
            report.append('gate     %-28s %4d' % (cell_type, gates[cell_type]))
        if total > arguments.max_cells:
            raise EcoError('the copy adds %d cells, over the limit of %d' % (total, arguments.max_cells))
        write_edit(arguments.edit, copy, changed, added, eco, layout)
        report.append('')
        report.append('ECO CONES PASS %d cells added' % total)
        status = 0
    except EcoError as error:
        report.append('ECO CONES FAIL ' + str(error).replace(' \\', ' '))
        status = 1
    with open(arguments.report, 'w') as stream:
        stream.write('\n'.join(report) + '\n')
    print('\n'.join(report[-1:]))
    return status


if __name__ == '__main__':
    sys.exit(main())
