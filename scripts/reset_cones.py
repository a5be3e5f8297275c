#!/usr/bin/env python3
"""Reset-assertion check of a synthesized or routed gate-level netlist.

Both resets of the design are asserted asynchronously: a reset pin, and the
output of every flop that the pin clears through its asynchronous clear or
preset (the reset synchronizers' stages and flops cleared by them), change
at a time unrelated to any clock. Such a net, taken combinationally into the
next state of a register, makes that register's next value change inside its
capture window. A register that the same reset also resets takes either
value at that edge and its reset value at the next, so it is safe. Any other
register (one without that reset, a macro's input, a clock gate's enable or
an output port) can take part of the old and part of the new value, or load
when it should hold.

For each reset (a pin named with --async-port, active low) the check

1. finds the asynchronous nets of the reset: the pin and the outputs of
   sequential cells whose clear or preset the pin reaches, repeated until no
   new one is found;
2. marks every net that one of them reaches through combinational cells in
   functional mode (--constant pins, such as test_mode and scan_en, held at
   their functional value; an input of a cell counts only where the cell's
   output can still depend on it, given the constant inputs);
3. for each endpoint so reached (a data or enable input of a sequential cell,
   an input of a macro, an output port), evaluates its value with the reset
   asserted, its asynchronous nets at their cleared values and every other
   net unknown (three-valued, each cell exactly over its unknown inputs).

An endpoint whose value is then a constant is reset by that reset and
passes. Any other endpoint is a finding. The evaluation never reports a
constant that is not one, so a pass is sound; a finding may be pessimistic
where reconvergent logic cancels an unknown, and is then read by hand.

Exit 0 with no finding, 1 with findings, 2 when the netlist or a library
can't be read (an unknown cell, a function that can't be parsed, a reset pin
that is not an input of the netlist's top).
"""

import argparse
import collections
import gzip
import itertools
import re
import sys


class InputError(Exception):
    pass


