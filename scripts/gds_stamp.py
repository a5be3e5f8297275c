#!/usr/bin/env python3
"""Set the time stamps of a GDSII stream in place."""
import argparse
import datetime
import mmap
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
STAMP_LENGTH = 4 + 12 * 2


def stamp_offsets(data, path):
    """Offsets of the 24 bytes of time in BGNLIB and in every BGNSTR."""
    size = len(data)
    record = struct.Struct('>HH').unpack_from
    if size < 4 or record(data, 0)[1] != HEADER:
        sys.exit(f'{path}: no HEADER record at the start, not a GDSII stream')
    offsets = []
    offset = 0
    kind = None
    while kind != ENDLIB:
        if offset + 4 > size:
            sys.exit(f'{path}: truncated at byte {offset}, no ENDLIB')
        length, kind = record(data, offset)
        if length < 4 or length % 2:
            sys.exit(f'{path}: record of length {length} at byte {offset}')
        if offset + length > size:
            sys.exit(f'{path}: record 0x{kind:04x} at byte {offset} is cut off')
        if kind == BGNLIB or kind == BGNSTR:
            if length != STAMP_LENGTH:
                sys.exit(f'{path}: record 0x{kind:04x} at byte {offset} has length {length}, not {STAMP_LENGTH}')
            if (kind == BGNLIB and offsets) or (kind == BGNSTR and not offsets):
                sys.exit(f'{path}: BGNSTR before BGNLIB, or a second BGNLIB, at byte {offset}')
            offsets.append(offset + 4)
        offset += length
    if not offsets:
        sys.exit(f'{path}: no BGNLIB record')

    # Writers may pad the stream to a block size with zeros
    if data[offset:].strip(b'\0'):
        sys.exit(f'{path}: data after ENDLIB at byte {offset}')
    return offsets


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--time', required=True, help="'YYYY-MM-DD HH:MM:SS', written as both modification and access time")
parser.add_argument('gds', nargs='+')
args = parser.parse_args()

try:
    when = datetime.datetime.strptime(args.time, '%Y-%m-%d %H:%M:%S')
except ValueError:
    sys.exit(f"time {args.time!r} is not 'YYYY-MM-DD HH:MM:SS'")
fields = (when.year, when.month, when.day, when.hour, when.minute, when.second)
stamp = struct.pack('>12h', *fields, *fields)

for path in args.gds:
    with open(path, 'r+b') as handle:
        if not handle.seek(0, 2):
            sys.exit(f'{path}: empty file')
        with mmap.mmap(handle.fileno(), 0) as data:
            offsets = stamp_offsets(data, path)
            for offset in offsets:
                data[offset:offset + len(stamp)] = stamp
            data.flush()
    print(f'{path}: BGNLIB and {len(offsets) - 1} BGNSTR records set to {args.time}')
