#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced back from each scan_out bit."""
import argparse
import re
import sys

MODULE = re.compile(r'^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule', re.S | re.M)
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;', re.M)
DECLARATION = re.compile(
    r'^\s*(input|output)\b\s*(?:(?:reg|wire|logic)\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);', re.M)


def net_name(text):
    return text.strip().lstrip('\\').strip()


def connection(text):
    """Nets of a port connection, most significant first."""
    text = text.strip()
    if text.startswith('{') and text.endswith('}'):
        return [net_name(part) for part in text[1:-1].split(',')]
    return [net_name(text)]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.body = body
        self.inputs = set()
        self.outputs = set()
        self.ports = {}
        for declaration in DECLARATION.finditer(body):
            for port in declaration.group(5).split(','):
                port = port.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    step = -1 if high >= low else 1
                    bits = [f'{port}[{bit}]' for bit in range(high, low + step, step)]
                else:
                    bits = [port]
                self.ports[port] = bits
                (self.inputs if declaration.group(1) == 'input' else self.outputs).update(bits)
        self.block = False
        self.cells = None
        self.driver = None

    def pins(self, port, text):
        """Pin bits of an instance of this module and their nets."""
        nets = connection(text)
        bits = self.ports.get(port, [port])
        if len(nets) == 1 and len(bits) > 1:
            nets = [f'{nets[0]}[{bit[len(port) + 1:-1]}]' if nets[0] else '' for bit in bits]
        if len(nets) != len(bits):
            sys.exit(f'{len(nets)} nets on the {len(bits)} bits of {self.name} port {port}')
        return zip(bits, nets)


def read_modules(paths, block):
    modules = {}
    for path in paths:
        for match in MODULE.finditer(open(path).read()):
            modules[match.group(1)] = Module(match.group(1), match.group(3))
            modules[match.group(1)].block = block
    return modules


class Design:
    def __init__(self, modules):
        self.modules = modules

    def load(self, name):
        """Instances and net drivers of a netlist module, read once."""
        module = self.modules[name]
        if module.cells is not None:
            return module
        module.cells = {}
        module.driver = {}
        for match in INSTANCE.finditer(module.body):
            cell, instance = match.group(1), net_name(match.group(2))
            if cell not in self.modules:
                sys.exit(f'no model for cell {cell} ({instance})')
            definition = self.modules[cell]
            pins = {}
            for port, text in PIN.findall(match.group(3)):
                pins.update(definition.pins(port, text))
            module.cells[instance] = (cell, pins)
            for pin in definition.outputs:
                if pins.get(pin):
                    module.driver[pins[pin]] = (instance, pin)
        for target, source in ASSIGN.findall(module.body):
            module.driver[net_name(target)] = ('=', net_name(source))
        module.body = None
        return module

    def is_block(self, cell):
        return self.modules[cell].block

    def cell(self, place, instance):
        return self.load(place[-1][1]).cells[instance]

    def follow(self, place, net, route=None):
        """Back through buffers, inverters and the ports of blocks. Gives the
        place and net reached, the cell that drives it (None at a top input or
        an undriven net) and the inversions on the way."""
        inversions = 0
        for _ in range(100000):
            module = self.load(place[-1][1])
            if net in module.inputs and len(place) > 1:
                instance = place[-1][0]
                if route is not None:
                    route.append(f'{instance} {net}')
                place = place[:-1]
                net = self.cell(place, instance)[1].get(net, '')
                continue
            if net in module.inputs or net not in module.driver:
                return place, net, None, inversions
            instance, pin = module.driver[net]
            if instance == '=':
                net = pin
                continue
            cell, pins = module.cells[instance]
            if self.is_block(cell):
                if route is not None:
                    route.append(f'{instance} {pin}')
                place = place + ((instance, cell),)
                net = pin
            elif re.match(r'(BUF|HB)', cell):
                net = pins.get('A', '')
            elif re.match(r'(CK)?INV', cell):
                net = pins.get('A', '')
                inversions += 1
            else:
                return place, net, instance, inversions
        return place, net, None, inversions

    def flops(self, place, test):
        found = []
        for instance, (cell, _) in self.load(place[-1][1]).cells.items():
            if self.is_block(cell):
                found += self.flops(place + ((instance, cell),), test)
            elif test(cell):
                found.append((place, instance))
        return found


