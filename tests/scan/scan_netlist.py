# ============================================================================
# scan_netlist.py
# Netlist and Liberty reader, scan chain tracer
# ============================================================================

import gzip
import re
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Boolean function of a Liberty attribute, evaluated on a dict of pins
class Expression:

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, constant, symbol in self.TOKEN.findall(text):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif symbol.strip():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read Liberty function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.parse_unary())
        kind, value = self.take()
        if kind == "name":
            node = ("name", value)
        elif kind == "const":
            node = ("const", value)
        elif value == "(":
            node = self.parse_or()
            if self.take() != ("op", ")"):
                raise ValueError(f"unbalanced Liberty function '{self.text}'")
        else:
            raise ValueError(f"cannot read Liberty function '{self.text}'")
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", node)
        return node

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def value(self, env, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return env[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.value(env, node[1])
        left = self.value(env, node[1])
        right = self.value(env, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop_states = None
        self.next_state = None
        self.clocked_on = None
        self.asynchronous = []
        self.clock_gate = False
        self.gate_clock_pin = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    # 1 for a buffer, -1 for an inverter, None for any other cell
    def transfer(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        function = self.functions[outputs[0]]
        if function.names() != set(inputs):
            return None
        low = function.value({inputs[0]: 0})
        high = function.value({inputs[0]: 1})
        if (low, high) == (0, 1):
            return 1
        if (low, high) == (1, 0):
            return -1
        return None

    def constant(self, pin):
        function = self.functions.get(pin)
        if function is None or function.names():
            return None
        return function.value({})

    # Inversion from SI to this output in shift, or None if not a scan path
    def scan_output(self, pin):
        if self.flop_states is None or "SI" not in self.directions or "SE" not in self.directions:
            return None
        function = self.functions.get(pin)
        if function is None or not function.names() <= set(self.flop_states):
            return None
        others = sorted(self.next_state.names() - {"SE", "SI"})
        inversion = None
        for combination in range(1 << len(others)):
            env = {name: (combination >> index) & 1 for index, name in enumerate(others)}
            env["SE"] = 1
            seen = []
            for scan_bit in (0, 1):
                env["SI"] = scan_bit
                state = self.next_state.value(env)
                outputs = {self.flop_states[0]: state, self.flop_states[1]: 1 - state}
                seen.append(function.value(outputs))
            if seen == [0, 1]:
                this = 0
            elif seen == [1, 0]:
                this = 1
            else:
                return None
            if inversion is not None and inversion != this:
                return None
            inversion = this
        return inversion

    def clock_pin(self):
        names = self.clocked_on.names() if self.clocked_on else set()
        return next(iter(names)) if len(names) == 1 else None

    # Pin levels that keep the asynchronous clear and preset off
    def inactive_levels(self):
        levels = {}
        for expression in self.asynchronous:
            names = sorted(expression.names())
            for combination in range(1 << len(names)):
                env = {name: (combination >> index) & 1 for index, name in enumerate(names)}
                if expression.value(env) == 0:
                    break
            else:
                raise ValueError(f"{self.name}: '{expression.text}' is never inactive")
            for name in names:
                if levels.get(name, env[name]) != env[name]:
                    raise ValueError(f"{self.name}: clear and preset conflict on {name}")
                levels[name] = env[name]
        return levels


# Cells of the Liberty files by name, only those in cells if it is given
def read_liberty(paths, cells=None):
    library = {}
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                if opened:
                    match = header.match(line)
                    group, name = (match.group(1), match.group(2)) if match else ("", "")
                    stack.append(group)
                    if group == "cell" and len(stack) == 2:
                        cell = Cell(name) if cells is None or name in cells else None
                        if cell is not None:
                            library[name] = cell
                    elif cell is not None and len(stack) == 3:
                        if group in ("pin", "bus"):
                            pin = name
                        elif group == "ff":
                            cell.flop_states = [part.strip().strip('"') for part in name.split(",")]
                    opened -= 1
                    stack.extend([""] * opened)
                elif cell is not None and len(stack) >= 3:
                    match = attribute.match(line)
                    if match:
                        key, value = match.groups()
                        group = stack[2]
                        if len(stack) == 3 and group in ("pin", "bus"):
                            if key == "direction":
                                cell.directions[pin] = value.strip()
                            elif key in ("function", "state_function"):
                                cell.functions[pin] = Expression(value)
                            elif key == "clock_gate_clock_pin" and value.strip() == "true":
                                cell.gate_clock_pin = pin
                        elif len(stack) == 3 and group == "ff":
                            if key == "next_state":
                                cell.next_state = Expression(value)
                            elif key == "clocked_on":
                                cell.clocked_on = Expression(value)
                            elif key in ("clear", "preset"):
                                cell.asynchronous.append(Expression(value))
                elif cell is not None and len(stack) == 2:
                    match = attribute.match(line)
                    if match and match.group(1) == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                for _ in range(closed):
                    if stack:
                        group = stack.pop()
                        if len(stack) == 1:
                            cell = None
                        if len(stack) == 2 and group in ("pin", "bus"):
                            pin = None
    return library


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (\\\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (\d+)
  | (//[^\n]*|/\*.*?\*/)
  | ([()\[\]{};,.:=\#])
  | (\S)
""", re.S | re.X)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, name, based, number, comment, symbol, other = match.groups()
        if comment:
            continue
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif based:
            yield ("const", based)
        elif number:
            yield ("num", number)
        elif symbol:
            yield ("sym", symbol)
        elif other:
            raise ValueError(f"unexpected character '{other}' in netlist")


# Bits of a based constant, most significant first
def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "xxxx" for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else "xxx" for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Instance:
    __slots__ = ("cell", "name", "pins", "line")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.ports = {}
        self.instances = []
        self.aliases = []
        self.parent = {}
        self.connections = None

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    # Joins the nets of assign statements and indexes pins by net
    def link(self):
        for left, right in self.aliases:
            a, b = self.find(left), self.find(right)
            if a != b:
                if b.startswith("1'b"):
                    a, b = b, a
                self.parent[b] = a
        self.members = defaultdict(list)
        for port in self.port_order:
            for bit in self.port_bits(port):
                self.members[self.find(bit)].append(bit)
        self.connections = defaultdict(list)
        for index, instance in enumerate(self.instances):
            for pin, nets in instance.pins.items():
                for position, net in enumerate(nets):
                    if net is not None:
                        self.connections[self.find(net)].append((index, pin, position))

    def net_of(self, instance, pin, position=0):
        nets = instance.pins.get(pin)
        if not nets or nets[position] is None:
            return None
        return self.find(nets[position])


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = list(tokens_of(text))
    modules = {}
    position = 0

    def expect(kind, value=None):
        nonlocal position
        token = tokens[position]
        if token[0] != kind or (value is not None and token[1] != value):
            raise ValueError(f"{path}: expected {value or kind}, found {token[1]}")
        position += 1
        return token[1]

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else (None, None)

    # One net expression as a list of bit nets, most significant first
    def net_reference():
        nonlocal position
        kind, value = peek()
        if kind == "sym" and value == "{":
            position += 1
            bits = []
            while peek() != ("sym", "}"):
                bits.extend(net_reference())
                if peek() == ("sym", ","):
                    position += 1
            position += 1
            return bits
        if kind == "const":
            position += 1
            return constant_bits(value)
        if kind == "sym" and value == ")":
            return []
        name = expect("name")
        if peek() == ("sym", "["):
            position += 1
            high = int(expect("num"))
            if peek() == ("sym", ":"):
                position += 1
                low = int(expect("num"))
                expect("sym", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            expect("sym", "]")
            return [f"{name}[{high}]"]
        return [name]

    # A whole bus named without an index stands for all its bits
    def bus_names(module, bus):
        expanded = []
        for net in bus:
            if net in module.ports and module.ports[net][1] is not None:
                expanded.extend(module.port_bits(net))
            else:
                expanded.append(net)
        return expanded

    while position < len(tokens):
        if peek() != ("name", "module"):
            position += 1
            continue
        position += 1
        module = Module(expect("name"), path)
        if peek() == ("sym", "("):
            position += 1
            while peek() != ("sym", ")"):
                kind, value = tokens[position]
                if kind == "name":
                    module.port_order.append(value)
                position += 1
            position += 1
        expect("sym", ";")
        while peek() != ("name", "endmodule"):
            kind, value = peek()
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if peek() == ("sym", "["):
                    position += 1
                    msb = int(expect("num"))
                    expect("sym", ":")
                    lsb = int(expect("num"))
                    expect("sym", "]")
                while True:
                    name = expect("name")
                    if value != "wire":
                        module.ports[name] = (value, msb, lsb)
                    if peek() == ("sym", ","):
                        position += 1
                        continue
                    expect("sym", ";")
                    break
            elif kind == "name" and value == "assign":
                position += 1
                left = bus_names(module, net_reference())
                expect("sym", "=")
                right = bus_names(module, net_reference())
                expect("sym", ";")
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of unequal widths in {module.name}")
                module.aliases.extend(zip(left, right))
            elif kind == "name":
                position += 1
                instance = Instance(value, expect("name"))
                expect("sym", "(")
                while peek() != ("sym", ")"):
                    if peek() == ("sym", ","):
                        position += 1
                        continue
                    expect("sym", ".")
                    pin = expect("name")
                    expect("sym", "(")
                    bits = net_reference()
                    expect("sym", ")")
                    instance.pins[pin] = bus_names(module, bits)
                position += 1
                expect("sym", ";")
                module.instances.append(instance)
            else:
                raise ValueError(f"{path}: cannot read '{value}' in module {module.name}")
        position += 1
        for name in module.port_order:
            if name not in module.ports:
                raise ValueError(f"{path}: port {name} of {module.name} has no direction")
        module.link()
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")


# The kit's flavours share functions and pins, so L and SL map to R.
def base_cell(name):
    return VT_SUFFIX.sub("_ASAP7_75t_R", name)


class Chain:
    def __init__(self, scan_out):
        self.scan_out = scan_out
        self.scan_in = None
        self.flops = 0
        self.inversion = 0
        self.clocks = set()
        self.first = None
        self.last = None
        self.problem = None
        self.order = []


# Scan chains of one module, traced from each scan output back to its input
class ModuleScan:
    def __init__(self, design, module, scan_in, scan_out):
        self.design = design
        self.module = module
        self.scan_in_port = scan_in
        self.scan_out_port = scan_out
        self.problems = []
        self.chains = {}
        self.owner = {}
        self.block_chains_used = {}
        self.clock_cache = {}
        for name in (scan_in, scan_out):
            if name not in module.ports:
                raise ValueError(f"{module.name} has no port {name}")
        self.scan_inputs = {module.find(bit): bit for bit in module.port_bits(scan_in)}
        self.flops = [index for index, instance in enumerate(module.instances)
                      if self.is_scan_flop(instance)]
        for bit in module.port_bits(scan_out):
            self.chains[bit] = self.trace(bit)
        self.check_cover()
        self.reset_levels = self.async_levels()

    # Cells of the instances
    def cell(self, instance):
        return self.design.cell(instance.cell)

    def block(self, instance):
        return self.design.block_scan(instance.cell)

    def is_scan_flop(self, instance):
        cell = self.cell(instance)
        if cell is None:
            return False
        return any(cell.scan_output(pin) is not None for pin in cell.outputs())

    # (kind, detail) of what drives a net
    def driver(self, net):
        if net.startswith("1'b"):
            return ("constant", net)
        for member in self.module.members.get(net, []):
            if self.module.ports[member.split("[")[0]][0] == "input":
                return ("port", member)
        drivers = []
        for index, pin, position in self.module.connections.get(net, []):
            instance = self.module.instances[index]
            if self.design.direction(instance.cell, pin) == "output":
                drivers.append((index, pin, position))
        if len(drivers) != 1:
            return ("undriven" if not drivers else "contention", net)
        return ("pin", drivers[0])

    # Port bit name inside a block of an instance's pin and position
    def block_bit(self, instance, pin, position):
        block = self.design.modules[instance.cell]
        return block.port_bits(pin)[position]

    def block_position(self, instance, bit):
        port = bit.split("[")[0]
        block = self.design.modules[instance.cell]
        return port, block.port_bits(port).index(bit)

    def trace(self, scan_out_bit):
        chain = Chain(scan_out_bit)
        net = self.module.find(scan_out_bit)
        seen = set()
        while True:
            if net in seen:
                chain.problem = f"loop at net {net}"
                return chain
            seen.add(net)
            if net in self.scan_inputs:
                chain.scan_in = self.scan_inputs[net]
                return chain
            kind, detail = self.driver(net)
            if kind != "pin":
                chain.problem = f"{kind} net {detail} reached" if kind != "port" else f"port {detail} reached"
                return chain
            index, pin, position = detail
            instance = self.module.instances[index]
            cell = self.cell(instance)
            if cell is not None:
                inversion = cell.scan_output(pin)
                transfer = cell.transfer()
                if inversion is not None:
                    if index in self.owner:
                        chain.problem = f"{instance.name} already on chain {self.owner[index]}"
                        return chain
                    self.owner[index] = scan_out_bit
                    chain.order.append(index)
                    chain.flops += 1
                    chain.inversion ^= inversion
                    chain.last = chain.last or instance.name
                    chain.first = instance.name
                    chain.clocks.add(self.clock_root(self.module.net_of(instance, cell.clock_pin())))
                    net = self.module.net_of(instance, "SI")
                elif transfer is not None:
                    chain.inversion ^= transfer < 0
                    net = self.module.net_of(instance, cell.inputs()[0])
                else:
                    chain.problem = f"{instance.name} ({instance.cell}) reached"
                    return chain
            elif instance.cell in self.design.modules:
                inner = self.block(instance)
                bit = self.block_bit(instance, pin, position)
                segment = inner.chains.get(bit)
                if segment is None:
                    chain.problem = f"{instance.name}/{bit} is not a scan output"
                    return chain
                if segment.problem:
                    chain.problem = f"{instance.name}: {segment.problem}"
                    return chain
                used = self.block_chains_used.setdefault((index, bit), scan_out_bit)
                if used != scan_out_bit:
                    chain.problem = f"{instance.name}/{bit} already on chain {used}"
                    return chain
                chain.flops += segment.flops
                chain.inversion ^= segment.inversion
                chain.last = chain.last or f"{instance.name}/{segment.last}"
                chain.first = f"{instance.name}/{segment.first}"
                for clock in segment.clocks:
                    port, bit_position = self.block_position(instance, clock) if clock else (None, 0)
                    chain.clocks.add(self.clock_root(self.module.net_of(instance, port, bit_position))
                                     if port else None)
                port, bit_position = self.block_position(instance, segment.scan_in)
                net = self.module.net_of(instance, port, bit_position)
            else:
                chain.problem = f"{instance.name} ({instance.cell}) has no model"
                return chain
            if net is None:
                chain.problem = f"open scan input at {instance.name}"
                return chain

    # Input port that clocks a net, through buffers and clock gates
    def clock_root(self, net):
        start = net
        if start in self.clock_cache:
            return self.clock_cache[start]
        root = None
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            if net in self.clock_cache:
                root = self.clock_cache[net]
                break
            kind, detail = self.driver(net)
            if kind == "port":
                root = detail
                break
            if kind != "pin":
                break
            instance = self.module.instances[detail[0]]
            cell = self.cell(instance)
            if cell is None:
                break
            if cell.clock_gate and cell.gate_clock_pin:
                net = self.module.net_of(instance, cell.gate_clock_pin)
            elif cell.transfer() is not None:
                net = self.module.net_of(instance, cell.inputs()[0])
            else:
                break
        self.clock_cache[start] = root
        return root

    def check_cover(self):
        orphans = [self.module.instances[index].name for index in self.flops if index not in self.owner]
        if orphans:
            self.problems.append(f"{len(orphans)} scan flops on no chain, {orphans[0]} among them")
        for index, instance in enumerate(self.module.instances):
            if instance.cell not in self.design.modules:
                continue
            inner = self.block(instance)
            for bit, segment in inner.chains.items():
                if (index, bit) not in self.block_chains_used:
                    self.problems.append(f"{instance.name}/{bit} is reached from no scan output")

    # Level that an input port must hold for a net to be at level
    def trace_level(self, net, level):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            kind, detail = self.driver(net)
            if kind == "port":
                return ("port", detail, level)
            if kind == "constant":
                return ("constant", detail, level)
            if kind != "pin":
                return ("open", net, level)
            index, pin, position = detail
            instance = self.module.instances[index]
            cell = self.cell(instance)
            if cell is not None:
                constant = cell.constant(pin)
                if constant is not None:
                    return ("constant", f"1'b{constant}", level)
                transfer = cell.transfer()
                if transfer is None:
                    return ("logic", instance.name, level)
                level ^= transfer < 0
                net = self.module.net_of(instance, cell.inputs()[0])
            elif instance.cell in self.design.modules:
                return ("logic", instance.name, level)
            else:
                return ("open", net, level)
        return ("open", net, level)

    # Input port levels that hold every asynchronous clear and preset off
    def async_levels(self):
        levels = {}

        def require(net, level, where):
            kind, detail, port_level = self.trace_level(net, level)
            if kind == "port":
                if levels.get(detail, port_level) != port_level:
                    self.problems.append(f"reset port {detail} cannot be inactive for {where}")
                levels[detail] = port_level
            elif kind == "constant":
                if detail != f"1'b{port_level}":
                    self.problems.append(f"asynchronous pin of {where} is tied active")
            else:
                self.design.notes.append(f"{self.module.name}: asynchronous pin of {where} "
                                         f"comes from {detail}, left to the design")

        for instance in self.module.instances:
            cell = self.cell(instance)
            if cell is not None and cell.asynchronous:
                for pin, level in cell.inactive_levels().items():
                    net = self.module.net_of(instance, pin)
                    if net is not None:
                        require(net, level, f"{instance.name}/{pin}")
            elif instance.cell in self.design.modules:
                inner = self.block(instance)
                for port, level in inner.reset_levels.items():
                    name, position = self.block_position(instance, port)
                    net = self.module.net_of(instance, name, position)
                    if net is not None:
                        require(net, level, f"{instance.name}/{port}")
        return levels


class Design:
    def __init__(self, netlists, liberty, scan_in="scan_in", scan_out="scan_out"):
        self.modules = {}
        for path in netlists:
            for name, module in read_netlist(path).items():
                if name in self.modules:
                    raise ValueError(f"module {name} is defined twice")
                self.modules[name] = module
        used = {base_cell(instance.cell) for module in self.modules.values()
                for instance in module.instances if instance.cell not in self.modules}
        self.library = read_liberty(liberty, used)
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scans = {}
        self.notes = []

    def cell(self, name):
        return self.library.get(base_cell(name))

    def direction(self, cell_name, pin):
        cell = self.cell(cell_name)
        if cell is not None:
            return cell.directions.get(pin)
        module = self.modules.get(cell_name)
        if module is not None and pin in module.ports:
            return module.ports[pin][0]
        return None

    def block_scan(self, name):
        if name not in self.scans:
            self.scans[name] = ModuleScan(self, self.modules[name], self.scan_in, self.scan_out)
        return self.scans[name]

    def cell_types(self):
        types = defaultdict(lambda: [0, False])
        for module in self.modules.values():
            for instance in module.instances:
                if instance.cell in self.modules:
                    continue
                entry = types[instance.cell]
                entry[0] += 1
                entry[1] = entry[1] or any(net is not None for nets in instance.pins.values()
                                           for net in nets)
        return types
