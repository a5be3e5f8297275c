#!/usr/bin/env python3
"""Free area of the cluster by region, from a floorplan DEF.

The free area is the die less the union of the placement blockages (the
SRAMs' halos), as in the floorplan check. Regions follow the SRAM rows: the
north row's x intervals (the west strip, the access channels, the gaps
between backs), the south row's gaps up to their lower neighbour's halo
(the logic block, the counter channels) and the middle channel between the
rows.
"""

import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit("%s: no UNITS, DIEAREA or BLOCKAGES" % path)
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    boxes = []
    for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        x_low, y_low, x_high, y_high = (int(value) / scale for value in match.groups())
        boxes.append((max(x_low, die[0]), max(y_low, die[1]), min(x_high, die[2]), min(y_high, die[3])))
    if not boxes:
        sys.exit("%s: no placement blockages" % path)
    return die, boxes


def intervals(boxes, low, high):
    """Free x intervals between the boxes of one row, named by width."""
    spans = sorted((box[0], box[2]) for box in boxes)
    merged = []
    for start, end in spans:
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    gaps = []
    edge = low
    for start, end in merged:
        if start > edge:
            gaps.append((edge, start))
        edge = max(edge, end)
    if edge < high:
        gaps.append((edge, high))
    return gaps


def free_area(region, boxes):
    xs = sorted({region[0], region[2]} | {value for box in boxes for value in (box[0], box[2])
                                          if region[0] < value < region[2]})
    ys = sorted({region[1], region[3]} | {value for box in boxes for value in (box[1], box[3])
                                          if region[1] < value < region[3]})
    area = 0.0
    for x_low, x_high in zip(xs, xs[1:]):
        for y_low, y_high in zip(ys, ys[1:]):
            x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                area += (x_high - x_low) * (y_high - y_low)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="NAME=DEF")
    args = parser.parse_args()
    table = {}
    names = []
    for item in args.defs:
        name, _, path = item.partition("=")
        names.append(name)
        die, boxes = read_def(path)
        middle = (die[1] + die[3]) / 2
        north = [box for box in boxes if box[1] > middle]
        south = [box for box in boxes if box[1] <= middle]
        north_low = min(box[1] for box in north)

        # Regions as rectangles, named
        regions = []
        gaps = intervals(north, die[0], die[2])
        channel = 0
        for start, end in gaps:
            if start == die[0]:
                label = "west strip"
            elif end == die[2]:
                label = "north row, east edge"
            elif end - start > 5.0:
                channel += 1
                label = "north channel %d" % channel
            else:
                label = "north row, between backs"
            regions.append((label, (start, north_low, end, die[3])))
        gaps = intervals(south, die[0], die[2])
        channel = 0
        for start, end in gaps:
            neighbours = [box for box in south if abs(box[2] - start) < 1e-6 or abs(box[0] - end) < 1e-6]
            top = min(box[3] for box in neighbours)
            if start == die[0]:
                label = "south row, west edge"
            elif end == die[2]:
                label = "south row, east edge"
            elif end - start > 10.0:
                label = "logic block"
            elif end - start > 0.5:
                channel += 1
                label = "counter channel %d" % channel
            else:
                label = "south row, between backs"
            regions.append((label, (start, die[1], end, top)))
        south_regions = list(regions[len(regions) - len(gaps):])

        # Free area of each region: its area less the blockages inside it
        for label, region in regions:
            area = free_area(region, boxes)
            table.setdefault(label, {}).setdefault(name, 0.0)
            table[label][name] += area

        # The middle channel: the free area below the north row that lies in
        # no gap of the south row
        south_free = sum(free_area(region, boxes) for _, region in south_regions)
        table.setdefault("middle channel", {})[name] = \
            free_area((die[0], die[1], die[2], north_low), boxes) - south_free
    order = sorted(table, key=lambda label: (label.startswith("north") or label == "west strip",
                                              label.startswith("middle"), label))
    print("region " + " ".join(names))
    totals = {name: 0.0 for name in names}
    for label in order:
        for name in names:
            totals[name] += table[label].get(name, 0.0)
        print("%s: %s" % (label, " ".join("%.1f" % table[label].get(name, 0.0) for name in names)))
    print("total: %s" % " ".join("%.1f" % totals[name] for name in names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
