#!/usr/bin/env python3
"""Liberty models of a hardened level against the timing of its layout."""
import argparse
import os
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def read_liberty(path):
    """Groups and simple attributes of a Liberty file, with line numbers."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f'models: no Liberty file {path}')
    text = open(path).read()
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.isspace() and not token.startswith('/*') and token != '\\\n':
            tokens.append((token, line))
        line += token.count('\n')
    if sum(len(match.group(0)) for match in TOKEN.finditer(text)) != len(text):
        fail(f'models: {path} holds characters outside the Liberty syntax')

    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f'models: {path} ends inside a group')
        token, where = tokens[position]
        if expected is not None and token != expected:
            fail(f'models: {path} line {where}: "{expected}" expected, "{token}" found')
        position += 1
        return token, where

    def body(group):
        while True:
            token, where = take()
            if token == '}':
                return
            following, _ = take()
            if following == ':':
                value = []
                while tokens[position][0] != ';':
                    value.append(take()[0])
                take(';')
                group.attributes[token] = ' '.join(value).strip('"')
            elif following == '(':
                arguments = []
                while tokens[position][0] != ')':
                    argument = take()[0]
                    if argument != ',':
                        arguments.append(argument.strip('"'))
                take(')')
                after, _ = take()
                if after == '{':
                    child = Group(token, arguments[0] if arguments else '', where)
                    child.arguments = arguments
                    body(child)
                    group.groups.append(child)
                elif after == ';':
                    group.attributes.setdefault(token, arguments)
                else:
                    fail(f'models: {path} line {where}: "{after}" after {token}(...)')
            else:
                fail(f'models: {path} line {where}: "{following}" after {token}')

    token, where = take()
    if token != 'library':
        fail(f'models: {path} line {where}: no library group')
    take('(')
    name = take()[0].strip('"')
    take(')')
    take('{')
    library = Group('library', name, where)
    body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace('\\', '').replace('"', '').replace(' ', '').split(',') if value]


class Table:
    def __init__(self, group, templates):
        self.group = group
        self.line = group.line
        values = group.attributes.get('values')
        if not values:
            fail(f'models: table {group.kind} at line {group.line} has no values')
        self.rows = [numbers(row) for row in values]
        template = group.name
        self.variables = []
        self.indices = []
        if template == 'scalar':
            return
        if template not in templates:
            fail(f'models: table {group.kind} at line {group.line} uses no known template {template}')
        for number in (1, 2):
            variable = templates[template].attributes.get(f'variable_{number}')
            if variable is None:
                continue
            index = group.attributes.get(f'index_{number}', templates[template].attributes.get(f'index_{number}'))
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        shape = [len(self.rows), len(self.rows[0])]
        if len(self.indices) == 1 and (len(self.rows) != 1 or len(self.rows[0]) != len(self.indices[0])):
            fail(f'models: table {group.kind} at line {group.line} does not match its index')
        if len(self.indices) == 2 and shape != [len(index) for index in self.indices]:
            fail(f'models: table {group.kind} at line {group.line} does not match its indices')

    def at(self, **conditions):
        """The value at the given variables, linear between the points and
        beyond the ends, as static timing reads a table."""
        if not self.variables:
            return self.rows[0][0]
        for variable in self.variables:
            if variable not in conditions:
                fail(f'models: table {self.group.kind} at line {self.line} is indexed by {variable}')

        def locate(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = 1
            while upper < len(index) - 1 and value > index[upper]:
                upper += 1
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        first = locate(self.indices[0], conditions[self.variables[0]])
        if len(self.variables) == 1:
            row = self.rows[0]
            return row[first[0]] + first[2] * (row[first[1]] - row[first[0]])
        second = locate(self.indices[1], conditions[self.variables[1]])

        def along(row):
            return row[second[0]] + second[2] * (row[second[1]] - row[second[0]])

        low, high = along(self.rows[first[0]]), along(self.rows[first[1]])
        return low + first[2] * (high - low)


def model_cell(library):
    cells = library.find('cell')
    if len(cells) != 1:
        fail(f'models: {len(cells)} cells in library {library.name}, one expected')
    return cells[0]


def ports(cell):
    """Pin groups of the cell, bus members included, and the buses."""
    pins = {}
    buses = {}
    for group in cell.groups:
        if group.kind == 'pin':
            pins[group.name] = (group, group.attributes.get('direction'))
        elif group.kind == 'bus':
            direction = group.attributes.get('direction')
            members = []
            for pin in group.find('pin'):
                pins[pin.name] = (pin, pin.attributes.get('direction', direction))
                members.append(int(re.search(r'\[(\d+)\]$', pin.name).group(1)))
            if not members:
                fail(f'models: bus {group.name} at line {group.line} has no pins')
            buses[group.name] = (direction, max(members), min(members))
    return pins, buses


def prepare(args):
    library = read_liberty(args.liberty)
    cell = model_cell(library)
    pins, buses = ports(cell)
    scalars = {name: direction for name, (_, direction) in pins.items() if '[' not in name}

    # Wrapper netlist with the model's ports
    declarations = []
    for name, (direction, high, low) in sorted(buses.items()):
        declarations.append(f'  {direction} [{high}:{low}] {name};')
    for name, direction in sorted(scalars.items()):
        declarations.append(f'  {direction} {name};')
    names = sorted(buses) + sorted(scalars)
    connections = ',\n'.join(f'    .{name}({name})' for name in names)
    with open(args.wrapper, 'w') as wrapper:
        wrapper.write(f'// Generated by scripts/check_models.py from {os.path.basename(args.liberty)}\n')
        wrapper.write(f'module {cell.name}_wrapper ({", ".join(names)});\n')
        wrapper.write('\n'.join(declarations) + '\n')
        wrapper.write(f'  {cell.name} u_model (\n{connections}\n  );\nendmodule\n')

    # Clocks of each port, from the clocks its arcs relate to
    with open(args.ports, 'w') as output:
        output.write(f'# Generated by scripts/check_models.py from {os.path.basename(args.liberty)}\n')
        output.write('set model_ports {\n')
        for name, (group, direction) in sorted(pins.items()):
            clocks = sorted({timing.attributes.get('related_pin', '') for timing in group.find('timing')} - {''})
            if group.attributes.get('clock') == 'true':
                kind = 'clock'
            elif direction not in ('input', 'output'):
                fail(f'models: port {name} at line {group.line} is {direction}, not input or output')
            else:
                kind = direction
            output.write(f'  {{{name}}} {{{kind} {{{" ".join(clocks)}}}}}\n')
        output.write('}\n')
    return 0


def read_figures(path):
    """figure lines of a session: key words, then the value."""
    if not os.path.isfile(path):
        fail(f'models: no report {path}')
    figures = {}
    verdict = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'figure':
            figures[tuple(words[1:-1])] = None if words[-1] == 'none' else float(words[-1])
        elif words[0] in ('pass', 'fail'):
            verdict = words[0]
    if verdict != 'pass':
        fail(f'models: the session of {path} did not pass')
    return figures


# What each arc of the model is measured against. Checks and delays of data
# ports go through static timing of both sides, so a model arc compares by
# the slack or arrival it gives in the model's session. Arcs of the clock pins
# have no path in the model's session and are read from the table.
CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold'}

# Differences of known cause, by cell, port and arc. The constraints bound
# the reset pins of sc_top by set_max_delay -ignore_clock_latency. The
# layout's timing drops the capture clock's latency there, while a setup arc
# of the model counts it as margin, so the model is optimistic by up to that
# latency. Such a difference is listed with its cause, and it fails when it
# is negative or larger than the clock's latency.
KNOWN = {
    ('sc_top', 'rst_n', 'setup_rising'): 'reset bound ignores clock latency',
    ('sc_top', 'ring_rst_n', 'setup_rising'): 'reset bound ignores clock latency',
}
# A model's pulse-width arc takes no credit for the clock path that the
# pulse's two edges share, which the layout's check takes, so the model asks
# for a wider pulse than the layout needs. That difference is listed too,
# and fails when the model is optimistic or the difference exceeds the
# clock's latency, which bounds the shared path.
PULSE_CAUSE = 'no reconvergence credit in the model'

# A long wire behind an input port (outline B's ring inputs cross 190 um of
# blocked channel) reaches the model as a lumped pin capacitance, which loads
# the port's driver more than the layout's wire, shielded by its resistance,
# does, so the model's data arrives late. Its setup arcs are then
# pessimistic and its hold arcs optimistic. The difference is listed when
# the pin's capacitance exceeds LONG_WIRE_FF, the model errs that way by at
# most twice the limit, and for hold the layout's own slack is positive.
LONG_WIRE_FF = 10.0
WIRE_CAUSE = 'lumped port wire in the model'
EDGES = {'rise_constraint': 'rise', 'fall_constraint': 'fall', 'cell_rise': 'rise', 'cell_fall': 'fall',
         'rise_transition': 'rise', 'fall_transition': 'fall'}


def compare(args):
    library = read_liberty(args.liberty)
    cell = model_cell(library)
    templates = {group.name: group for group in library.find('lu_table_template')}
    pins, _ = ports(cell)
    layout = read_figures(args.layout)
    model = read_figures(args.model)
    limit = args.period * args.share / 100
    source = os.path.basename(args.liberty)
    where = f'{args.level} {args.corner}'

    rows = []
    problems = []

    # Hardened blocks among the clock sinks add their own tree
    blocks = {}
    for path in args.blocks:
        block_library = read_liberty(path)
        blocks[model_cell(block_library).name] = (block_library, ports(model_cell(block_library))[0])

    def tree_latency(value, port, edge, delay):
        pick = min if delay == 'min' else max
        for key, arrival in layout.items():
            if key[:4] != ('block_arrival', port, edge, delay):
                continue
            sink, block_cell = key[4], key[5]
            slew = layout.get(('block_slew',) + key[1:])
            if block_cell not in blocks or arrival is None or slew is None:
                problems.append(f'{where}: no model or transition for the clock sink {sink} ({block_cell})')
                continue
            block_library, block_pins = blocks[block_cell]
            pin = sink.rsplit('/', 1)[-1]
            block_templates = {group.name: group for group in block_library.find('lu_table_template')}
            trees = [table for timing in block_pins[pin][0].find('timing')
                     if timing.attributes.get('timing_type') == f'{delay}_clock_tree_path'
                     for table in timing.groups if table.kind == f'cell_{edge}'] if pin in block_pins else []
            if len(trees) != 1:
                problems.append(f'{where}: {block_cell} pin {pin} has {len(trees)} {delay} clock tree tables '
                                f'of {edge}')
                continue
            value = pick(value, arrival + Table(trees[0], block_templates).at(input_net_transition=slew))
        return value

    known = []
    pin_capacitance = {}
    for port, (group, direction) in pins.items():
        try:
            pin_capacitance[port] = float(group.attributes.get('capacitance', 0.0))
        except (TypeError, ValueError):
            problems.append(f'{where}: port {port} has an unreadable capacitance')

    def measure(port, arc, quantity, model_value, layout_value, line, clock=None):
        if model_value is None or layout_value is None:
            side = 'model' if model_value is None else 'layout'
            problems.append(f'{where}: {port} {arc} ({source} line {line}) has no figure in the {side} session')
            return
        difference = model_value - layout_value
        text = (f'{port} {arc} ({source} line {line}): {quantity} {model_value:.2f} ps in the model, '
                f'{layout_value:.2f} ps in the layout, off by {difference:+.2f} ps')
        cause = KNOWN.get((cell.name, port, arc.split()[0]))
        if arc.startswith('min_pulse_width'):
            cause = PULSE_CAUSE
        if quantity == 'slack' and abs(difference) > limit and pin_capacitance.get(port, 0.0) > LONG_WIRE_FF:
            hold = arc.startswith('hold')
            if (not hold and -2 * limit <= difference < 0) or (hold and 0 < difference <= 2 * limit and layout_value > 0):
                known.append((abs(difference), f'{text}, {pin_capacitance[port]:.1f} fF at the pin ({WIRE_CAUSE})'))
                return
        if cause and abs(difference) > limit:
            latency = clock_latency(clock)
            if latency is not None and 0 < difference <= latency:
                known.append((difference, f'{text}, within the {latency:.2f} ps latency of {clock} ({cause})'))
                return
        rows.append((abs(difference), port, arc, model_value, layout_value, line))
        if abs(difference) > limit:
            problems.append(f'{where}: {text}, limit {limit:.2f} ps')

    def clock_latency(clock):
        value = layout.get(('latency', 'max', clock, 'rise'))
        return None if value is None else tree_latency(value, clock, 'rise', 'max')

    def lookup(figures, key, side, line):
        if key not in figures:
            problems.append(f'{where}: {" ".join(key)} ({source} line {line}) is missing from the {side} session')
            return None
        return figures[key]

    for port, (group, direction) in sorted(pins.items()):
        if ('port', port) not in layout:
            problems.append(f'{where}: port {port} ({source} line {group.line}) is not a port of the layout')
            continue
        clock_pin = group.attributes.get('clock') == 'true'
        for timing in group.find('timing'):
            kind = timing.attributes.get('timing_type')
            tables = [table for table in timing.groups if table.kind in EDGES]
            unknown = [table.kind for table in timing.groups if table.kind not in EDGES]
            if unknown:
                problems.append(f'{where}: {port} {kind} at line {timing.line} has tables {" ".join(unknown)} '
                                f'that the check does not read')
            early = 'sdf_cond' in timing.attributes
            for table_group in tables:
                table = Table(table_group, templates)
                edge = EDGES[table_group.kind]
                arc = f'{kind}{" early" if early else ""} {table_group.kind}'
                line = table_group.line
                if kind in CHECKS and direction == 'input' and not clock_pin:
                    clock = timing.attributes.get('related_pin', '')
                    key = (CHECKS[kind], port, clock, edge)
                    measure(port, arc, 'slack', lookup(model, key, 'model', line),
                            lookup(layout, key, 'layout', line), line, clock)
                elif kind == 'rising_edge' and direction == 'output':
                    quantity = 'arrival' if table_group.kind.startswith('cell_') else 'slew'
                    key = (quantity, 'min' if early else 'max', port, edge)
                    measure(port, arc, 'arrival' if quantity == 'arrival' else 'transition',
                            lookup(model, key, 'model', line), lookup(layout, key, 'layout', line), line)
                elif clock_pin and kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                    slew = lookup(layout, ('clock_slew', port, edge), 'layout', line)
                    delay = kind.split('_')[0]
                    value = lookup(layout, ('latency', delay, port, edge), 'layout', line)
                    if slew is not None and value is not None:
                        value = tree_latency(value, port, edge, delay)
                        measure(port, arc, 'latency', table.at(input_net_transition=slew), value, line)
                elif clock_pin and kind == 'minimum_period':
                    measure(port, arc, 'period', table.at(), lookup(layout, ('period', port), 'layout', line), line)
                elif clock_pin and kind == 'min_pulse_width':
                    slew = lookup(layout, ('clock_slew', port, 'rise'), 'layout', line)
                    pulse = 'high' if edge == 'rise' else 'low'
                    value = lookup(layout, ('pulse', pulse, port), 'layout', line)
                    if slew is not None:
                        measure(port, arc, 'pulse width', table.at(related_pin_transition=slew), value, line, port)
                else:
                    problems.append(f'{where}: {port} {kind} {table_group.kind} at line {line} is an arc '
                                    f'that the check does not read')

    # Paths the layout has that the model leaves out
    for key, value in sorted(layout.items()):
        if key[0] == 'unmodelled' and value:
            problems.append(f'{where}: the layout times paths from {key[1]}, which has no arc in the model')
    for key, value in sorted(layout.items()):
        if key[0] in ('setup', 'hold') and value is not None and model.get(key) is None:
            problems.append(f'{where}: the layout times {key[0]} of {key[1]} {key[3]} at {key[2]} '
                            f'and the model does not')

    if not rows:
        problems.append(f'{where}: no arc compared')
    rows.sort(reverse=True)
    with open(args.report, 'w') as report:
        report.write(f'# {where}: model arcs of {source} against the layout, limit {limit:.2f} ps\n')
        report.write('# difference port arc model layout line\n')
        for difference, port, arc, model_value, layout_value, line in rows:
            report.write(f'{difference:.2f} {port} {arc.replace(" ", ":")} {model_value:.2f} {layout_value:.2f} {line}\n')
        for difference, text in sorted(known, reverse=True):
            report.write(f'# known: {text}\n')
    for difference, text in sorted(known, reverse=True):
        print(f'known models {where}: {text}')
    if rows:
        worst = rows[0]
        print(f'figure models {where} arcs {len(rows)} worst {worst[0]:.2f} ps at {worst[1]} '
              f'{worst[2].replace(" ", ":")} (line {worst[5]})')
    for problem in problems:
        print(f'FAIL models {problem}')
    if problems:
        return 1
    print(f'pass models {where}')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prepare')
    first.add_argument('liberty')
    first.add_argument('--wrapper', required=True)
    first.add_argument('--ports', required=True)
    second = commands.add_parser('compare')
    second.add_argument('liberty')
    second.add_argument('--level', required=True)
    second.add_argument('--corner', required=True)
    second.add_argument('--layout', required=True, help='figures of the layout session')
    second.add_argument('--model', required=True, help='figures of the model session')
    second.add_argument('--period', type=float, required=True, help='core clock period in ps')
    second.add_argument('--share', type=float, default=2.0, help='limit in percent of the period')
    second.add_argument('--report', required=True)
    second.add_argument('--blocks', nargs='*', default=[], help='Liberty models of the hardened blocks inside')
    args = parser.parse_args()
    return prepare(args) if args.command == 'prepare' else compare(args)


if __name__ == '__main__':
    sys.exit(main())
