#!/usr/bin/env python3
"""Pins of sc_top in outlines A and B against each other and the pin order."""

import argparse
import fractions
import pathlib
import sys

REPO = pathlib.Path(__file__).resolve().parent.parent
EDGES = ("west", "north", "south", "east")
ALONG = {"west": 1, "east": 1, "south": 0, "north": 0}
TRACK_AXIS = {"west": "Y", "east": "Y", "south": "X", "north": "X"}
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.use = None
        self.ports = []

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.tracks = {}
        self.pins = {}
        self.order = []


def point(words, index, statement):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise ParseError("no point where expected in: %s" % statement)
    try:
        return (int(words[index + 1]), int(words[index + 2])), index + 4
    except ValueError:
        raise ParseError("coordinate is not an integer in: %s" % statement) from None


def parse_pin(words, statement):
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise ParseError("unparsed pin statement: %s" % statement)
    pin = Pin(words[1])
    port = None
    index = 2
    end = len(words) - 1
    while index < end:
        if words[index] != "+":
            raise ParseError("unexpected '%s' in: %s" % (words[index], statement))
        keyword = words[index + 1] if index + 1 < end else ""
        index += 2
        if keyword == "NET":
            pin.net = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            index += 1
            if words[index:index + 1] == ["TRISTATE"]:
                index += 1
        elif keyword == "USE":
            pin.use = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin.ports.append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin.ports.append(port)
            name = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < end and words[index] == "(":
                corner, index = point(words, index, statement)
                points.append(corner)
            wanted = {"LAYER": 2, "VIA": 1}.get(keyword)
            if (wanted and len(points) != wanted) or len(points) < 1:
                raise ParseError("%s with %d points in: %s" % (keyword, len(points), statement))
            port["shapes"].append((keyword, name, points))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None or port["place"] is not None:
                raise ParseError("placement without its own port in: %s" % statement)
            location, index = point(words, index, statement)
            orient = words[index] if index < end else ""
            if orient not in ORIENTS:
                raise ParseError("orientation '%s' not understood in: %s" % (orient, statement))
            port["place"] = (keyword, location, orient)
            index += 1
        else:
            raise ParseError("keyword '+ %s' not understood in: %s" % (keyword, statement))
    if pin.net is None:
        raise ParseError("pin without NET in: %s" % statement)
    return pin


def read_header(layout, words, number, line):
    """Takes the units, die, tracks and the start of the PINS section."""
    if words[0] == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"] or words[4:] != [";"]:
            raise ValueError
        layout.units = int(words[3])
    elif words[0] == "DIEAREA":
        if layout.die is not None:
            raise ParseError("line %d: second DIEAREA" % number)
        try:
            lower, index = point(words, 1, line.strip())
            upper, index = point(words, index, line.strip())
        except ParseError:
            raise ValueError from None
        if words[index:] != [";"]:
            raise ParseError("line %d: DIEAREA is not a rectangle on one line" % number)
        layout.die = (lower, upper)
    elif words[0] == "TRACKS":
        if words[1] not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP" or words[-1] != ";":
            raise ValueError
        step = int(words[6])
        rest = words[7:-1]
        if rest[:1] == ["MASK"]:
            rest = rest[3:] if rest[2:3] == ["SAMEMASK"] else rest[2:]
        if rest[:1] != ["LAYER"] or len(rest) < 2:
            raise ValueError
        for layer in rest[1:]:
            layout.tracks.setdefault((layer, words[1]), set()).add(step)
    elif words[0] == "PINS":
        if len(words) != 3 or words[2] != ";":
            raise ValueError
        return int(words[1])
    return None


def read_layout(path):
    layout = Layout(path)
    declared = None
    statement = []
    number = 0
    closed = False
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError("cannot open: %s" % error.strerror) from None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words:
                    try:
                        declared = read_header(layout, words, number, line)
                    except (ValueError, IndexError):
                        raise ParseError("line %d: %s not understood" % (number, words[0])) from None
                continue
            if words[:2] == ["END", "PINS"]:
                if statement:
                    raise ParseError("line %d: pin statement without ';'" % number)
                closed = True
                break
            if not words:
                continue
            if not statement and words[0] != "-":
                raise ParseError("line %d: not a pin statement: %s" % (number, line.strip()[:100]))
            statement += words
            if words[-1] != ";":
                continue
            text = " ".join(statement)[:160]
            try:
                pin = parse_pin(statement, text)
            except ParseError as error:
                raise ParseError("line %d: %s" % (number, error)) from None
            except IndexError:
                raise ParseError("line %d: pin statement ends early: %s" % (number, text)) from None
            if pin.name in layout.pins:
                raise ParseError("line %d: pin %s twice" % (number, pin.name))
            layout.pins[pin.name] = pin
            layout.order.append(pin.name)
            statement = []
    if layout.units is None:
        raise ParseError("no UNITS DISTANCE")
    if layout.die is None:
        raise ParseError("no DIEAREA")
    if declared is None:
        raise ParseError("no PINS section")
    if not closed:
        raise ParseError("PINS section not closed by END PINS")
    if len(layout.pins) != declared:
        raise ParseError("%d pins read, %d declared" % (len(layout.pins), declared))
    return layout


