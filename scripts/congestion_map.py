#!/usr/bin/env python3
"""Picture of a global route's congestion map: demand over capacity per gcell."""
import argparse
import csv
import math
import re
import struct
import sys
import zlib
from array import array

import numpy as np

HEADER = ['column', 'row', 'x_min', 'y_min', 'x_max', 'y_max', 'layer', 'direction',
          'tracks', 'blocked', 'capacity', 'demand', 'covering']
FIGURES = HEADER[8:]
DIRECTIONS = {'H': 'horizontal', 'V': 'vertical'}

# Glyphs of 5 x 7 pixels, one hex number a row, leftmost pixel in bit 4
FONT = {
    ' ': '00 00 00 00 00 00 00', '.': '00 00 00 00 00 0C 0C', ',': '00 00 00 00 0C 04 08',
    ':': '00 0C 0C 00 0C 0C 00', '-': '00 00 00 1F 00 00 00', '_': '00 00 00 00 00 00 1F',
    '/': '01 01 02 04 08 10 10', '(': '02 04 08 08 08 04 02', ')': '08 04 02 02 02 04 08',
    '%': '18 19 02 04 08 13 03', '=': '00 00 1F 00 1F 00 00', '+': '00 04 04 1F 04 04 00',
    '<': '02 04 08 10 08 04 02', '>': '08 04 02 01 02 04 08', '?': '0E 11 01 02 04 00 04',
    '0': '0E 11 13 15 19 11 0E', '1': '04 0C 04 04 04 04 0E', '2': '0E 11 01 02 04 08 1F',
    '3': '1F 02 04 02 01 11 0E', '4': '02 06 0A 12 1F 02 02', '5': '1F 10 1E 01 01 11 0E',
    '6': '06 08 10 1E 11 11 0E', '7': '1F 01 02 04 08 08 08', '8': '0E 11 11 0E 11 11 0E',
    '9': '0E 11 11 0F 01 02 0C',
    'A': '0E 11 11 1F 11 11 11', 'B': '1E 11 11 1E 11 11 1E', 'C': '0E 11 10 10 10 11 0E',
    'D': '1C 12 11 11 11 12 1C', 'E': '1F 10 10 1E 10 10 1F', 'F': '1F 10 10 1E 10 10 10',
    'G': '0E 11 10 17 11 11 0F', 'H': '11 11 11 1F 11 11 11', 'I': '0E 04 04 04 04 04 0E',
    'J': '07 02 02 02 02 12 0C', 'K': '11 12 14 18 14 12 11', 'L': '10 10 10 10 10 10 1F',
    'M': '11 1B 15 15 11 11 11', 'N': '11 11 19 15 13 11 11', 'O': '0E 11 11 11 11 11 0E',
    'P': '1E 11 11 1E 10 10 10', 'Q': '0E 11 11 11 15 12 0D', 'R': '1E 11 11 1E 14 12 11',
    'S': '0F 10 10 0E 01 01 1E', 'T': '1F 04 04 04 04 04 04', 'U': '11 11 11 11 11 11 0E',
    'V': '11 11 11 11 11 0A 04', 'W': '11 11 11 15 15 15 0A', 'X': '11 11 0A 04 0A 11 11',
    'Y': '11 11 11 0A 04 04 04', 'Z': '1F 01 02 04 08 10 1F',
}

# Colour scale of demand over capacity, and the colours of the marks
SCALE_TOP = 1.25
SCALE = [(0.0, (30, 40, 105)), (0.5, (35, 135, 150)), (0.8, (140, 200, 70)),
         (0.95, (250, 205, 45)), (1.05, (235, 95, 35)), (SCALE_TOP, (175, 20, 45))]
NO_TRACKS = (125, 125, 125)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# Page layout in pixels
PAGE_WIDTH = 1200
MARGIN = 70
LEGEND = 180
TITLE = 64
LABEL = 28
AXIS = 34
GAP = 24
TEXT_SCALE = 2


class InputError(Exception):
    pass


