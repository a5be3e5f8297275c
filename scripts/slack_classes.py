#!/usr/bin/env python3
"""Sort timing endpoints by cause into the classes of the pipeline.

Reads reports of the worst path to each endpoint, as flow/report.tcl
(REPORT_PATHS) and flow/flat_timing.tcl (FLAT_PATHS) write them with input
pins shown, and prints for each class the count of endpoints that miss, the
count within the margin, the worst slack, and the worst path's split into
cells, wires, clock latency at launch and capture, reconvergence credit,
derate, uncertainty and the library's setup or hold time.

usage: slack_classes.py REPORT [REPORT ...] --level cluster|top --period PS
       [--margin PS] [--label TEXT] [--check setup|hold|both]

A report without a single path, or a path that cannot be read, is an error:
the script then exits 1 and prints why.
"""

import argparse
import re
import sys

CLASSES = [
    ('hold', 'hold'),
    ('reset', 'reset and ring bounds'),
    ('port', 'ports'),
    ('sram', 'SRAM read or write'),
    ('cross1', 'band to cluster (cycles 1 and 3)'),
    ('cross5', 'cluster to band (cycle 5)'),
    ('sum3', "cluster's sums, cycle 3"),
    ('sum4', "cluster's sums, cycle 4"),
    ('cluster', 'other cluster logic'),
    ('combine', "combine's sum (cycle 6)"),
    ('history', 'history update (cycle 7)'),
    ('band', 'other band logic'),
]
NAMES = dict(CLASSES)

# Late and early derates of the constraints: 1.05 / 0.95 on cells and wires,
# 1.10 / 0.90 on the typical-only memories
LATE, EARLY = 0.05, 0.05
MEMORY = 0.10

RESET_PORTS = ('rst_n', 'ring_rst_n')


class ReportError(Exception):
    pass


def is_port(name):
    return '/' not in name and '.' not in name and '$' not in name


def in_cluster(name):
    # A cluster's timing model starts its paths at the instance itself
    return re.match(r'u_cluster\d+(/|$)', name) is not None


def classify(path, level):
    start, end, check = path['start'], path['end'], path['check']
    if check == 'hold':
        return 'hold'
    if start in RESET_PORTS or 'u_ring' in start or 'u_ring' in end or path['clocks'] & {'ring_clk'}:
        return 'reset'
    if 'u_macro' in start or 'u_macro' in end:
        return 'sram'
    if level == 'cluster':
        if is_port(start):
            return 'cross1'
        if is_port(end):
            return 'cross5'
    else:
        if (is_port(start) and not in_cluster(start)) or (is_port(end) and not in_cluster(end)):
            return 'port'
        if not in_cluster(start) and in_cluster(end):
            return 'cross1'
        if in_cluster(start) and not in_cluster(end):
            return 'cross5'
    inside = level == 'cluster' or in_cluster(end)
    if inside:
        leaf = end.split('/', 1)[-1] if level != 'cluster' else end
        if re.search(r'(^|\.)s4_', leaf) or re.search(r'u_csa\.(sum|carry)\[', leaf):
            return 'sum3'
        if re.search(r'(^|\.)partial\[', leaf):
            return 'sum4'
        return 'cluster'
    if end.startswith('u_combine.'):
        return 'combine'
    if end.startswith('u_history.'):
        return 'history'
    return 'band'


NUMBER = r'-?\d+(?:\.\d+)?'
LINE = re.compile(r'^((?:' + NUMBER + r'\s+)*' + NUMBER + r')\s+(.*)$')