def read_order(path):
    order = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError("cannot open: %s" % error.strerror) from None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[1] not in EDGES:
                raise ParseError("line %d: not 'port edge layer offset': %s" % (number, line.strip()))
            try:
                offset = fractions.Fraction(words[3])
            except ValueError:
                raise ParseError("line %d: offset '%s' is not a number" % (number, words[3])) from None
            if words[0] in order:
                raise ParseError("line %d: port %s twice" % (number, words[0]))
            order[words[0]] = (words[1], words[2], offset)
    if not order:
        raise ParseError("no ports")
    return order


class Placed:
    """A signal pin's single shape, placed on the die."""

    def __init__(self, layout, pin):
        if len(pin.ports) != 1:
            raise ValueError("%d ports, one expected" % len(pin.ports))
        port = pin.ports[0]
        if len(port["shapes"]) != 1 or port["shapes"][0][0] != "LAYER":
            raise ValueError("%d shapes, one LAYER rectangle expected" % len(port["shapes"]))
        if port["place"] is None:
            raise ValueError("not placed")
        _, self.layer, (low, high) = port["shapes"][0]
        _, self.location, self.orient = port["place"]
        self.shape = (low, high)
        turn = ORIENTS[self.orient]
        corners = [turn(*low), turn(*high)]
        x, y = self.location
        self.box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                    max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
        (die_xl, die_yl), (die_xh, die_yh) = layout.die
        touching = [edge for edge, hit in (
            ("west", self.box[0] == die_xl), ("east", self.box[2] == die_xh),
            ("south", self.box[1] == die_yl), ("north", self.box[3] == die_yh)) if hit]
        if len(touching) != 1:
            where = " and ".join(touching) + " edges" if touching else "no die edge"
            corners = ((self.box[0], self.box[1]), (self.box[2], self.box[3]))
            raise ValueError("shape %s touches %s" % (box_text(corners, layout.units), where))
        self.edge = touching[0]
        self.east_gap = die_xh - x
        self.along = self.location[ALONG[self.edge]]


def microns(value, units):
    return ("%.4f" % (value / units)).rstrip("0").rstrip(".")


def box_text(corners, units):
    return " ".join("(%s %s)" % (microns(x, units), microns(y, units)) for x, y in corners)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outline_a", help="final DEF of outline A")
    parser.add_argument("outline_b", help="final DEF of outline B")
    parser.add_argument("--order", default=str(REPO / "flow" / "sc_top.pins"),
                        help="pin order file (default: flow/sc_top.pins)")
    arguments = parser.parse_args()

    failures = []
    layouts = {}
    for outline, path in (("A", arguments.outline_a), ("B", arguments.outline_b)):
        try:
            layouts[outline] = read_layout(path)
        except ParseError as error:
            failures.append("%s: %s" % (path, error))
    try:
        order = read_order(arguments.order)
    except ParseError as error:
        failures.append("%s: %s" % (arguments.order, error))
        order = None

    checked = 0
    if len(layouts) == 2:
        checked = compare(layouts, order, failures)

    print("pins: west, north and south pins of B at A's places (layer, location, shape, orientation),")
    print("  east pins at A's height and distance from the east edge, the order along every edge,")
    print("  and each layout against the pin order (edge, layer, offset within half a track).")
    print("  Supply pins are only looked for in both, because their straps follow each outline.")
    for line in failures:
        print("FAIL pins %s" % line)
    print("figure pins_checked %d" % checked)
    print("pins: %s" % ("FAIL" if failures or not checked else "PASS"))
    return 1 if failures or not checked else 0


