#!/usr/bin/env python3
"""Pins of sc_top's abstract LEF against the pin order, the pin places and the outline.

The pin order gives each pin's edge, layer and requested offset, which pin
placement moves onto the layer's nearest tracks. The place list holds the
placed shapes of the release that the chip's integration last took. A later
abstract repeats every west, north and south pin exactly. An east pin follows
the east edge when the outline's width changes, so it may move along x only:
its layer, its y extent and its shape must stay, and it must end on the new
edge.
"""

import argparse
import pathlib
import re
import sys
import tomllib

EPSILON = 0.0005
# Pin placement moves a pin onto a track of its layer, less than a pitch away
TRACK_PITCH = {"M4": 0.048, "M5": 0.048, "M6": 0.064}


class ParseError(Exception):
    pass


def read_order(path):
    order = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[1] not in ("west", "east", "south", "north"):
            raise ParseError("%s:%d: unparsed line: %s" % (path, number, line))
        try:
            offset = float(words[3])
        except ValueError:
            raise ParseError("%s:%d: offset is not a number: %s" % (path, number, line)) from None
        if words[0] in order:
            raise ParseError("%s:%d: %s given twice" % (path, number, words[0]))
        order[words[0]] = (words[1], words[2], offset)
    if not order:
        raise ParseError("%s: no pins" % path)
    return order


def read_places(path):
    places = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7:
            raise ParseError("%s:%d: unparsed line: %s" % (path, number, line))
        try:
            places[words[0], words[1]] = (words[2], tuple(float(value) for value in words[3:]))
        except ValueError:
            raise ParseError("%s:%d: coordinate is not a number: %s" % (path, number, line)) from None
    if not places:
        raise ParseError("%s: no pins" % path)
    return places


def read_outline(path):
    goals = {}
    with open(path, "rb") as handle:
        for goal in tomllib.load(handle).get("goal", []):
            goals[goal["figure"]] = goal["max"]
    if "die_width_um" not in goals or "die_height_um" not in goals:
        raise ParseError("%s: no die_width_um and die_height_um goals" % path)
    return goals["die_width_um"], goals["die_height_um"]


def read_abstract(path):
    text = pathlib.Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ParseError("%s: no SIZE statement" % path)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+(\S+)\s*$", text, re.M | re.S):
        name, body, end = match.groups()
        if end != name:
            raise ParseError("%s: PIN %s ends as %s" % (path, name, end))
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if len(shapes) != 1:
            raise ParseError("%s: pin %s has %d shapes, one expected" % (path, name, len(shapes)))
        layer, *corners = shapes[0]
        pins[name] = (layer, tuple(float(value) for value in corners))
    if not pins:
        raise ParseError("%s: no signal pins" % path)
    return (float(size.group(1)), float(size.group(2))), pins


def edge_of(rect, width, height):
    x_low, y_low, x_high, y_high = rect
    if abs(x_low) < EPSILON:
        return "west", y_low
    if abs(x_high - width) < EPSILON:
        return "east", y_low
    if abs(y_low) < EPSILON:
        return "south", x_low
    if abs(y_high - height) < EPSILON:
        return "north", x_low
    return None, None


def check(name, lef, outline, order, places):
    faults = []
    shifts = []
    (width, height), pins = read_abstract(lef)
    die_width, die_height = read_outline(outline)
    print("figure abstract_pins %s %d" % (name, len(pins)))
    if abs(width - die_width) > EPSILON or abs(height - die_height) > EPSILON:
        faults.append("outline %g x %g um, %g x %g um expected" % (width, height, die_width, die_height))
    for pin in sorted(set(order) - set(pins)):
        faults.append("%s: in the pin order, not in the abstract" % pin)
    for pin in sorted(set(pins) - set(order)):
        faults.append("%s: in the abstract, not in the pin order" % pin)
    for pin in sorted(set(pins) & set(order)):
        layer, rect = pins[pin]
        edge, offset = edge_of(rect, width, height)
        want_edge, want_layer, want_offset = order[pin]
        if edge is None:
            faults.append("%s: at (%g, %g), on no edge" % (pin, rect[0], rect[1]))
        elif edge != want_edge:
            faults.append("%s: on the %s edge, %s in the pin order" % (pin, edge, want_edge))
        elif abs(offset - want_offset) >= TRACK_PITCH.get(layer, 0.0):
            faults.append("%s: at %g um along the %s edge, %g in the pin order" % (pin, offset, edge, want_offset))
        if layer != want_layer:
            faults.append("%s: layer %s, %s in the pin order" % (pin, layer, want_layer))
        place = places.get((name, pin))
        if place is None:
            faults.append("%s: not in the place list" % pin)
            continue
        placed = place[1]
        if edge == "east" and want_edge == "east":
            shift = rect[0] - placed[0]
            shifts.append(shift)
            expected = (placed[0] + shift, placed[1], placed[2] + shift, placed[3])
        else:
            expected = placed
        if place[0] != layer or any(abs(a - b) > EPSILON for a, b in zip(expected, rect)):
            faults.append("%s: %s (%s), %s (%s) in the place list" % (
                pin, layer, " ".join("%g" % value for value in rect),
                place[0], " ".join("%g" % value for value in placed)))
    if shifts:
        print("figure abstract_east_shift_um %s %g %g" % (name, min(shifts), max(shifts)))
    for fault in faults:
        print("FAIL abstract pins %s: %s" % (name, fault))
    print("figure abstract_pin_faults %s %d" % (name, len(faults)))
    return not faults


def write_places(path, abstracts, release):
    lines = ["# Pin places of sc_top in each outline, written by",
             "# scripts/check_abstract_pins.py --write-places from the abstracts of",
             "# release %s. outline name layer x_low y_low x_high y_high in um" % release]
    for item in abstracts:
        name = item.partition("=")[0]
        lef = item.partition("=")[2].partition(":")[0]
        _, pins = read_abstract(lef)
        for pin in sorted(pins):
            layer, rect = pins[pin]
            lines.append("%s %s %s %s" % (name, pin, layer, " ".join("%g" % value for value in rect)))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="pin order file")
    parser.add_argument("--places", required=True, help="place list of the outline's pins")
    parser.add_argument("--write-places", action="store_true",
                        help="write the place list from the one abstract given, and check nothing")
    parser.add_argument("--release", default="", help="release of the abstracts, for --write-places")
    parser.add_argument("abstracts", nargs="+", metavar="NAME=LEF:OUTLINE_TOML")
    args = parser.parse_args()
    passed = True
    try:
        order = read_order(args.order)
        if args.write_places:
            if not args.release:
                raise ParseError("--write-places needs --release")
            return write_places(args.places, args.abstracts, args.release)
        places = read_places(args.places)
        for item in args.abstracts:
            name, _, paths = item.partition("=")
            lef, _, outline = paths.partition(":")
            if not name or not lef or not outline:
                raise ParseError("argument %s is not NAME=LEF:OUTLINE_TOML" % item)
            passed = check(name, lef, outline, order, places) and passed
    except (OSError, ParseError, KeyError, tomllib.TOMLDecodeError) as error:
        print("FAIL abstract pins: %s" % error)
        return 1
    print("abstract pins: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