# Usage errors end with 1, as every other refused input does
class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        self.exit(1, f'{self.prog}: error: {message}\n')


# Inputs

def read_map(path):
    """Sum each gcell's figures over the layers of each direction."""
    layers = {}
    places = array('i')
    values = array('q')
    edges = {'x': {}, 'y': {}}
    with open(path, newline='') as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise InputError(f'{path}: the first line is not the header {",".join(HEADER)}')
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise InputError(f'{path}:{number}: {len(fields)} fields, {len(HEADER)} expected')
            try:
                column, row = int(fields[0]), int(fields[1])
                box = [float(value) for value in fields[2:6]]
                figures = [int(value) for value in fields[8:]]
            except ValueError:
                raise InputError(f'{path}:{number}: unreadable number in {",".join(fields)}') from None
            layer, direction = fields[6], fields[7]
            if direction not in DIRECTIONS or layers.setdefault(layer, direction) != direction:
                raise InputError(f'{path}:{number}: direction {direction!r} of layer {layer}')
            if (column < 0 or row < 0 or not all(math.isfinite(value) for value in box)
                    or box[2] <= box[0] or box[3] <= box[1] or min(figures) < 0):
                raise InputError(f'{path}:{number}: impossible gcell {",".join(fields)}')
            for axis, index, low, high in (('x', column, box[0], box[2]), ('y', row, box[1], box[3])):
                for position, value in ((index, low), (index + 1, high)):
                    if abs(edges[axis].setdefault(position, value) - value) > 1e-6:
                        raise InputError(f'{path}:{number}: gcell {column},{row} of {layer} does not meet its neighbours')
            places.extend((column, row, list(layers).index(layer)))
            values.extend(figures)
    if not places:
        raise InputError(f'{path}: no gcells')

    places = np.frombuffer(places, dtype=np.int32).reshape(-1, 3)
    values = np.frombuffer(values, dtype=np.int64).reshape(-1, len(FIGURES))
    columns, rows = len(edges['x']) - 1, len(edges['y']) - 1
    if sorted(edges['x']) != list(range(columns + 1)) or sorted(edges['y']) != list(range(rows + 1)):
        raise InputError(f'{path}: the gcell columns or rows are not numbered from 0 without gaps')
    keys = (places[:, 2] * rows + places[:, 1]) * columns + places[:, 0]
    if len(keys) != columns * rows * len(layers) or len(np.unique(keys)) != len(keys):
        raise InputError(f'{path}: {len(keys)} lines for {columns} x {rows} gcells and {len(layers)} layers, '
                         'or a gcell given twice')
    x_edges = np.array([edges['x'][index] for index in range(columns + 1)])
    y_edges = np.array([edges['y'][index] for index in range(rows + 1)])
    if np.any(np.diff(x_edges) <= 0) or np.any(np.diff(y_edges) <= 0):
        raise InputError(f'{path}: gcell edges do not rise')

    grid = {}
    for index, (layer, direction) in enumerate(layers.items()):
        chosen = places[:, 2] == index
        sums = grid.setdefault(direction, {name: np.zeros((rows, columns), dtype=np.int64) for name in FIGURES})
        for position, name in enumerate(FIGURES):
            np.add.at(sums[name], (places[chosen, 1], places[chosen, 0]), values[chosen, position])
    return {'x_edges': x_edges, 'y_edges': y_edges, 'layers': layers, 'grid': grid}