def compare(layouts, order, failures):
    layout_a, layout_b = layouts["A"], layouts["B"]
    units = layout_a.units
    if layout_b.units != units:
        failures.append("database units %d in A, %d in B" % (units, layout_b.units))
        return 0
    (a_xl, a_yl), (a_xh, a_yh) = layout_a.die
    (b_xl, b_yl), (b_xh, b_yh) = layout_b.die
    if (a_xl, a_yl, a_yh) != (b_xl, b_yl, b_yh):
        failures.append("die west, south or north edge differs: %s in A, %s in B"
                        % (box_text(layout_a.die, units), box_text(layout_b.die, units)))

    def where(value):
        return microns(value, units)

    # Pins of each layout on their edges
    placed = {}
    supplies = set()
    for outline, layout in layouts.items():
        placed[outline] = {}
        for name in layout.order:
            pin = layout.pins[name]
            if pin.supply:
                supplies.add(name)
                continue
            try:
                placed[outline][name] = Placed(layout, pin)
            except ValueError as error:
                failures.append("%s: %s in %s" % (name, error, outline))
    for name in sorted(supplies):
        if not all(name in layout.pins and layout.pins[name].supply for layout in layouts.values()):
            failures.append("%s: supply pin in only one outline" % name)
    for name in sorted(set(layout_a.pins) ^ set(layout_b.pins)):
        if name not in supplies:
            failures.append("%s: only in %s" % (name, "A" if name in layout_a.pins else "B"))

    # B against A, pin by pin
    checked = 0
    for name in sorted(set(placed["A"]) & set(placed["B"])):
        pin_a, pin_b = placed["A"][name], placed["B"][name]
        checked += 1
        if pin_a.edge != pin_b.edge:
            failures.append("%s: on the %s edge in A, the %s edge in B" % (name, pin_a.edge, pin_b.edge))
            continue
        if pin_a.layer != pin_b.layer:
            failures.append("%s: layer %s in A, %s in B" % (name, pin_a.layer, pin_b.layer))
        if pin_a.shape != pin_b.shape:
            failures.append("%s: shape %s in A, %s in B"
                            % (name, box_text(pin_a.shape, units), box_text(pin_b.shape, units)))
        if pin_a.orient != pin_b.orient:
            failures.append("%s: orientation %s in A, %s in B" % (name, pin_a.orient, pin_b.orient))
        if pin_a.edge == "east":
            if pin_a.location[1] != pin_b.location[1]:
                failures.append("%s: east pin at y %s in A, %s in B"
                                % (name, where(pin_a.location[1]), where(pin_b.location[1])))
            if pin_a.east_gap != pin_b.east_gap:
                failures.append("%s: %s from the east edge in A, %s in B"
                                % (name, where(pin_a.east_gap), where(pin_b.east_gap)))
        elif pin_a.location != pin_b.location:
            failures.append("%s: at (%s, %s) in A, (%s, %s) in B" % (
                name, where(pin_a.location[0]), where(pin_a.location[1]),
                where(pin_b.location[0]), where(pin_b.location[1])))

    # Order along each edge
    for edge in EDGES:
        sequences = {}
        for outline in ("A", "B"):
            pins = [(pin.along, name) for name, pin in placed[outline].items()
                    if pin.edge == edge and name in placed["A"] and name in placed["B"]]
            sequences[outline] = [name for _, name in sorted(pins)]
        if sequences["A"] == sequences["B"]:
            continue
        if len(sequences["A"]) != len(sequences["B"]):
            failures.append("%s edge: %d pins in A, %d in B"
                            % (edge, len(sequences["A"]), len(sequences["B"])))
            continue
        for place, (name_a, name_b) in enumerate(zip(sequences["A"], sequences["B"]), 1):
            if name_a != name_b:
                failures.append("%s edge order: place %d is %s in A, %s in B" % (edge, place, name_a, name_b))

    # Each layout against the pin order
    if order is None:
        return checked
    for outline, layout in layouts.items():
        for name, pin in sorted(placed[outline].items()):
            if name not in order:
                failures.append("%s: in %s, not in the pin order" % (name, outline))
                continue
            edge, layer, offset = order[name]
            if pin.edge != edge:
                failures.append("%s: on the %s edge in %s, the %s edge in the pin order"
                                % (name, pin.edge, outline, edge))
                continue
            if pin.layer != layer:
                failures.append("%s: layer %s in %s, %s in the pin order" % (name, pin.layer, outline, layer))
            pitches = layout.tracks.get((pin.layer, TRACK_AXIS[edge]), set())
            if len(pitches) != 1:
                failures.append("%s: %s has %d pitches of %s tracks on %s, one expected"
                                % (name, outline, len(pitches), TRACK_AXIS[edge], pin.layer))
                continue
            pitch = next(iter(pitches))
            gap = abs(pin.along - offset * units)
            if 2 * gap > pitch:
                failures.append("%s: %s %s from the south-west corner in %s, %s in the pin order "
                                "(half a track is %s)" % (name, edge, where(pin.along), outline,
                                                          "%g" % float(offset), where(pitch / 2)))
    found = set(placed["A"]) | set(placed["B"]) | set(layout_a.pins) | set(layout_b.pins)
    for name in order:
        if name not in found:
            failures.append("%s: in the pin order, in neither layout" % name)
    return checked


if __name__ == "__main__":
    sys.exit(main())
