#!/usr/bin/env python3
"""How far a path through a spare gate can reach in one cycle at SS.

The path runs from a register's clock pin through a wire of length L to a
spare gate, and through another wire of length L to the capturing register.
Gate delays are read from the slow Liberty at 20 ps input slew, as intercept
and slope over load; wires use the platform's mean signal RC with an Elmore
term for the distributed part.

Detours timed on routed layouts (flow/spare_detours.tcl) are fitted with a
line over the distance from the register to the spare cell, the leg that the
metal-only stage measures, or to the spare's group centre. With --by-kind
each spare kind of the tables gets a fit and a reach of its own.
"""
import argparse
import csv
import gzip
import re
import statistics
import sys


def liberty_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def cell_block(text, cell):
    start = text.find(f'cell ({cell})')
    if start < 0:
        sys.exit(f'no cell {cell}')
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start:index]
    sys.exit(f'unterminated cell {cell}')


def numbers(text):
    return [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', text)]


def table(block, pin, related, kind):
    """index_1, index_2 and rows of the first table of this kind on pin."""
    pin_start = block.find(f'pin ({pin})')
    if pin_start < 0:
        sys.exit(f'no pin {pin}')
    pattern = re.compile(r'related_pin : "' + related + r'";(.*?)' + kind +
                         r' \(\w+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \((.*?)\);', re.S)
    match = pattern.search(block, pin_start)
    if not match:
        sys.exit(f'no {kind} from {related} to {pin}')
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', match.group(4))]
    return numbers(match.group(2)), numbers(match.group(3)), rows


def delay_line(block, pin, related, kind, slew):
    """Intercept (ps) and slope (ps/fF) over the two smallest loads."""
    slews, loads, rows = table(block, pin, related, kind)
    row = rows[slews.index(slew)]
    slope = (row[2] - row[1]) / (loads[2] - loads[1])
    return row[1] - slope * loads[1], slope


def input_cap(block, pin):
    match = re.search(r'pin \(' + pin + r'\) \{.*?\bcapacitance : ([\d.]+);', block, re.S)
    if not match:
        sys.exit(f'no capacitance on pin {pin}')
    return float(match.group(1))


parser = argparse.ArgumentParser()
parser.add_argument('--platform', required=True)
parser.add_argument('--period', type=float, required=True, help='core clock period in ps')
parser.add_argument('--uncertainty', type=float, default=30.0)
parser.add_argument('--share', type=float, default=10.0, help='percent of the period for the detour')
parser.add_argument('--at', type=float, nargs='*', default=[], help='distances in um to price')
parser.add_argument('--measured', nargs='*', default=[], help='detour tables written by flow/spare_detours.tcl')
parser.add_argument('--cell', help='fit only the detours of registers of this cell')
parser.add_argument('--from', dest='origin', choices=('spare', 'group'), default='spare',
                    help='distance to the spare cell or to its group centre')
parser.add_argument('--by-kind', action='store_true', help='fit each spare kind on its own')
parser.add_argument('--reach-csv', help='with --by-kind, write the reach of each kind to this file')
args = parser.parse_args()

library = f'{args.platform}/lib/NLDM'
sequential = liberty_text(f'{library}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib')
simple = liberty_text(f'{library}/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz')
flop = cell_block(sequential, 'SDFHx1_ASAP7_75t_R')
gate = cell_block(simple, 'NAND2x1_ASAP7_75t_L')

rc = open(f'{args.platform}/setRC.tcl').read()
match = re.search(r'set_wire_rc -signal -resistance ([\d.E+-]+) -capacitance ([\d.E+-]+)', rc)
if not match:
    sys.exit('no signal wire RC in setRC.tcl')
resistance, capacitance = float(match.group(1)), float(match.group(2))

slew = 20.0
clock_to_q = max(delay_line(flop, 'QN', 'CLK', kind, slew) for kind in ('cell_rise', 'cell_fall'))
through_gate = max(delay_line(gate, 'Y', 'A', kind, slew) for kind in ('cell_rise', 'cell_fall'))
setup = max(max(rows[slews.index(slew)]) for slews, _, rows in
            (table(flop, 'D', 'CLK', kind) for kind in ('rise_constraint', 'fall_constraint')))
gate_input = input_cap(gate, 'A')
flop_input = input_cap(flop, 'D')


def leg(length, driver, load):
    intercept, slope = driver
    wire_cap = capacitance * length
    return slope * (wire_cap + load) + 0.38 * resistance * capacitance * length ** 2 \
        + 0.69 * resistance * length * load


def path(length):
    return (clock_to_q[0] + leg(length, clock_to_q, gate_input)
            + through_gate[0] + leg(length, through_gate, flop_input) + setup)


def detour(length):
    """What the spare gate and its two wires add to a register-to-register path."""
    return path(length) - (clock_to_q[0] + clock_to_q[1] * flop_input + setup)


def solve(budget):
    low, high = 0.0, 5000.0
    for _ in range(60):
        middle = (low + high) / 2
        if detour(middle) < budget:
            low = middle
        else:
            high = middle
    return low


base = clock_to_q[0] + clock_to_q[1] * flop_input + setup
budget = args.period - args.uncertainty - base
print(f'register to register with no gate {base:.1f} ps, left for a spare gate and its wires {budget:.1f} ps')
print(f'reach in one cycle: {solve(budget):.0f} um each way')
share = args.period * args.share / 100
print(f'distance for a detour of {args.share:.0f}% of the period ({share:.0f} ps): {solve(share):.0f} um each way')
for distance in args.at:
    print(f'detour at {distance:.1f} um each way: {detour(distance):.0f} ps')


def fit_line(points):
    """Least-squares intercept and slope."""
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    return mean_y - slope * mean_x, slope


def read_points(paths):
    """Distance and detour of every sample, by spare kind."""
    points = {}
    for path in paths:
        with open(path, newline='') as handle:
            for row in csv.DictReader(handle):
                if args.cell is not None and row['cell'] != args.cell:
                    continue
                if args.by_kind and not row.get('kind'):
                    sys.exit(f'{path} has no kind column')
                kind = row['kind'] if args.by_kind else ''
                points.setdefault(kind, []).append((float(row[f'{args.origin}_um']), float(row['detour_ps'])))
    return points


if args.reach_csv and not args.by_kind:
    sys.exit('--reach-csv needs --by-kind')
if args.measured:
    where = 'spare cell' if args.origin == 'spare' else 'group centre'
    reaches = []
    for kind, points in sorted(read_points(args.measured).items()):
        label = f' {kind}' if kind else ''
        if len(points) < 3:
            sys.exit(f'only {len(points)} measured detours{label}')
        intercept, slope = fit_line(points)
        if slope <= 0:
            sys.exit(f'measured detours{label} do not grow with distance ({slope:.2f} ps/um)')
        spread = statistics.pstdev([y - intercept - slope * x for x, y in points])
        reach = (share - intercept) / slope
        reaches.append((kind, len(points), intercept, slope, spread, reach))
        print(f'measured{label}: {len(points)} detours{" of " + args.cell if args.cell else ""}, '
              f'{intercept:.1f} ps + {slope:.2f} ps/um from the {where}, residual sd {spread:.1f} ps')
        print(f'measured{label} distance for a detour of {args.share:.0f}% of the period ({share:.0f} ps): '
              f'{reach:.1f} um from the {where}')
        for low in range(0, int(max(x for x, _ in points)) + 1, 5):
            band = sorted(y for x, y in points if low <= x < low + 5)
            if band:
                print(f'measured{label} {low:2d} to {low + 5:2d} um: {len(band):3d} detours, '
                      f'median {statistics.median(band):5.1f} ps, largest {band[-1]:5.1f} ps')
    if args.by_kind:
        for kind, count, intercept, slope, spread, reach in reaches:
            print(f'figure spare_reach_{kind}_um {reach:.1f} ({count} detours, '
                  f'{intercept:.1f} ps + {slope:.2f} ps/um, sd {spread:.1f} ps)')
    if args.reach_csv:
        with open(args.reach_csv, 'w', newline='') as handle:
            writer = csv.writer(handle)
            writer.writerow(['kind', 'detours', 'intercept_ps', 'slope_ps_per_um', 'residual_sd_ps', 'reach_um'])
            for kind, count, intercept, slope, spread, reach in reaches:
                writer.writerow([kind, count, f'{intercept:.1f}', f'{slope:.3f}', f'{spread:.1f}', f'{reach:.1f}'])
