#!/usr/bin/env python3
"""Scan description of a routed level for the hand-off."""
import argparse
import glob
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'scan'))
from chains import MODULE, Design, Module, label, read_modules  # noqa: E402


def cell_models(platform, macros):
    """Cell ports from the platform's RVT models, renamed for LVT and SLVT."""
    models = {}
    files = sorted(glob.glob(os.path.join(platform, 'verilog', 'stdcell', 'asap7sc7p5t_*.v')))
    if not files:
        sys.exit(f'no cell models under {platform}/verilog/stdcell')
    for path in files:
        for match in MODULE.finditer(open(path).read()):
            name = match.group(1)
            for vt in ('R', 'L', 'SL'):
                renamed = re.sub(r'_ASAP7_75t_R$', f'_ASAP7_75t_{vt}', name)
                models[renamed] = Module(renamed, match.group(3))
    for path in macros:
        for match in MODULE.finditer(open(path).read()):
            models[match.group(1)] = Module(match.group(1), match.group(3))
    return models


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', nargs='+', help='the level first, then the netlist of its blocks')
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--clocks', nargs='+', required=True)
    parser.add_argument('--macros', nargs='*', default=[], help='Verilog models of the memories')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                           'platforms', 'asap7'))
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    for path in args.netlist + args.macros:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f'FAIL scan description: no file {path}')
    modules = cell_models(args.platform, args.macros)
    netlists = read_modules(args.netlist, True)
    if args.top not in netlists:
        sys.exit(f'FAIL scan description: no module {args.top} in {args.netlist[0]}')
    modules.update(netlists)
    design = Design(modules)
    root = ((None, args.top),)
    top = design.load(args.top)

    def is_scan_flop(cell):
        return cell.startswith('SDFH')

    def clock_of(place, flop):
        net = design.cell(place, flop)[1].get('CLK', '')
        while True:
            place, net, name, _ = design.follow(place, net)
            if name is not None and design.cell(place, name)[0].startswith('ICG'):
                net = design.cell(place, name)[1].get('CLK', '')
                continue
            if name is None and len(place) == 1 and net in top.inputs:
                return net
            return None

    # Spare registers stand outside the chains while D, SI and SE are still
    # on their group's tie; one that a change has used must be in a chain
    def unused_spare(place, name):
        if not name.startswith('spare_'):
            return False
        pins = design.cell(place, name)[1]
        tie = name.split('_flop')[0] + '_zero'
        return all(pins.get(pin, '').strip() == tie for pin in ('D', 'SI', 'SE'))

    problems = []
    chains = []
    all_flops = {flop for flop in design.flops(root, is_scan_flop) if not unused_spare(*flop)}
    chained = set()
    for index in range(args.chains):
        # Back from scan_out: the inversions of each hop between two registers
        hops = []
        members = []
        place, net, name, inversions = design.follow(root, f'scan_out[{index}]')
        hops.append(inversions)
        while name is not None and is_scan_flop(design.cell(place, name)[0]) and (place, name) not in members:
            members.append((place, name))
            place, net, name, inversions = design.follow(place, design.cell(place, name)[1].get('SI', ''))
            hops.append(inversions)
        if name is not None or len(place) > 1 or net != f'scan_in[{index}]':
            problems.append(f'chain {index} does not run from scan_in[{index}] to scan_out[{index}]')
        members.reverse()
        hops.reverse()
        chained.update(members)

        # Polarity of the value each register holds, from scan_in on. Every
        # register passes its value on through QN, so each one flips it once.
        registers = []
        parity = hops[0]
        for position, member in enumerate(members):
            registers.append((label(*member), design.cell(*member)[0], parity % 2))
            parity += 1 + hops[position + 1]
        clocks = sorted({clock_of(*member) or '?' for member in members})
        if len(clocks) != 1 or clocks[0] not in args.clocks:
            problems.append(f'chain {index} has the clocks {" ".join(clocks)}')
        chains.append((index, clocks[0] if clocks else '?', registers, parity % 2))

    if all_flops - chained:
        problems.append(f'{len(all_flops - chained)} scan registers in no chain')
    if problems:
        for problem in problems:
            print(f'FAIL scan description: {problem}')
        return 1

    words = {0: 'true', 1: 'inverted'}
    with open(args.output, 'w') as output:
        output.write(f'# Scan chains of {args.top}. Generated by scripts/scan_chains.py; do not edit.\n')
        for path in args.netlist:
            output.write(f'# netlist {os.path.basename(path)} sha256 {sha256(path)}\n')
        output.write('# Shift with scan_en and test_mode high. A register listed "true" holds the value\n'
                     '# that was at scan_in when it was shifted in, "inverted" its complement. The first\n'
                     '# register is the one next to scan_in.\n')
        output.write(f'chains {len(chains)}\n')
        output.write(f'registers {sum(len(chain[2]) for chain in chains)}\n')
        for index, clock, registers, polarity in chains:
            output.write(f'\nchain {index} scan_in scan_in[{index}] scan_out scan_out[{index}] clock {clock} '
                         f'length {len(registers)} scan_out {words[polarity]}\n')
            for position, (name, cell, held) in enumerate(registers, 1):
                output.write(f'{position} {words[held]} {name} {cell}\n')
    for index, clock, registers, polarity in chains:
        print(f'chain {index}: {len(registers)} registers, clock {clock}, scan_out {words[polarity]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
