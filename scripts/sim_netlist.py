# ============================================================================
# sim_netlist.py
# Structural Verilog reader and flattened connectivity
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#`])
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    if position != len(text):
        raise NetlistError(f"{source}: unread text at the end")
    return result


def constant_bits(text):
    """number bits, MSB first"""
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    width = int(size) if size else 32
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * step)
        else:
            bits.extend(format(int(digit, 16), f"0{step}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        """net bits, MSB first"""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def width(self, name):
        return len(self.bits_of(name))


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.source = source
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.source}: expected '{value}', found '{item[1]}' "
                               f"near token {self.at}")
        self.at += 1
        return item[1]

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return [("const", bit) for bit in constant_bits(value)]
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take())
                if self.peek()[1] == ":":
                    self.take(":")
                    second = int(self.take())
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [(value, index) for index in range(first, second + step, step)]
                self.take("]")
                return [(value, first)]
            return module.bits_of(value)
        raise NetlistError(f"{self.source}: unexpected '{value}' in an expression")

    def declaration(self, module, keyword):
        direction = keyword if keyword in DIRECTIONS else None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction:
                module.directions[name] = direction
                if name not in module.port_order:
                    module.port_order.append(name)
            if self.peek()[1] == "=":
                raise NetlistError(f"{self.source}: net assignment in a declaration of {name}")
            if self.peek()[1] == ",":
                self.take(",")
                if self.peek()[1] in DIRECTIONS:
                    return
                continue
            return

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.peek()[1]
                if value in DIRECTIONS:
                    self.take()
                    self.declaration(module, value)
                else:
                    name = self.take()
                    module.port_order.append(name)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "logic", "supply0", "supply1"):
                self.take()
                self.declaration(module, value)
                self.take(";")
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(right) < len(left):
                        right = [("const", "0")] * (len(left) - len(right)) + right
                    module.assigns.append((left, right[len(right) - len(left):]))
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif value in ("always", "initial", "specify", "function", "task", "generate"):
                raise NetlistError(f"{self.source}: behavioural '{value}' in netlist module "
                                   f"{module.name}")
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}: unexpected '{value}' in module {module.name}")

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.source}: positional connection on {cell} {name}")
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths):
    """netlist modules by name"""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        parser = Parser(tokens(text, path), path)
        while parser.peek()[0] != "end":
            kind, value = parser.peek()
            if value == "module":
                module = parser.module()
                if module.name in modules:
                    raise NetlistError(f"{path}: module {module.name} defined twice")
                modules[module.name] = module
            else:
                raise NetlistError(f"{path}: unexpected '{value}' outside a module")
    return modules


# ------------------------------------------------------------------ cell pins
MODULE_HEADER = re.compile(r"\bmodule\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule", re.S)
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*"
    r"([A-Za-z_]\w*(?:\s*,\s*(?!input|output|inout)[A-Za-z_]\w*)*)")


def read_cell_pins(paths):
    """pin directions and widths of cell models"""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in MODULE_HEADER.finditer(text):
            pins = {}
            declarations = (match.group(3) or "") + ";" + match.group(4)
            for declaration in PORT_DECLARATION.finditer(declarations):
                direction, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for name in re.split(r"\s*,\s*", names.strip()):
                    pins[name] = (direction, width)
            cells[match.group(1)] = pins
    return cells


# ------------------------------------------------------------------ flattening
class Design:
    """flattened connectivity below a top module"""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise NetlistError(f"top module {top} not found in the netlists")
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.parent = {}
        self.instances = []
        self._flatten(self.top, "")
        self._index()

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while key != root:
            following = parent.get(key, key)
            parent[key] = root
            key = following
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants stay roots, so that a net tied to one is seen at once
        if first[0] == "const":
            first, second = second, first
        self.parent[first] = second

    def key(self, path, bit):
        if bit[0] == "const":
            return ("const", bit[1])
        return (path, bit[0], bit[1])

    def _flatten(self, module, path):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(self.key(path, target), self.key(path, source))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_path = f"{path}{name}/"
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}{name}: {cell} has no port {pin}")
                    port_bits = child.bits_of(pin)
                    if len(bits) != len(port_bits):
                        raise NetlistError(f"{path}{name}.{pin}: {len(bits)} bits on a "
                                           f"{len(port_bits)}-bit port")
                    for outer, inner in zip(bits, port_bits):
                        self.union(self.key(path, outer), self.key(child_path, inner))
                self._flatten(child, child_path)
                continue
            if cell not in self.cells:
                raise NetlistError(f"{path}{name}: no model for cell {cell}")
            definition = self.cells[cell]
            connections = {}
            for pin, bits in pins.items():
                if pin not in definition:
                    raise NetlistError(f"{path}{name}: cell {cell} has no pin {pin}")
                direction, width = definition[pin]
                if bits and len(bits) != width:
                    raise NetlistError(f"{path}{name}.{pin}: {len(bits)} bits on a "
                                       f"{width}-bit pin")
                connections[pin] = [self.key(path, bit) for bit in bits]
            self.instances.append((cell, path + name, connections))

    def _index(self):
        """drivers and loads of every net"""
        self.drivers = {}
        self.loads = {}
        for number, (cell, name, connections) in enumerate(self.instances):
            definition = self.cells[cell]
            for pin, keys in connections.items():
                direction = definition[pin][0]
                for position, key in enumerate(keys):
                    net = self.find(key)
                    target = self.drivers if direction == "output" else self.loads
                    target.setdefault(net, []).append((number, pin, position))
        self.port_nets = {}
        self.net_ports = {}
        for name in self.top.port_order:
            for bit in self.top.bits_of(name):
                net = self.find(self.key("", bit))
                label = name if bit[1] is None else f"{name}[{bit[1]}]"
                self.port_nets[label] = (net, self.top.directions[name])
                self.net_ports.setdefault(net, []).append(label)

    def net(self, number, pin, position=0):
        keys = self.instances[number][2].get(pin, [])
        return self.find(keys[position]) if keys else None

    def ports(self):
        """top ports as (name, direction, width, range)"""
        return [(name, self.top.directions[name], self.top.width(name),
                 self.top.ranges.get(name)) for name in self.top.port_order]


# ------------------------------------------------------------------ cone
def constants(design, held, buffer, inverter):
    """constant nets through buffers and inverters"""
    values = {}
    stack = [(design.port_nets[port][0], value) for port, value in held.items()]
    for number, (cell, _, connections) in enumerate(design.instances):
        for pin, value in (("H", "1"), ("L", "0")):
            if cell.startswith("TIE") and pin in connections:
                stack.append((design.net(number, pin), value))
    for net in set(design.drivers) | set(design.loads):
        if net[0] == "const":
            stack.append((net, net[1]))
    while stack:
        net, value = stack.pop()
        if net is None or net in values:
            continue
        values[net] = value
        for number, pin, _ in design.loads.get(net, []):
            cell = design.instances[number][0]
            if pin == "A" and buffer.match(cell):
                stack.append((design.net(number, "Y"), value))
            elif pin == "A" and inverter.match(cell) and value in "01":
                stack.append((design.net(number, "Y"), "1" if value == "0" else "0"))
    return values


def write_cone(design, outputs, ignored, path, title):
    """flat netlist of the cells that reach the outputs"""
    # Pins for which ignored(number, pin) holds cannot change the outputs.
    # They are tied low and the logic behind them is left out.
    needed = set()
    nets = set()
    stack = [design.port_nets[port][0] for port in outputs]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for number, _, _ in design.drivers.get(net, []):
            if number in needed:
                continue
            needed.add(number)
            cell, _, connections = design.instances[number]
            for pin, keys in connections.items():
                if design.cells[cell][pin][0] != "output" and not ignored(number, pin):
                    stack.extend(design.find(key) for key in keys)

    names = {}
    for label, (net, _) in design.port_nets.items():
        names.setdefault(net, label)
    wires = []

    def name_of(key):
        net = design.find(key)
        if net[0] == "const":
            return f"1'b{net[1]}"
        if net not in names:
            names[net] = f"n{len(names)}"
            wires.append(names[net])
        return names[net]

    lines = []
    for number in sorted(needed):
        cell, name, connections = design.instances[number]
        pins = []
        for pin, keys in connections.items():
            if not keys:
                continue
            if design.cells[cell][pin][0] != "output" and ignored(number, pin):
                bits = ["1'b0"] * len(keys)
            else:
                bits = [name_of(key) for key in keys]
            value = bits[0] if len(bits) == 1 else "{" + ", ".join(bits) + "}"
            pins.append(f".{pin}({value})")
        lines.append(f"  {cell} \\{name} ({', '.join(pins)});")

    ports = design.ports()
    header = []
    for port, direction, width, bounds in ports:
        vector = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        header.append(f"  {direction} {vector}{port};")
    # an output port that shares a net with another port is driven from it
    assigns = []
    for label, (net, direction) in design.port_nets.items():
        if direction == "output" and names.get(net) != label and net in nets:
            assigns.append(f"  assign {label} = {names[net]};")
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        handle.write(f"module {design.top.name} ({', '.join(port for port, _, _, _ in ports)});\n")
        handle.write("\n".join(header) + "\n")
        for wire in wires:
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(assigns + lines) + "\nendmodule\n")
    return len(needed)


def pin_span(text, cell, name, pin):
    """text span of one pin connection"""
    written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    header = re.search(r"\b" + re.escape(cell) + r"\s+" + re.escape(written) + r"\s*\(", text)
    if not header:
        raise NetlistError(f"instance {name} of {cell} not found in the netlist text")
    end = text.index(";", header.end())
    found = re.search(r"\." + pin + r"\s*\(([^()]*)\)", text[header.end():end])
    if not found:
        raise NetlistError(f"pin {pin} of {name} not found in the netlist text")
    return header.end() + found.start(1), header.end() + found.end(1), found.group(1)


def load(netlists, cell_models, top):
    modules = read_modules(netlists)
    cells = read_cell_pins(cell_models)
    for name in modules:
        cells.pop(name, None)
    return Design(modules, cells, top)