def label(place, name):
    return '/'.join([instance for instance, _ in place[1:]] + [name])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', nargs='+', help='the level first, then the netlists of its blocks')
    parser.add_argument('--top', required=True)
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--clocks', nargs='+', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--blocks', nargs='*', default=[],
                        help='instances whose own chains follow those of the level, in this order')
    parser.add_argument('--stitch', nargs='*', default=[],
                        help='clock:first:count of the chains stitched in the level')
    parser.add_argument('--include', required=True)
    args = parser.parse_args()
    if args.chains < 1:
        sys.exit('no scan chains to trace')

    # Clock of each stitched chain
    stitched = {}
    for spec in args.stitch:
        clock, first, count = spec.split(':')
        for index in range(int(first), int(first) + int(count)):
            if index in stitched or index >= args.chains:
                sys.exit(f'stitched chain {index} of {spec} taken twice or beyond {args.chains} chains')
            stitched[index] = clock

    modules = read_modules(args.models, False)
    netlists = read_modules(args.netlist, True)
    if args.top not in netlists:
        sys.exit(f'no module {args.top} in {args.netlist[0]}')
    modules.update(netlists)
    design = Design(modules)
    root = ((None, args.top),)
    top = design.load(args.top)

    # Chains expected through each block
    missing = [block for block in args.blocks if block not in top.cells]
    if missing:
        sys.exit(f'no block instance {" ".join(missing)} in {args.top}')
    block_chains = 0
    if args.blocks:
        block_chains = len(modules[top.cells[args.blocks[0]][0]].ports.get('scan_out', []))
        if block_chains == 0:
            sys.exit(f'block {args.blocks[0]} has no scan_out port')
    own = args.chains - block_chains * len(args.blocks)
    if own < 0 or (args.stitch and sorted(stitched) != list(range(own))):
        sys.exit(f'{args.chains} chains do not hold {len(stitched)} stitched ones '
                 f'and {len(args.blocks)} blocks of {block_chains}')
    expected = {}
    for number, block in enumerate(args.blocks):
        for chain in range(block_chains):
            expected[own + number * block_chains + chain] = [
                f'{block} scan_out[{chain}]', f'{block} scan_in[{chain}]']

    scan_flop = lambda cell: cell.startswith('SDFH')
    clock_cell = lambda cell: cell.startswith('ICG')

    def clock_of(place, flop):
        net = design.cell(place, flop)[1].get('CLK', '')
        while True:
            place, net, name, _ = design.follow(place, net)
            if name is not None and clock_cell(design.cell(place, name)[0]):
                net = design.cell(place, name)[1].get('CLK', '')
                continue
            at_port = name is None and len(place) == 1 and net in top.inputs
            return net if at_port else f'(from {label(place, name or net)})'

    # Spare flops stand outside the chains while D, SI and SE are still on
    # their group's tie; one that a change has used must be in a chain
    def unused_spare(place, name):
        if not name.startswith('spare_'):
            return False
        pins = design.cell(place, name)[1]
        tie = name.split('_flop')[0] + '_zero'
        return all(pins.get(pin, '').strip() == tie for pin in ('D', 'SI', 'SE'))

    flops = set(flop for flop in design.flops(root, scan_flop) if not unused_spare(*flop))
    problems = []
    chained = set()
    rows = []
    for index in range(args.chains):
        members = []
        seen = set()
        route = []
        place, net, name, inversions = design.follow(root, f'scan_out[{index}]', route)
        while name is not None and scan_flop(design.cell(place, name)[0]) and (place, name) not in seen:
            members.append((place, name))
            seen.add((place, name))
            inversions += 1
            scan_input = design.cell(place, name)[1].get('SI', '')
            place, net, name, more = design.follow(place, scan_input, route)
            inversions += more
        members.reverse()
        chained.update(members)
        clocks = sorted({clock_of(*flop) for flop in members})
        enables = set()
        for flop_place, flop in members:
            enable = design.cell(flop_place, flop)[1].get('SE', '')
            source_place, source, _, flips = design.follow(flop_place, enable)
            if len(source_place) > 1:
                source = label(source_place, source)
            enables.add(source if flips % 2 == 0 else f'inverted {source}')
        state = 'ok'
        if net != f'scan_in[{index}]' or name is not None or len(place) > 1:
            if name is not None:
                start = label(place, name)
            elif not net:
                start = 'an open'
            elif len(place) == 1 and net in top.inputs:
                start = f'port {net}'
            else:
                start = f'undriven net {label(place, net)}'
            state = f'broken: the chain from scan_out[{index}] starts at {start}'
        elif len(clocks) != 1 or clocks[0] not in args.clocks:
            state = f'clocks mixed or unknown: {" ".join(clocks)}'
        elif index in stitched and clocks[0] != stitched[index]:
            state = f'expected clock {stitched[index]}'
        elif enables != {'scan_en'}:
            state = f'scan enable from {" ".join(sorted(enables))}'
        elif args.blocks and route != expected.get(index, []):
            state = f'runs through {", ".join(route) or "no block"}, expected {", ".join(expected.get(index, [])) or "no block"}'
        if state != 'ok':
            problems.append(f'chain {index}: {state}')
        clock = clocks[0] if len(clocks) == 1 and clocks[0] in args.clocks else args.clocks[0]
        rows.append((index, len(members), inversions % 2, args.clocks.index(clock)))
        blocks = sorted({place[1][0] for place, _ in members if len(place) > 1})
        through = f', through {" ".join(blocks)}' if blocks else ''
        print(f'chain {index}: {len(members)} flops, clock {" ".join(clocks) or "none"}, '
              f'{"inverting" if inversions % 2 else "non-inverting"}{through}, {state}')

    unchained = flops - chained
    if unchained:
        first = label(*min(unchained, key=lambda flop: label(*flop)))
        problems.append(f'{len(unchained)} scan flops in no chain, such as {first}')
    print(f'{len(flops)} scan flops, {len(chained)} in chains')

    # Table for the testbench
    with open(args.include, 'w') as include:
        include.write(f'localparam int CHAINS = {args.chains};\n')
        include.write(f'localparam int CLOCKS = {len(args.clocks)};\n')
        for name, column in (('LENGTH', 1), ('INVERT', 2), ('CLOCK', 3)):
            values = ', '.join(str(row[column]) for row in rows)
            include.write(f"localparam int {name} [CHAINS] = '{{{values}}};\n")
        include.write(f'localparam int LONGEST = {max(row[1] for row in rows)};\n')

    for problem in problems:
        print(f'FAIL {problem}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