def read_macro_sizes(paths):
    """Sizes in um of the blocks that the LEF files define."""
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r'^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
            body = match.group(2)
            if not re.search(r'^\s*CLASS\s+BLOCK\b', body, re.M):
                continue
            size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
            if not size:
                raise InputError(f'{path}: block {match.group(1)} has no SIZE')
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_layout(path, sizes):
    """Design, die and the outlines of the placed blocks, from a DEF."""
    design = units = die = None
    macros = []
    with open(path) as stream:
        for line in stream:
            if line.startswith('DESIGN '):
                design = line.split()[1]
            elif line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                values = [float(value) for value in re.findall(r'-?\d+', line)]
                if len(values) != 4:
                    raise InputError(f'{path}: DIEAREA is not a rectangle')
                die = values
            elif line.startswith('COMPONENTS'):
                statement = ''
                for line in stream:
                    if line.startswith('END COMPONENTS'):
                        break
                    statement += line
                    if not line.rstrip().endswith(';'):
                        continue
                    words = statement.split()
                    statement = ''
                    if len(words) < 3 or words[0] != '-':
                        raise InputError(f'{path}: unreadable component {" ".join(words)}')
                    if words[2] not in sizes:
                        continue
                    place = re.search(r'\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', ' '.join(words))
                    if not place:
                        raise InputError(f'{path}: block {words[1]} is not placed')
                    width, height = sizes[words[2]]
                    if place.group(3) in ('E', 'W', 'FE', 'FW'):
                        width, height = height, width
                    x, y = int(place.group(1)) / units, int(place.group(2)) / units
                    macros.append((words[1], words[2], x, y, x + width, y + height))
                else:
                    raise InputError(f'{path}: COMPONENTS has no end')
                break
    if design is None or units is None or die is None:
        raise InputError(f'{path}: DESIGN, UNITS or DIEAREA missing before COMPONENTS')
    return design, [value / units for value in die], macros


def read_router_edges(path):
    """Edges that the router's congestion report gives as over capacity."""
    edges = []
    edge = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            text = line.strip()
            if not text:
                continue
            kind = re.fullmatch(r'violation type: (Horizontal|Vertical) congestion', text)
            figures = re.fullmatch(r'comment: capacity:(\d+) usage:(\d+) congestion:(\d+)', text)
            box = re.fullmatch(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)', text)
            if kind:
                if edge is not None:
                    raise InputError(f'{path}:{number}: the edge before has no bbox')
                edge = {'direction': kind.group(1)[0]}
            elif edge is None:
                raise InputError(f'{path}:{number}: unexpected line {text}')
            elif text.startswith('srcs:'):
                continue
            elif figures:
                edge['capacity'], edge['usage'] = int(figures.group(1)), int(figures.group(2))
            elif box:
                if 'capacity' not in edge:
                    raise InputError(f'{path}:{number}: bbox without capacity and usage')
                edge['box'] = tuple(float(value) for value in box.groups()[:4])
                edges.append(edge)
                edge = None
            else:
                raise InputError(f'{path}:{number}: unexpected line {text}')
    if edge is not None:
        raise InputError(f'{path}: the last edge has no bbox')
    return edges


# Drawing

class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(self, left, top, right, bottom, colour):
        height, width, _ = self.pixels.shape
        left, right = max(0, int(left)), min(width, int(right))
        top, bottom = max(0, int(top)), min(height, int(bottom))
        if left < right and top < bottom:
            self.pixels[top:bottom, left:right] = colour

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    def text(self, left, top, words, colour=BLACK, scale=TEXT_SCALE):
        for character in words.upper():
            rows = FONT.get(character, FONT['?']).split()
            for line, value in enumerate(rows):
                bits = int(value, 16)
                for position in range(5):
                    if bits & (0x10 >> position):
                        self.fill(left + position * scale, top + line * scale,
                                  left + (position + 1) * scale, top + (line + 1) * scale, colour)
            left += 6 * scale

    def write_png(self, path):
        height, width, _ = self.pixels.shape
        raw = b''.join(b'\x00' + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

        with open(path, 'wb') as stream:
            stream.write(b'\x89PNG\r\n\x1a\n')
            stream.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b'IDAT', zlib.compress(raw, 9)))
            stream.write(chunk(b'IEND', b''))


def text_width(words, scale=TEXT_SCALE):
    return 6 * scale * len(words)


def colours(ratio):
    """RGB of each ratio; gcells without tracks are grey."""
    points = [point for point, _ in SCALE]
    result = np.empty(ratio.shape + (3,), dtype=np.uint8)
    clipped = np.clip(np.nan_to_num(ratio, nan=0.0), 0.0, SCALE_TOP)
    for channel in range(3):
        result[..., channel] = np.interp(clipped, points, [colour[channel] for _, colour in SCALE]).round()
    result[np.isnan(ratio)] = NO_TRACKS
    return result