# ---------------------------------------------------------------- liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # A simple attribute ends at its line, with or without a semicolon
    text = re.sub(r"^(\s*\w+\s*:\s*[^;\n{}]*?)\s*$", r"\1;", text, flags=re.M)
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty_groups(path):
    """Yield (cell name, group tree) for every cell of a Liberty file."""
    with open_text(path) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0

    def group(name, args):
        nonlocal position
        node = {"name": name, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            key = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                value = tokens[position]
                position += 1
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value += " " + tokens[position]
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attrs"][key] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(key, arguments))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                position += 1
        return node

    root = None
    while position < len(tokens):
        if tokens[position] == "library":
            position += 1
            while tokens[position] != "{":
                position += 1
            position += 1
            root = group("library", [])
            break
        position += 1
    if root is None:
        raise InputError(f"{path}: no library group")
    for node in root["groups"]:
        if node["name"] == "cell":
            yield node["args"][0], node


class Expression:
    """A Liberty function, parsed into a callable over a dict of 0/1."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise InputError(f"function {text!r} can't be parsed")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise InputError(f"function {text!r} can't be parsed")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                node = ("and", node, self.parse_unary())
            elif token is not None and (token in ("!", "(") or re.match(r"[A-Za-z_01]", token)):
                node = ("and", node, self.parse_unary())
            else:
                return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise InputError(f"function {self.text!r} can't be parsed")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise InputError(f"function {self.text!r} can't be parsed")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def value(self, env, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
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
    """What the check needs of a library cell."""

    def __init__(self, name, node):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_pins = set()
        self.state = None          # (var1, var2, clear, preset) of an ff or latch
        self.tables = {}           # output -> (inputs, truth table) of a combinational output
        for child in node["groups"]:
            if child["name"] in ("ff", "latch", "ff_bank", "latch_bank"):
                self.sequential = True
                attrs = child["attrs"]
                names = child["args"] + ["", ""]
                clear = Expression(attrs["clear"]) if "clear" in attrs else None
                preset = Expression(attrs["preset"]) if "preset" in attrs else None
                self.state = (names[0], names[1], clear, preset)
                for key in ("clocked_on", "enable"):
                    if key in attrs:
                        self.clock_pins |= Expression(attrs[key]).variables()
            elif child["name"] in ("statetable",):
                self.sequential = True
        if "clock_gating_integrated_cell" in node["attrs"]:
            self.sequential = True
        for child in node["groups"]:
            if child["name"] == "pin":
                self.add_pin(child["args"][0], child)
            elif child["name"] == "bus":
                for pin in child["groups"]:
                    if pin["name"] == "pin":
                        self.add_pin(pin["args"][0], pin, child)
                if not any(pin["name"] == "pin" for pin in child["groups"]):
                    self.add_pin(child["args"][0], child)
        if not self.sequential:
            for output, function in self.outputs.items():
                if function is None:
                    continue
                expression = Expression(function)
                inputs = sorted(expression.variables())
                unknown = [name for name in inputs if name not in self.inputs]
                if unknown:
                    raise InputError(f"{name}: function of {output} names {unknown}")
                table = []
                for bits in range(1 << len(inputs)):
                    env = {pin: (bits >> k) & 1 for k, pin in enumerate(inputs)}
                    table.append(expression.value(env))
                self.tables[output] = (inputs, table)

    def add_pin(self, pin, node, bus=None):
        attrs = dict(bus["attrs"]) if bus else {}
        attrs.update(node["attrs"])
        direction = attrs.get("direction")
        if attrs.get("clock") == "true" or "clock_gate_clock_pin" in attrs:
            self.clock_pins.add(pin)
        if direction == "input":
            self.inputs.append(pin)
        elif direction == "output":
            self.outputs[pin] = attrs.get("function")
        elif direction == "inout":
            self.inputs.append(pin)
            self.outputs[pin] = None

    @property
    def is_macro(self):
        return not self.sequential and not self.tables


def read_libraries(paths):
    cells = {}
    for path in paths:
        for name, node in parse_liberty_groups(path):
            if name not in cells:
                cells[name] = Cell(name, node)
    return cells


# ---------------------------------------------------------------- netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = []        # (cell, instance, {pin: [nets]})
        self.assigns = []          # (left net, right net)


def netlist_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{},;.:=]", text)


def read_netlist(path, top):
    try:
        return read_netlist_tokens(path, top)
    except IndexError:
        raise InputError(f"{path}: the netlist ends inside a module") from None


def read_netlist_tokens(path, top):
    with open(path) as handle:
        tokens = netlist_tokens(handle.read())
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise InputError(f"{path}: expected {token!r} at token {position}, found {tokens[position]!r}")
        position += 1

    def net_name(token):
        return token[1:] if token.startswith("\\") else token

    def read_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        expect("[")
        high = int(tokens[position])
        position += 1
        expect(":")
        low = int(tokens[position])
        position += 1
        expect("]")
        return high, low

    def read_bits(widths):
        """A connection: a list of bit nets, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(read_bits(widths))
            position += 1
            return bits
        if re.match(r"\d+'", token):
            position += 1
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise InputError(f"{path}: constant {token} has unknown bits")
            number = int(digits, base)
            return [f"1'b{(number >> k) & 1}" for k in reversed(range(int(size)))]
        name = net_name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                position += 1
                low = int(tokens[position])
                position += 1
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{k}]" for k in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(net_name(tokens[position]))
        position += 1
        widths = {}
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                span = read_range()
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(net_name(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if span:
                        widths[name] = span
                    bits = ([f"{name}[{k}]" for k in range(max(span), min(span) - 1, -1)]
                            if span else [name])
                    if token == "input":
                        module.inputs.extend(bits)
                    elif token == "output":
                        module.outputs.extend(bits)
                    elif token == "inout":
                        raise InputError(f"{path}: inout port {name}")
            elif token == "assign":
                position += 1
                left = read_bits(widths)
                expect("=")
                right = read_bits(widths)
                expect(";")
                if len(left) != len(right):
                    raise InputError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                cell = net_name(token)
                position += 1
                if tokens[position] == "#":
                    raise InputError(f"{path}: parameters on instance of {cell}")
                instance = net_name(tokens[position])
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = net_name(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = read_bits(widths) if tokens[position] != ")" else []
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell, instance, pins))
        position += 1
        modules[module.name] = module
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    for name, module in modules.items():
        if name != top:
            raise InputError(f"{path}: module {name} beside {top}: the check reads a flat netlist")
    return modules[top]


# ---------------------------------------------------------------- analysis

X = 2


def ternary(table, inputs, values):
    """Value of a cell output over three-valued inputs, exact over the unknowns."""
    unknown = [k for k, value in enumerate(values) if value == X]
    base = 0
    for k, value in enumerate(values):
        if value == 1:
            base |= 1 << k
    result = None
    for bits in itertools.product((0, 1), repeat=len(unknown)):
        index = base
        for k, bit in zip(unknown, bits):
            if bit:
                index |= 1 << k
        out = table[index]
        if result is None:
            result = out
        elif result != out:
            return X
    return result


def live_inputs(table, inputs, values):
    """Inputs on which the output can still depend, given the known ones."""
    live = []
    for k, value in enumerate(values):
        others = [j for j, other in enumerate(values) if other == X and j != k]
        base = 0
        for j, other in enumerate(values):
            if other == 1 and j != k:
                base |= 1 << j
        for bits in itertools.product((0, 1), repeat=len(others)):
            index = base
            for j, bit in zip(others, bits):
                if bit:
                    index |= 1 << j
            if table[index] != table[index | (1 << k)]:
                live.append(inputs[k])
                break
    return live


class Design:
    def __init__(self, module, cells, constants):
        self.module = module
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.combinational = []    # (instance, cell, {input pin: net}, {output pin: net})
        self.sequential = []
        self.macros = []
        self.drivers = {}
        for cell_name, instance, pins in module.instances:
            if cell_name not in cells:
                raise InputError(f"no library has cell {cell_name} (instance {instance})")
            cell = cells[cell_name]
            ins, outs = {}, {}
            for pin, bits in pins.items():
                if cell.is_macro and len(bits) != 1:
                    for k, net in enumerate(bits):
                        name = f"{pin}[{len(bits) - 1 - k}]"
                        (ins if pin in cell.inputs else outs)[name] = self.net(net)
                    continue
                if not bits:
                    continue
                if len(bits) != 1:
                    raise InputError(f"{instance}: pin {pin} of {cell_name} takes {len(bits)} bits")
                net = self.net(bits[0])
                if pin in cell.inputs:
                    ins[pin] = net
                elif pin in cell.outputs:
                    outs[pin] = net
                elif not cell.is_macro:
                    raise InputError(f"{instance}: {cell_name} has no pin {pin}")
                else:
                    raise InputError(f"{instance}: macro {cell_name} has no pin {pin}")
            record = (instance, cell, ins, outs)
            if cell.sequential:
                self.sequential.append(record)
            elif cell.is_macro:
                self.macros.append(record)
            else:
                self.combinational.append(record)
            for net in outs.values():
                self.drivers[net] = record
        self.constants = {}
        for pin, value in constants.items():
            bits = [bit for bit in module.inputs if bit == pin or bit.startswith(pin + "[")]
            if not bits:
                raise InputError(f"--constant {pin}: no such input of {module.name}")
            for bit in bits:
                self.constants[bit] = value
        self.order = self.topological()

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def topological(self):
        combinational = {record[0] for record in self.combinational}
        consumers = collections.defaultdict(list)
        pending = {}
        for record in self.combinational:
            instance, cell, ins, outs = record
            count = 0
            for net in ins.values():
                driver = self.drivers.get(net)
                if driver is not None and driver[0] in combinational:
                    consumers[net].append(record)
                    count += 1
            pending[instance] = count
        ready = [record for record in self.combinational if pending[record[0]] == 0]
        order = []
        while ready:
            record = ready.pop()
            order.append(record)
            for net in record[3].values():
                for consumer in consumers.get(net, ()):
                    pending[consumer[0]] -= 1
                    if pending[consumer[0]] == 0:
                        ready.append(consumer)
        if len(order) != len(self.combinational):
            raise InputError("combinational loop in the netlist")
        return order

    def simulate(self, fixed):
        """Three-valued values of every net with the given nets fixed."""
        values = collections.defaultdict(lambda: X)
        values["1'b0"] = 0
        values["1'b1"] = 1
        values.update(self.constants)
        values.update(fixed)
        for instance, cell, ins, outs in self.order:
            for pin, net in outs.items():
                if net in fixed:
                    continue
                inputs, table = cell.tables[pin]
                values[net] = ternary(table, inputs, [values[ins[name]] if name in ins else X
                                                       for name in inputs])
        return values

    def async_state(self, record, values):
        """The output values of a sequential cell whose clear or preset is active."""
        instance, cell, ins, outs = record
        if cell.state is None:
            return None
        var1, var2, clear, preset = cell.state

        def active(expression):
            if expression is None:
                return 0
            pins = sorted(expression.variables())
            table = []
            for bits in range(1 << len(pins)):
                env = {pin: (bits >> k) & 1 for k, pin in enumerate(pins)}
                table.append(expression.value(env))
            return ternary(table, pins, [values[ins[pin]] if pin in ins else X for pin in pins])

        cleared, preset_on = active(clear), active(preset)
        if cleared == 1 and preset_on == 0:
            state = {var1: 0, var2: 1}
        elif preset_on == 1 and cleared == 0:
            state = {var1: 1, var2: 0}
        else:
            return None
        result = {}
        for pin, net in outs.items():
            function = cell.outputs.get(pin)
            if function is None:
                continue
            expression = Expression(function)
            if not expression.variables() <= set(state):
                continue
            result[net] = expression.value(state)
        return result

    def async_pins(self, record):
        instance, cell, ins, outs = record
        if cell.state is None:
            return []
        _, _, clear, preset = cell.state
        pins = set()
        for expression in (clear, preset):
            if expression is not None:
                pins |= expression.variables()
        return [ins[pin] for pin in sorted(pins) if pin in ins]

    def reach(self, sources, base):
        """Nets that the sources reach through live inputs of combinational cells."""
        consumers = collections.defaultdict(list)
        for record in self.combinational:
            instance, cell, ins, outs = record
            for pin, net in ins.items():
                consumers[net].append((record, pin))
        live_cache = {}
        reached = {net: net for net in sources}
        queue = collections.deque(sources)
        while queue:
            net = queue.popleft()
            for record, pin in consumers.get(net, ()):
                instance, cell, ins, outs = record
                for output, onet in outs.items():
                    if onet in reached:
                        continue
                    key = (instance, output)
                    if key not in live_cache:
                        inputs, table = cell.tables[output]
                        live_cache[key] = set(live_inputs(
                            table, inputs, [base[ins[name]] if name in ins else X for name in inputs]))
                    if pin in live_cache[key]:
                        reached[onet] = reached[net]
                        queue.append(onet)
        return reached

    def endpoints(self):
        """(name, net) of every input that stores or leaves: register and
        clock-gate inputs but their clocks, macro inputs, output ports."""
        for instance, cell, ins, outs in self.sequential:
            for pin, net in ins.items():
                if pin in cell.clock_pins:
                    continue
                yield f"{instance}/{pin}", net
        for instance, cell, ins, outs in self.macros:
            for pin, net in ins.items():
                yield f"{instance}/{pin}", net
        for port in self.module.outputs:
            yield port, self.net(port)


def check(design, resets):
    base = design.simulate({})
    findings = []
    summary = []
    for port, asserted in resets.items():
        if port not in design.module.inputs:
            raise InputError(f"--async-port {port}: no such input of {design.module.name}")
        sources = {port: port}
        fixed = {port: asserted}
        async_cells = []
        while True:
            reached = design.reach(list(sources), base)
            values = design.simulate(fixed)
            grown = False
            for record in design.sequential:
                if any(net in reached for net in design.async_pins(record)):
                    state = design.async_state(record, values)
                    if state is None:
                        raise InputError(f"{record[0]}: its clear or preset is reached by {port} "
                                         f"but is not active with {port} asserted")
                    for net, value in state.items():
                        if net not in sources:
                            sources[net] = record[0]
                            fixed[net] = value
                            grown = True
                    if record[0] not in async_cells:
                        async_cells.append(record[0])
            if not grown:
                break
        reached = design.reach(list(sources), base)
        values = design.simulate(fixed)
        checked = 0
        for name, net in design.endpoints():
            if net not in reached:
                continue
            checked += 1
            if values[net] == X:
                findings.append((port, name, sources.get(reached[net], reached[net])))
        summary.append((port, async_cells, checked))
    return findings, summary


def register_name(endpoint):
    """The RTL register behind an endpoint, for grouping bits."""
    name = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], required=True,
                        help="Liberty file of the cells and macros (repeat)")
    parser.add_argument("--async-port", action="append", default=[], required=True,
                        help="an asynchronously asserted reset input, active low")
    parser.add_argument("--constant", action="append", default=[],
                        help="PIN=VALUE held in functional mode (repeat)")
    parser.add_argument("--expect", action="append", default=[],
                        help="a register expected among the findings (for cases); "
                             "then the check passes only if the findings are exactly these")
    args = parser.parse_args()
    try:
        constants = {}
        for item in args.constant:
            pin, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise InputError(f"--constant {item}: value must be 0 or 1")
            constants[pin] = int(value)
        cells = read_libraries(args.lib)
        module = read_netlist(args.netlist, args.top)
        design = Design(module, cells, constants)
        findings, summary = check(design, {port: 0 for port in args.async_port})
    except (InputError, KeyError, IndexError, ValueError, OSError) as error:
        print(f"reset cones: ERROR {error}")
        return 2

    for port, async_cells, checked in summary:
        print(f"reset {port}: {len(async_cells)} asynchronously cleared cells, "
              f"{checked} endpoints reached")
        for name in async_cells:
            print(f"  cleared: {name}")
    groups = collections.OrderedDict()
    for port, name, source in findings:
        groups.setdefault((port, register_name(name)), []).append((name, source))
    for (port, register), items in groups.items():
        sources = sorted({source for _, source in items})
        print(f"finding: {register} ({len(items)} bits) is not reset by {port}, "
              f"and its next value is reached from {', '.join(sources)}")
    registers = sorted({register for _, register in groups})
    print(f"reset cones: {len(findings)} endpoints in {len(groups)} registers not reset "
          f"by a reset that reaches them")
    if args.expect:
        expected = sorted(set(args.expect))
        if registers != expected:
            print(f"reset cones: FAIL expected {expected}, found {registers}")
            return 1
        print("reset cones: PASS (the expected findings, no other)")
        return 0
    if findings:
        print("reset cones: FAIL")
        return 1
    print("reset cones: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
