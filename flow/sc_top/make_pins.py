#!/usr/bin/env python3
"""Writes flow/sc_top.pins, the pin order of sc_top for both outlines."""

import sys

# Outline B height (um) and the band's width, from the floorplan derivation
HEIGHT = 462.336
BAND = 47.088
# Middle channel between u_cluster2 and u_cluster1, from the macro placement
MIDDLE_CHANNEL = 2.112 + 2 * (105.6 + 11.904) - 11.904 / 2

WEST = [
    ("req_valid", 1), ("req_ready", 1), ("req_addr", 42, 6), ("req_id", 6),
    ("req_slot_valid", 8), ("req_slot_pos", 32),
    # The core clock and reset enter near the middle of the edge, level
    # with the middle channel, so that the tree and the reset reach the
    # north and south clusters alike
    ("base_taken", 8), ("clk", 1), ("rst_n", 1), ("base_conf", 24),
    ("pred_taken", 8), ("pred_invert", 8), ("pred_conf", 8),
    ("rslv_valid", 1), ("rslv_ready", 1), ("rslv_id", 6), ("rslv_flush", 1),
    ("rslv_mask", 8), ("rslv_taken", 8), ("rslv_addr", 41, 6),
]
EAST = [
    ("ring_clk", 1), ("ring_rst_n", 1),
    ("ring_in_valid", 1), ("ring_in_write", 1), ("ring_in_ack", 1),
    ("ring_in_addr", 8), ("ring_in_data", 32),
    ("ring_out_valid", 1), ("ring_out_write", 1), ("ring_out_ack", 1),
    ("ring_out_addr", 8), ("ring_out_data", 32),
]
SOUTH = [
    ("test_mode", 1), ("scan_en", 1), ("scan_in", 20), ("scan_out", 20),
]


def bits(ports):
    for port in ports:
        name, width = port[0], port[1]
        low = port[2] if len(port) > 2 else 0
        if width == 1 and low == 0 and name not in ("scan_in", "scan_out"):
            yield name
        else:
            for index in range(low, low + width):
                yield f"{name}[{index}]"


def column(names, centre, pitch, layers):
    """Pins centred on a height, taking the layers in turn."""
    start = centre - pitch * (len(names) - 1) / 2
    for number, name in enumerate(names):
        layer = layers[number % len(layers)]
        yield name, layer, round(start + number * pitch, 3)


def main():
    lines = ["# Pin order of sc_top, written by flow/sc_top/make_pins.py",
             "# port edge layer offset_um (from the south-west corner along the edge)"]
    west = list(bits(WEST))
    # West pins stay on M6, which passes over the band's SRAMs
    for name, layer, offset in column(west, HEIGHT / 2, 1.152, ["M6"]):
        lines.append(f"{name} west {layer} {offset}")
    east = list(bits(EAST))
    for name, layer, offset in column(east, MIDDLE_CHANNEL, 0.096, ["M4", "M6"]):
        lines.append(f"{name} east {layer} {offset}")
    south = list(bits(SOUTH))
    pitch = (BAND - 4.0) / (len(south) - 1)
    for number, name in enumerate(south):
        lines.append(f"{name} south M5 {round(2.0 + number * pitch, 3)}")
    out = sys.argv[1] if len(sys.argv) > 1 else "flow/sc_top.pins"
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
