#!/usr/bin/env python3
"""Writes a level's pin order (port edge layer offset_um) from its abstract LEF.

The offset is the lower edge of the pin shape along its edge, which is what
the pin scripts pass to place_pin, so a layout built from the order repeats
the abstract's pins exactly.
"""

import argparse
import pathlib
import re
import sys

EPSILON = 0.0005


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--release", required=True, help="release of the abstract")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("%s: no SIZE statement" % args.lef)
    width, height = float(size.group(1)), float(size.group(2))
    design = re.search(r"^MACRO\s+(\S+)", text, re.M)
    if not design:
        sys.exit("%s: no MACRO statement" % args.lef)

    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+(\S+)\s*$", text, re.M | re.S):
        name, body, end = match.groups()
        if end != name:
            sys.exit("%s: PIN %s ends as %s" % (args.lef, name, end))
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if len(shapes) != 1:
            sys.exit("%s: pin %s has %d shapes, one expected" % (args.lef, name, len(shapes)))
        layer, x_low, y_low, x_high, y_high = shapes[0]
        x_low, y_low, x_high, y_high = (float(value) for value in (x_low, y_low, x_high, y_high))
        if abs(x_low) < EPSILON:
            edge, offset = "west", y_low
        elif abs(x_high - width) < EPSILON:
            edge, offset = "east", y_low
        elif abs(y_low) < EPSILON:
            edge, offset = "south", x_low
        elif abs(y_high - height) < EPSILON:
            edge, offset = "north", x_low
        else:
            sys.exit("%s: pin %s lies on no edge" % (args.lef, name))
        pins.append((edge, offset, name, layer))
    if not pins:
        sys.exit("%s: no signal pins" % args.lef)

    lines = ["# Pin order of %s, written by scripts/pin_order_from_lef.py from the" % design.group(1),
             "# abstract of release %s" % args.release,
             "# port edge layer offset_um (from the south-west corner along the edge)"]
    for edge, offset, name, layer in sorted(pins):
        lines.append("%s %s %s %g" % (name, edge, layer, offset))
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
