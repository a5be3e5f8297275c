#!/usr/bin/env python3
"""Time stamps of GDSII streams: two small libraries, or one layout given."""
import argparse
import hashlib
import math
import os
import shutil
import struct
import subprocess
import sys
import time

import klayout.db

STAMP_TIME = '2000-01-01 00:00:00'


def record(kind, payload=b''):
    return struct.pack('>HH', 4 + len(payload), kind) + payload


def text(value):
    data = value.encode()
    return data + b'\0' * (len(data) % 2)


def real8(value):
    """GDSII excess-64 base-16 real."""
    if value == 0:
        return bytes(8)
    exponent = math.floor(math.log(value, 16)) + 1
    mantissa = round(value / 16 ** exponent * 2 ** 56)
    if mantissa >= 2 ** 56:
        mantissa //= 16
        exponent += 1
    return bytes([64 + exponent]) + mantissa.to_bytes(7, 'big')


def int16(*values):
    return struct.pack(f'>{len(values)}h', *values)


def int32(*values):
    return struct.pack(f'>{len(values)}i', *values)


def element(kind, layer, points, width=None):
    data = record(kind) + record(0x0D02, int16(layer)) + record(0x0E02, int16(0))
    if width is not None:
        data += record(0x0F03, int32(width))
    coordinates = [value for point in points for value in point]
    return data + record(0x1003, int32(*coordinates)) + record(0x1100)


def library(stamps):
    """A child cell with a box and a path, and a top cell with a box and the child."""
    square = [(0, 0), (0, 1000), (1000, 1000), (1000, 0), (0, 0)]
    child = (record(0x0502, int16(*stamps[1], *stamps[1])) + record(0x0606, text('CHILD'))
             + element(0x0800, 1, square) + element(0x0900, 2, [(0, 500), (2000, 500)], width=100)
             + record(0x0700))
    top = (record(0x0502, int16(*stamps[2], *stamps[2])) + record(0x0606, text('TOP'))
           + record(0x0A00) + record(0x1206, text('CHILD')) + record(0x1003, int32(3000, 0)) + record(0x1100)
           + element(0x0800, 3, square) + record(0x0700))
    data = (record(0x0002, int16(600)) + record(0x0102, int16(*stamps[0], *stamps[0]))
            + record(0x0206, text('CASE')) + record(0x0305, real8(1e-3) + real8(1e-9))
            + child + top + record(0x0400))
    return data + bytes(-len(data) % 2048)


def digest(path):
    with open(path, 'rb') as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def stamp(paths):
    command = [sys.executable, args.stamp, '--time', STAMP_TIME, *paths]
    return subprocess.run(command, capture_output=True, text=True)


def counts(path):
    layout = klayout.db.Layout()
    layout.read(path)
    shapes = 0
    instances = 0
    for cell in layout.each_cell():
        instances += cell.child_instances()
        for layer in layout.layer_indexes():
            shapes += cell.shapes(layer).size()
    return layout.cells(), shapes, instances


results = []


def check(name, passed, detail=''):
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--stamp', required=True, help='scripts/gds_stamp.py')
parser.add_argument('--work', required=True, help='scratch folder')
parser.add_argument('--layout', help='a GDS to copy, stamp and compare instead of the small libraries')
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

if args.layout:
    copy = os.path.join(args.work, os.path.basename(args.layout))
    shutil.copyfile(args.layout, copy)
    start = time.monotonic()
    run = stamp([copy])
    seconds = time.monotonic() - start
    print(run.stdout + run.stderr, end='')
    check('layout stamped', run.returncode == 0, f'{seconds:.1f} s for {os.path.getsize(copy) / 1e6:.0f} MB')
    before = counts(args.layout)
    after = counts(copy)
    check('stamped layout reads with the same cells, shapes and instances', before == after,
          f'{before[0]} cells, {before[1]} shapes, {before[2]} instances before; '
          f'{after[0]}, {after[1]}, {after[2]} after')
    check('only the time changed', os.path.getsize(copy) == os.path.getsize(args.layout))
else:
    # Two libraries written a second apart
    first = os.path.join(args.work, 'first.gds')
    second = os.path.join(args.work, 'second.gds')
    with open(first, 'wb') as handle:
        handle.write(library([(2024, 3, 1, 9, 30, 0), (2024, 3, 1, 9, 30, 0), (2024, 3, 1, 9, 30, 0)]))
    with open(second, 'wb') as handle:
        handle.write(library([(2024, 3, 1, 9, 30, 1), (2024, 3, 1, 9, 30, 1), (2024, 3, 1, 9, 30, 2)]))
    reference = counts(first)
    check('libraries differ before stamping', digest(first) != digest(second))

    run = stamp([first, second])
    print(run.stdout + run.stderr, end='')
    check('stamping passes', run.returncode == 0)
    check('libraries agree after stamping', digest(first) == digest(second), digest(first))
    expected = library([(2000, 1, 1, 0, 0, 0)] * 3)
    with open(first, 'rb') as handle:
        check('every stamp holds the given time', handle.read() == expected)
    check('stamped library reads with the same cells and shapes', counts(first) == reference,
          '%d cells, %d shapes, %d instances' % counts(first))

    # Streams the stamp must refuse, each left as it was
    good = library([(2024, 3, 1, 9, 30, 0)] * 3)
    end = good.rindex(record(0x0400))
    faulty = {
        'truncated in a record': good[:end - 20],
        'truncated in a record header': good[:end - 7],
        'truncated before ENDLIB': good[:end],
        'with a record of length 2': good[:6] + struct.pack('>HH', 2, 0x0102) + good[10:],
        'with a BGNSTR of 22 bytes': good.replace(record(0x0502, int16(*[2024, 3, 1, 9, 30, 0] * 2)),
                                                  record(0x0502, int16(*[2024, 3, 1, 9, 30, 0] * 2)[:18]), 1),
        'without HEADER': good[6:],
        'with data after ENDLIB': good[:end + 4] + b'\1' + good[end + 5:],
    }
    for name, data in faulty.items():
        path = os.path.join(args.work, name.replace(' ', '_') + '.gds')
        with open(path, 'wb') as handle:
            handle.write(data)
        run = stamp([path])
        with open(path, 'rb') as handle:
            unchanged = handle.read() == data
        check(f'refuses a stream {name}', run.returncode != 0 and unchanged, run.stderr.strip())

print(f'gds stamp: {results.count(True)} passed, {results.count(False)} failed')
sys.exit(0 if all(results) else 1)