def parse_path(block, check):
    """One path of report_checks with input pins, its figures in ps.

    Every line's delay is read, and the parts must add up to the reported
    arrival, required time and slack, or the path is an error.
    """
    start = re.search(r'^Startpoint: (\S+)', block, re.M)
    end = re.search(r'^Endpoint: (\S+)', block, re.M)
    slack = re.search(r'^\s*(' + NUMBER + r')\s+slack \((?:MET|VIOLATED)\)', block, re.M)
    if not (start and end and slack):
        raise ReportError('a path without start, end or slack:\n' + block[:400])
    path = {'start': start.group(1), 'end': end.group(1), 'check': check,
            'slack': float(slack.group(1)), 'cells': 0.0, 'wires': 0.0, 'launch': 0.0,
            'capture': 0.0, 'crpr': 0.0, 'uncertainty': 0.0, 'library': 0.0,
            'external': 0.0, 'derate': 0.0, 'clocks': set(), 'stages': 0}
    for clock in re.findall(r'clocked by (\S+?)\)', block):
        path['clocks'].add(clock)
    late = check == 'setup'
    part = 'launch'
    arrival = required = 0.0
    reported = {}
    in_table = False
    for line in block.split('\n'):
        text = line.strip()
        if re.fullmatch(r'-+', text):
            in_table = True
            continue
        if not in_table or not text:
            continue
        for label in ('data arrival time', 'data required time'):
            if text.endswith(label):
                value = float(text.split()[0])
                if label not in reported:
                    reported[label] = value
                if label == 'data arrival time':
                    part = 'capture'
                break
        else:
            if 'slack (' in text:
                continue
            match = LINE.match(text)
            if not match:
                raise ReportError(f'unread line: {text}')
            values = [float(v) for v in match.group(1).split()]
            what = match.group(2)
            delay = values[-2] if len(values) >= 2 else 0.0
            bare = re.sub(r'^[\^v]\s+', '', what)
            if bare in ('input external delay', 'output external delay'):
                # With a reference pin the clock's latency shows only in the
                # time column, ahead of the port's own delay
                running = arrival if part == 'launch' else required
                gap = values[-1] - running - delay
                if abs(gap) > 0.05:
                    path['launch' if part == 'launch' else 'capture'] += gap
                    delay += gap
                    path['external'] -= gap if part == 'launch' else -gap
                what = bare
            if part == 'launch':
                arrival += delay
            else:
                required += delay
            edge = re.match(r'([\^v])\s+(\S+)(?:\s+\((\S+)\))?$', what)
            if re.match(r'clock \S+ \((rise|fall) edge\)$', what) or what in ('max_delay', 'min_delay'):
                continue
            if what.startswith('clock network delay') or what == 'clock source latency':
                path['launch' if part == 'launch' else 'capture'] += delay
                continue
            if what == 'clock uncertainty':
                path['uncertainty'] += abs(delay)
                continue
            if what == 'clock reconvergence pessimism':
                path['crpr'] += delay if late else -delay
                continue
            if re.match(r'library (setup|hold|removal|recovery) time$', what):
                path['library'] += -delay if late else delay
                continue
            if what in ('input external delay', 'output external delay'):
                path['external'] += abs(delay)
                continue
            if not edge:
                raise ReportError(f'unread line: {text}')
            if part == 'capture':
                continue
            pin, cell = edge.group(2), edge.group(3) or ''
            if len(values) < 2 or (delay == 0.0 and len(values) < 5):
                continue
            is_driver = len(values) >= 5 or cell == 'in'
            share = MEMORY if 'fakeram' in cell and is_driver else (LATE if late else EARLY)
            if is_driver:
                path['cells'] += delay
                path['stages'] += 1
            else:
                path['wires'] += delay
            nominal = delay / (1 + share) if late else delay / (1 - share)
            path['derate'] += abs(delay - nominal)
    for label, value in (('data arrival time', arrival), ('data required time', required)):
        if label not in reported:
            raise ReportError(f'no {label} on the path to {path["end"]}')
        if abs(reported[label] - value) > 0.1:
            raise ReportError(f'the lines of the path to {path["end"]} add up to {value:.2f}, '
                              f'its {label} is {reported[label]:.2f}')
    figure = required - arrival if late else arrival - required
    if abs(figure - path['slack']) > 0.1:
        raise ReportError(f'the path to {path["end"]} adds up to {figure:.2f} of slack, '
                          f'the report gives {path["slack"]:.2f}')
    # Clock derates: late on launch and early on capture for setup, the other
    # way round for hold; the reconvergence credit gives part of it back
    if late:
        path['derate'] += path['launch'] - path['launch'] / (1 + LATE) \
            + path['capture'] / (1 - EARLY) - path['capture']
    else:
        path['derate'] += path['launch'] / (1 - EARLY) - path['launch'] \
            + path['capture'] - path['capture'] / (1 + LATE)
    return path


