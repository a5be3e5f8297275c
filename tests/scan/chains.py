#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced back from each scan_out bit."""
import argparse
import re
import sys

MODULE = re.compile(r'^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule', re.S | re.M)
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;', re.M)
DECLARATION = re.compile(r'^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);', re.M)


def net_name(text):
    return text.strip().lstrip('\\').strip()


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        for match in MODULE.finditer(open(path).read()):
            pins = set()
            for declaration in DECLARATION.finditer(match.group(3)):
                if declaration.group(1) == 'output':
                    pins.update(name.strip() for name in declaration.group(5).split(','))
            outputs[match.group(1)] = pins
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--clocks', nargs='+', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--include', required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.models)
    text = open(args.netlist).read()
    top = next((m for m in MODULE.finditer(text) if m.group(1) == args.top), None)
    if top is None:
        sys.exit(f'no module {args.top} in {args.netlist}')
    body = top.group(3)

    # Drivers of every net
    inputs = set()
    for declaration in DECLARATION.finditer(body):
        if declaration.group(1) != 'input':
            continue
        for name in declaration.group(5).split(','):
            name = name.strip()
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f'{name}[{bit}]')
            else:
                inputs.add(name)
    driver = {}
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), net_name(match.group(2))
        if cell not in outputs:
            sys.exit(f'no model for cell {cell} ({name})')
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (cell, pins)
        for pin in outputs[cell]:
            if pins.get(pin):
                driver[pins[pin]] = (name, pin)
    for target, source in ASSIGN.findall(body):
        driver[net_name(target)] = ('=', net_name(source))

    def follow(net, stop):
        """Back through buffers, inverters and stop(cell) cells; gives the net, the cell and the inversions."""
        inversions = 0
        for _ in range(10000):
            if net in inputs or net not in driver:
                return net, None, inversions
            name, pin = driver[net]
            if name == '=':
                net = pin
                continue
            cell, pins = cells[name]
            if re.match(r'(BUF|HB)', cell):
                net = pins.get('A', '')
            elif re.match(r'(CK)?INV', cell):
                net = pins.get('A', '')
                inversions += 1
            elif stop(cell):
                return net, name, inversions
            else:
                return net, name, inversions
        return net, None, inversions

    scan_flop = lambda cell: cell.startswith('SDFH')
    clock_cell = lambda cell: cell.startswith('ICG')

    def clock_of(flop):
        net = cells[flop][1].get('CLK', '')
        while True:
            net, name, _ = follow(net, clock_cell)
            if name is not None and clock_cell(cells[name][0]):
                net = cells[name][1].get('CLK', '')
                continue
            return net if name is None and net in inputs else f'(from {name or net})'

    flops = {name for name, (cell, _) in cells.items() if scan_flop(cell)}
    problems = []
    chained = set()
    rows = []
    for index in range(args.chains):
        members = []
        net, name, inversions = follow(f'scan_out[{index}]', scan_flop)
        while name is not None and scan_flop(cells[name][0]) and name not in members:
            members.append(name)
            inversions += 1
            net, name, more = follow(cells[name][1].get('SI', ''), scan_flop)
            inversions += more
        members.reverse()
        chained.update(members)
        clocks = sorted({clock_of(flop) for flop in members})
        enables = set()
        for flop in members:
            source, _, flips = follow(cells[flop][1].get('SE', ''), lambda cell: False)
            enables.add(source if flips % 2 == 0 else f'inverted {source}')
        state = 'ok'
        if net != f'scan_in[{index}]' or name is not None:
            state = f'broken: the chain from scan_out[{index}] starts at {name or net or "an open"}'
        elif len(clocks) != 1 or clocks[0] not in args.clocks:
            state = f'clocks mixed or unknown: {" ".join(clocks)}'
        elif enables != {'scan_en'}:
            state = f'scan enable from {" ".join(sorted(enables))}'
        if state != 'ok':
            problems.append(f'chain {index}: {state}')
        clock = clocks[0] if len(clocks) == 1 and clocks[0] in args.clocks else args.clocks[0]
        rows.append((index, len(members), inversions % 2, args.clocks.index(clock)))
        print(f'chain {index}: {len(members)} flops, clock {" ".join(clocks) or "none"}, '
              f'{"inverting" if inversions % 2 else "non-inverting"}, {state}')

    unchained = flops - chained
    if unchained:
        problems.append(f'{len(unchained)} scan flops in no chain, such as {sorted(unchained)[0]}')
    print(f'{len(flops)} scan flops, {len(chained)} in chains')

    # Table for the testbench
    with open(args.include, 'w') as include:
        include.write(f'localparam int CHAINS = {args.chains};\n')
        include.write(f'localparam int CLOCKS = {len(args.clocks)};\n')
        for label, column in (('LENGTH', 1), ('INVERT', 2), ('CLOCK', 3)):
            values = ', '.join(str(row[column]) for row in rows)
            include.write(f"localparam int {label} [CHAINS] = '{{{values}}};\n")
        include.write(f'localparam int LONGEST = {max(row[1] for row in rows)};\n')

    for problem in problems:
        print(f'FAIL {problem}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