def tick_step(length):
    for step in (1, 2, 5, 10, 20, 25, 50, 100, 200, 250, 500, 1000):
        if length / step <= 8:
            return step
    return 2000


def draw_panel(canvas, left, top, width, height, ratio, congestion, die, macros, marks, label):
    x_low, y_low, x_high, y_high = die
    scale = width / (x_high - x_low)
    x_centres = x_low + (np.arange(width) + 0.5) / scale
    y_centres = y_high - (np.arange(height) + 0.5) / scale
    columns = np.clip(np.searchsorted(congestion['x_edges'], x_centres, side='right') - 1, 0, ratio.shape[1] - 1)
    rows = np.clip(np.searchsorted(congestion['y_edges'], y_centres, side='right') - 1, 0, ratio.shape[0] - 1)
    canvas.pixels[top:top + height, left:left + width] = colours(ratio)[rows[:, None], columns[None, :]]
    canvas.frame(left - 1, top - 1, left + width + 1, top + height + 1, BLACK)
    canvas.text(left, top - LABEL + 4, label)

    def to_pixel(x, y):
        return left + (x - x_low) * scale, top + (y_high - y) * scale

    for _, _, x0, y0, x1, y1 in macros:
        pixel_left, pixel_bottom = to_pixel(x0, y0)
        pixel_right, pixel_top = to_pixel(x1, y1)
        canvas.frame(round(pixel_left), round(pixel_top), round(pixel_right), round(pixel_bottom), WHITE)
    for x, y in marks:
        pixel_x, pixel_y = (round(value) for value in to_pixel(x, y))
        canvas.frame(pixel_x - 7, pixel_y - 7, pixel_x + 8, pixel_y + 8, BLACK)
        canvas.frame(pixel_x - 6, pixel_y - 6, pixel_x + 7, pixel_y + 7, WHITE, 2)
        canvas.frame(pixel_x - 4, pixel_y - 4, pixel_x + 5, pixel_y + 5, BLACK)

    # Axes in um
    step = tick_step(max(x_high - x_low, y_high - y_low))
    for value in np.arange(np.ceil(x_low / step) * step, x_high + 1e-9, step):
        pixel_x = round(to_pixel(value, y_low)[0])
        canvas.fill(pixel_x, top + height, pixel_x + 1, top + height + 5, BLACK)
        words = f'{value:g}'
        canvas.text(pixel_x - text_width(words) // 2, top + height + 8, words)
    for value in np.arange(np.ceil(y_low / step) * step, y_high + 1e-9, step):
        pixel_y = round(to_pixel(x_low, value)[1])
        canvas.fill(left - 5, pixel_y, left, pixel_y + 1, BLACK)
        words = f'{value:g}'
        canvas.text(left - 8 - text_width(words), pixel_y - 7, words)


def draw_legend(canvas, left, top, height):
    canvas.text(left, top, 'DEMAND/')
    canvas.text(left, top + 18, 'CAPACITY')
    bar_top = top + 44
    bar_height = max(120, min(360, height - 150))
    values = SCALE_TOP * (1 - (np.arange(bar_height) + 0.5) / bar_height)
    canvas.pixels[bar_top:bar_top + bar_height, left:left + 24] = colours(values)[:, None, :]
    canvas.frame(left - 1, bar_top - 1, left + 25, bar_top + bar_height + 1, BLACK)
    for value in np.arange(0, SCALE_TOP + 1e-9, 0.25):
        pixel_y = bar_top + round((1 - value / SCALE_TOP) * bar_height)
        canvas.fill(left + 24, pixel_y, left + 30, pixel_y + 1, BLACK)
        canvas.text(left + 34, pixel_y - 7, f'{value:.2f}' + ('+' if value >= SCALE_TOP else ''))
    keys_top = bar_top + bar_height + 24
    canvas.fill(left, keys_top, left + 24, keys_top + 16, NO_TRACKS)
    canvas.text(left + 32, keys_top + 1, 'NO TRACKS')
    canvas.frame(left - 1, keys_top + 27, left + 25, keys_top + 45, BLACK)
    canvas.frame(left, keys_top + 28, left + 24, keys_top + 44, WHITE)
    canvas.text(left + 32, keys_top + 30, 'MACRO')
    canvas.frame(left + 4, keys_top + 54, left + 19, keys_top + 69, BLACK)
    canvas.frame(left + 5, keys_top + 55, left + 18, keys_top + 68, WHITE, 2)
    canvas.frame(left + 7, keys_top + 57, left + 16, keys_top + 66, BLACK)
    canvas.text(left + 32, keys_top + 55, 'ROUTER')
    canvas.text(left + 32, keys_top + 73, 'OVERFLOW')


# Checks against the router

def gcell_of(congestion, x, y):
    column = int(np.searchsorted(congestion['x_edges'], x, side='right')) - 1
    row = int(np.searchsorted(congestion['y_edges'], y, side='right')) - 1
    return column, row


def hot_spots(ratio, threshold, count):
    """Largest groups of touching gcells at or above the threshold."""
    hot = np.nan_to_num(ratio, nan=0.0) >= threshold
    label = np.zeros(hot.shape, dtype=np.int64)
    groups = []
    for start in zip(*np.nonzero(hot)):
        if label[start]:
            continue
        label[start] = len(groups) + 1
        members = [start]
        stack = [start]
        while stack:
            row, column = stack.pop()
            for neighbour in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                if (0 <= neighbour[0] < hot.shape[0] and 0 <= neighbour[1] < hot.shape[1]
                        and hot[neighbour] and not label[neighbour]):
                    label[neighbour] = len(groups) + 1
                    members.append(neighbour)
                    stack.append(neighbour)
        groups.append(members)
    groups.sort(key=len, reverse=True)
    return groups[:count]


def main():
    parser = Parser(description=__doc__)
    parser.add_argument('map', help='CSV of flow/congestion_map.tcl')
    parser.add_argument('--def', dest='layout', required=True, help='DEF of the same database')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files that define the blocks')
    parser.add_argument('--report', required=True, help="the router's congestion report")
    parser.add_argument('--level', required=True)
    parser.add_argument('--stage', required=True)
    parser.add_argument('-o', '--output', required=True, help='PNG')
    args = parser.parse_args()

    try:
        congestion = read_map(args.map)
        design, die, macros = read_layout(args.layout, read_macro_sizes(args.lef))
        router_edges = read_router_edges(args.report)
    except (OSError, InputError, UnicodeDecodeError) as error:
        sys.exit(f'congestion_map: {error}')
    x_edges, y_edges = congestion['x_edges'], congestion['y_edges']
    if max(abs(x_edges[0] - die[0]), abs(y_edges[0] - die[1]), abs(x_edges[-1] - die[2]), abs(y_edges[-1] - die[3])) > 1e-3:
        sys.exit(f'congestion_map: the map covers {x_edges[0]:g} {y_edges[0]:g} {x_edges[-1]:g} {y_edges[-1]:g} um, '
                 f'the DEF die {" ".join(f"{value:g}" for value in die)} um')

    # Demand over capacity by direction
    ratios = {}
    for direction, figures in congestion['grid'].items():
        capacity = figures['capacity'].astype(float)
        demand = figures['demand'].astype(float)
        ratio = np.divide(demand, capacity, out=np.full(capacity.shape, np.nan), where=capacity > 0)
        ratio[(capacity == 0) & (demand > 0)] = SCALE_TOP
        ratios[direction] = ratio

    # Router's edges against the map
    ranked = {direction: np.sort(ratio[~np.isnan(ratio)]) for direction, ratio in ratios.items()}
    marks = {direction: [] for direction in ratios}
    differences = []
    top_share = 0.02
    in_top = 0
    for edge in router_edges:
        x0, y0, x1, y1 = edge['box']
        direction = edge['direction']
        if direction not in ratios:
            sys.exit(f'congestion_map: the report has a {DIRECTIONS[direction]} edge and the map no such layer')
        column, row = gcell_of(congestion, (x0 + x1) / 2, (y0 + y1) / 2)
        if not (0 <= column < len(x_edges) - 1 and 0 <= row < len(y_edges) - 1):
            sys.exit(f'congestion_map: router edge at {x0:g} {y0:g} um lies outside the map')
        figures = {name: int(values[row, column]) for name, values in congestion['grid'][direction].items()}
        ratio = ratios[direction][row, column]
        rank = len(ranked[direction]) - np.searchsorted(ranked[direction], ratio, side='right') + 1
        in_top += rank <= top_share * len(ranked[direction])
        differences.append(figures['capacity'] - edge['capacity'])
        marks[direction].append(((x0 + x1) / 2, (y0 + y1) / 2))
        print(f'router edge {direction} ({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f}) um: '
              f'router capacity {edge["capacity"]} usage {edge["usage"]}, '
              f'map capacity {figures["capacity"]} demand {figures["demand"]}, '
              f'demand/capacity {ratio:.2f}, rank {rank} of {len(ranked[direction])} {DIRECTIONS[direction]} gcells')
    print(f'figure router_edges {len(router_edges)}')
    print(f'figure router_edges_in_hottest_{round(100 * top_share)}_percent {in_top}')
    if differences:
        print(f'figure capacity_minus_router mean {np.mean(differences):.2f} '
              f'min {min(differences)} max {max(differences)} tracks')
    over = {direction: int(np.sum(np.nan_to_num(ratio, nan=0.0) > 1)) for direction, ratio in ratios.items()}
    print('figure map_gcells_over_capacity ' + ' '.join(f'{direction} {count}' for direction, count in sorted(over.items())))
    for direction, ratio in sorted(ratios.items()):
        for members in hot_spots(ratio, 1.0, 5):
            rows, columns = zip(*members)
            peak = max(ratio[member] for member in members)
            print(f'hot spot {direction} {len(members)} gcells x {x_edges[min(columns)]:.1f} to {x_edges[max(columns) + 1]:.1f} '
                  f'y {y_edges[min(rows)]:.1f} to {y_edges[max(rows) + 1]:.1f} um, peak {peak:.2f}')

    # Page
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    directions = sorted(ratios)
    side_by_side = die_height > die_width and len(directions) > 1
    across = len(directions) if side_by_side else 1
    panel_width = (PAGE_WIDTH - LEGEND - across * MARGIN - (across - 1) * GAP) // across
    panel_height = round(panel_width * die_height / die_width)
    down = 1 if side_by_side else len(directions)
    page_height = TITLE + down * (LABEL + panel_height + AXIS) + (down - 1) * GAP + 10
    canvas = Canvas(PAGE_WIDTH, page_height)
    canvas.text(MARGIN, 12, f'{design} ({args.level}), {args.stage}: demand over capacity per gcell')
    gcell = x_edges[1] - x_edges[0]
    canvas.text(MARGIN, 36, f'gcell {gcell:.2f} um, {len(router_edges)} gcells in the router overflow report, '
                f'{sum(over.values())} over capacity in the map')
    for index, direction in enumerate(directions):
        layers = ' '.join(name for name, layer_direction in congestion['layers'].items() if layer_direction == direction)
        left = MARGIN + (index * (panel_width + GAP + MARGIN) if side_by_side else 0)
        top = TITLE + LABEL + (0 if side_by_side else index * (LABEL + panel_height + AXIS + GAP))
        draw_panel(canvas, left, top, panel_width, panel_height, ratios[direction], congestion, die, macros,
                   marks[direction], f'{DIRECTIONS[direction]} {layers}')
    draw_legend(canvas, PAGE_WIDTH - LEGEND + 16, TITLE + LABEL, page_height - TITLE - LABEL)
    try:
        canvas.write_png(args.output)
    except OSError as error:
        sys.exit(f'congestion_map: {error}')


if __name__ == '__main__':
    main()