def read_report(name):
    text = open(name).read()
    paths = []
    for block in re.split(r'(?=^Startpoint: )', text, flags=re.M)[1:]:
        kind = re.search(r'^Path Type: (max|min)', block, re.M)
        if not kind:
            raise ReportError(f'{name}: a path without its type')
        paths.append(parse_path(block, 'setup' if kind.group(1) == 'max' else 'hold'))
    if not paths:
        raise ReportError(f'{name}: no path')
    if 'No paths found' in text and len(paths) == 0:
        raise ReportError(f'{name}: no path')
    return paths


def print_rst(classes, args):
    heads = ['Class', 'Missing', f'Within {args.margin:.0f} ps', 'Worst (ps)', 'Cells (stages)', 'Wires',
             'Launch clock', 'Capture clock', 'Credit', 'Derates', 'Uncertainty', 'Library', 'Port budget']
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - ' + '\n     - '.join(heads))
    for key, title in CLASSES:
        members = classes.get(key, [])
        if not members:
            continue
        w = min(members, key=lambda p: p['slack'])
        cells = [title, str(sum(1 for p in members if p['slack'] < 0)),
                 str(sum(1 for p in members if 0 <= p['slack'] < args.margin)), f'{w["slack"]:+.1f}',
                 f'{w["cells"]:.1f} ({w["stages"]})', f'{w["wires"]:.1f}', f'{w["launch"]:.1f}',
                 f'{w["capture"]:.1f}', f'{w["crpr"]:.1f}', f'{w["derate"]:.1f}', f'{w["uncertainty"]:.1f}',
                 f'{w["library"]:.1f}', f'{w["external"]:.1f}' if w['external'] else 'none']
        print('   * - ' + '\n     - '.join(cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reports', nargs='+')
    parser.add_argument('--level', choices=('cluster', 'top'), required=True)
    parser.add_argument('--period', type=float, required=True)
    parser.add_argument('--margin', type=float, default=0.0, help='also count endpoints within this slack, ps')
    parser.add_argument('--label', default='')
    parser.add_argument('--rst', action='store_true', help='print an RST list-table in place of tab-separated lines')
    parser.add_argument('--check', choices=('setup', 'hold', 'both'), default='both',
                        help='the checks to count: a flat session holds both at its one corner')
    args = parser.parse_args()
    try:
        paths = [p for name in args.reports for p in read_report(name)]
    except (OSError, ReportError) as error:
        print(f'fail {error}')
        return 1
    # One path per endpoint and check: the worst
    worst = {}
    for path in paths:
        if args.check != 'both' and path['check'] != args.check:
            continue
        key = (path['check'], path['end'])
        if key not in worst or path['slack'] < worst[key]['slack']:
            worst[key] = path
    classes = {}
    for path in worst.values():
        path['class'] = classify(path, args.level)
        classes.setdefault(path['class'], []).append(path)
    if args.rst:
        print_rst(classes, args)
        return 0
    print(f'# slack classes {args.label} at {args.period:.0f} ps: {len(worst)} endpoints read')
    print('class\tmissing\twithin_margin\tworst_ps\tcells_ps\tstages\twires_ps\tlaunch_ps\tcapture_ps'
          '\tcrpr_ps\tderate_ps\tuncertainty_ps\tlibrary_ps\texternal_ps\tstart\tend')
    for key, title in CLASSES:
        members = classes.get(key, [])
        if not members:
            continue
        missing = sum(1 for p in members if p['slack'] < 0)
        close = sum(1 for p in members if 0 <= p['slack'] < args.margin)
        w = min(members, key=lambda p: p['slack'])
        print(f'{title}\t{missing}\t{close}\t{w["slack"]:.1f}\t{w["cells"]:.1f}\t{w["stages"]}\t{w["wires"]:.1f}'
              f'\t{w["launch"]:.1f}\t{w["capture"]:.1f}\t{w["crpr"]:.1f}\t{w["derate"]:.1f}'
              f'\t{w["uncertainty"]:.1f}\t{w["library"]:.1f}\t{w["external"]:.1f}\t{w["start"]}\t{w["end"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
