#!/usr/bin/env python3
"""Picture of a metal-only change: cells of an area in grey, the change's
spares in red, the cells whose pins moved in blue, and the wires of its new
nets. The area is the one they span, with a margin, unless it is given.

usage: change_picture.py DEF SPARES_CSV CHANGE_FILE PNG [X1 Y1 X2 Y2]   (area in um)

Runs in a Python with the klayout module.
"""

import csv
import glob
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def cell_sizes():
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef")):
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        sys.exit("change_picture: no cell LEF under %s" % lef)
    return sizes


def components(text, scale):
    found = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", section, re.M):
        name, master, x, y, orient = match.groups()
        found[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    return found


def change_gates(path):
    gates = set()
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "gate":
            gates.add(words[1])
    if not gates:
        sys.exit("change_picture: no gate in %s" % path)
    return gates


def change_nets(text, scale, gates):
    """Wire segments and pins of the nets eco_GATE of the change's gates"""
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    segments, pins = [], set()
    for block in re.split(r"\n\s*-\s+", section)[1:]:
        name = block.split()[0]
        if not name.startswith("eco_") or name[4:] not in gates:
            continue
        head = block.split("+ ROUTED")[0]
        for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins.add(inst.replace("\\", ""))
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", block):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            previous = None
            for x, y in coords:
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                if previous:
                    segments.append((layer, previous, (x, y)))
                previous = (x, y)
    return segments, pins


def main(arguments):
    if len(arguments) not in (4, 8):
        print(__doc__)
        return 2
    def_path, spares_path, change_path, png_path = arguments[:4]
    gates = change_gates(change_path)
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = components(text, scale)
    with open(spares_path) as handle:
        used = {row["instance"] for row in csv.DictReader(handle) if row.get("use") in gates}
    segments, pins = change_nets(text, scale, gates)
    if not used or not segments:
        print("change_picture: no used spare or no wire of a new net")
        return 1
    if len(arguments) == 8:
        x1, y1, x2, y2 = (float(value) for value in arguments[4:])
    else:
        xs = [cells[name][1] for name in used | pins if name in cells]
        ys = [cells[name][2] for name in used | pins if name in cells]
        for _, start, end in segments:
            xs += [start[0], end[0]]
            ys += [start[1], end[1]]
        x1, y1, x2, y2 = min(xs) - 5, min(ys) - 5, max(xs) + 5, max(ys) + 5

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["cells", "spares", "moved", "M1", "M2", "M3", "M4", "M5", "M6", "M7"], 1)}
    sizes = cell_sizes()
    for name, (master, x, y, orient) in cells.items():
        if not (x1 <= x <= x2 and y1 <= y <= y2) or master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        layer = "spares" if name in used else ("moved" if name in pins else "cells")
        top.shapes(layers[layer]).insert(db.DBox(x, y, x + width, y + height).enlarged(-0.01, -0.01))
    for layer, (ax, ay), (bx, by) in segments:
        top.shapes(layers[layer]).insert(db.DPath([db.DPoint(ax, ay), db.DPoint(bx, by)], 0.1))

    view = lay.LayoutView()
    scratch = tempfile.NamedTemporaryFile(suffix=".oas", delete=False)
    scratch.close()
    layout.write(scratch.name)
    index = view.load_layout(scratch.name, True)
    os.unlink(scratch.name)
    view.clear_layers()
    colors = {"cells": 0xb0b0b0, "spares": 0xe02020, "moved": 0x2040e0, "M1": 0x20a020, "M2": 0x00a0a0,
              "M3": 0xa000a0, "M4": 0xd08000, "M5": 0x606000, "M6": 0x008060, "M7": 0x800000}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.fill_color = properties.frame_color = colors[name]
        properties.dither_pattern = 0 if name in ("spares", "moved") else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    # Longer side 1200 pixels
    scale_px = 1200 / max(x2 - x1, y2 - y1)
    view.save_image(png_path, int(scale_px * (x2 - x1)), int(scale_px * (y2 - y1)))
    print("change_picture: %d used spares, %d moved-pin cells, %d wire segments, area %.1f %.1f %.1f %.1f um"
          % (len(used), len(pins & set(cells)), len(segments), x1, y1, x2, y2))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
