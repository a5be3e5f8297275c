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
        if re.search(r'(^|\.)s4_', leaf):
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


def parse_path(block, check):
    """One path of report_checks with input pins, its figures in ps."""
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
    lines = block.split('\n')
    part = 'launch'
    seen_clock_pin = False
    for line in lines:
        text = line.strip()
        if not text or re.fullmatch(r'-+', text) or text.startswith('Fanout') or text.startswith('Startpoint') \
                or text.startswith('Endpoint') or text.startswith('Path ') or text.startswith('(') \
                or text.startswith('Corner:'):
            continue
        numbers = re.findall(r'(?<![\w\[\].])' + NUMBER + r'(?![\w\[\]])', text.split(' ^ ')[0].split(' v ')[0])
        if text.endswith('data arrival time'):
            part = 'capture'
            continue
        if text.endswith('data required time') or 'slack (' in text:
            continue
        if re.search(r'clock \S+ \((rise|fall) edge\)', text):
            continue
        if 'clock network delay' in text or 'clock source latency' in text:
            value = float(numbers[0])
            path['launch' if part == 'launch' else 'capture'] += value
            continue
        if 'clock uncertainty' in text:
            path['uncertainty'] += abs(float(numbers[0]))
            continue
        if 'clock reconvergence pessimism' in text:
            path['crpr'] += float(numbers[0])
            continue
        if re.search(r'library (setup|hold|removal|recovery) time', text):
            path['library'] += abs(float(numbers[0]))
            continue
        if 'input external delay' in text or 'output external delay' in text:
            path['external'] += abs(float(numbers[0]))
            continue
        if 'clock' in text and ('(in)' not in text) and part == 'capture':
            continue
        match = re.match(r'^((?:' + NUMBER + r'\s+)+)([\^v])\s+(\S+)(?:\s+\((\S+)\))?', text)
        if not match:
            if part == 'capture' and re.match(r'^' + NUMBER + r'\s+' + NUMBER + r'\s*$', text):
                continue
            raise ReportError(f'unread line: {text}')
        values = [float(v) for v in match.group(1).split()]
        pin, cell = match.group(3), match.group(4) or ''
        if part == 'capture':
            continue
        if cell in ('in', 'out'):
            continue
        if not seen_clock_pin:
            # The launch register's clock pin closes the clock path
            seen_clock_pin = True
            if len(values) >= 2 and values[-2] == 0.0:
                continue
        delay = values[-2] if len(values) >= 2 else 0.0
        # A driver's line carries fanout and load ahead of slew, delay and time
        share = MEMORY if 'fakeram' in cell else (LATE if check == 'setup' else EARLY)
        base = 1 + share if check == 'setup' else 1 - share
        if len(values) >= 5:
            path['cells'] += delay
            path['stages'] += 1
        else:
            path['wires'] += delay
        path['derate'] += delay - delay / base
    if path['stages'] == 0 and not is_port(path['start']):
        raise ReportError(f'no cell read on the path to {path["end"]}')
    # Clock derates: late on launch and early on capture for setup, the other
    # way round for hold; the reconvergence credit gives part of it back
    if check == 'setup':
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
