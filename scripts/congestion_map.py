#!/usr/bin/env python3
"""Congestion map of a global route"""

import re
import struct
import sys
import zlib

import numpy

# Horizontal and vertical routing layers with their track pitch in nm
LAYERS = {"M2": ("h", 36), "M3": ("v", 36), "M4": ("h", 48), "M5": ("v", 48), "M6": ("h", 64)}
BLOCKED_UNDER_MACROS = {"M2", "M3", "M4"}
SCALE = 4


def read_def(path):
    die = None
    macros = []
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][2:4]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section and " FIXED " in line:
                match = re.search(r"- (\S+) (\S+) \+ FIXED \( (\d+) (\d+) \)", line)
                if match:
                    macros.append((match.group(2), int(match.group(3)), int(match.group(4))))
    return die, macros


def read_sizes(lef_files, names):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro in names and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def read_guides(path):
    nets = []
    boxes = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 5:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
            elif words == [")"]:
                nets.append(boxes)
                boxes = []
    return nets


def read_overflow(path):
    boxes = []
    with open(path) as text:
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text.read()):
            boxes.append([round(float(value) * 1000) for value in match.groups()])
    return boxes


def colour(ratio):
    # blue at 0, green at 0.5, yellow at 0.8, red at 1 and over
    stops = [(0.0, (20, 30, 120)), (0.5, (40, 170, 90)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return [int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 7:
        print("usage: congestion_map.py DEF GUIDES CONGESTION_REPORT ADJUSTMENT LEFS OUT.png")
        return 1
    def_path, guide_path, report_path, adjustment_text, lef_list, out_path = sys.argv[1:]
    # ADJUSTMENT is one share for every layer, optionally followed by LAYER=SHARE overrides
    parts = adjustment_text.split(",")
    adjustments = {layer: float(parts[0]) for layer in LAYERS}
    for part in parts[1:]:
        layer, share = part.split("=")
        adjustments[layer] = float(share)
    print(f"reading {def_path}")
    die, macros = read_def(def_path)
    sizes = read_sizes(lef_list.split(), {master for master, _, _ in macros})
    print(f"reading {guide_path}")
    nets = read_guides(guide_path)
    gcell = min(x2 - x1 for net in nets for x1, _, x2, _, _ in net)
    columns = -(-die[0] // gcell)
    rows = -(-die[1] // gcell)
    print(f"{len(nets)} nets on {columns} x {rows} gcells of {gcell} nm")

    # Count the nets that cross each gcell edge, layer by layer
    demand = {layer: numpy.zeros((rows, columns)) for layer in LAYERS}
    for net in nets:
        used = {layer: set() for layer in LAYERS}
        for x1, y1, x2, y2, layer in net:
            if layer not in LAYERS:
                continue
            column1, row1 = x1 // gcell, y1 // gcell
            column2, row2 = (x2 - 1) // gcell, (y2 - 1) // gcell
            if LAYERS[layer][0] == "h":
                used[layer].update((row1, column) for column in range(column1, column2))
            else:
                used[layer].update((row, column1) for row in range(row1, row2))
        for layer, edges in used.items():
            for row, column in edges:
                demand[layer][row, column] += 1

    # Divide by the tracks left after the adjustment and the macro blockages
    ratio = numpy.zeros((rows, columns))
    for layer, (_, pitch) in LAYERS.items():
        capacity = numpy.full((rows, columns), gcell / pitch * (1 - adjustments[layer]))
        if layer in BLOCKED_UNDER_MACROS:
            for master, x, y in macros:
                width, height = sizes[master]
                capacity[-(-y // gcell):(y + height) // gcell, -(-x // gcell):(x + width) // gcell] = 0
        with numpy.errstate(divide="ignore", invalid="ignore"):
            layer_ratio = numpy.where(capacity > 0, demand[layer] / capacity, numpy.where(demand[layer] > 0, 2.0, 0.0))
        ratio = numpy.maximum(ratio, layer_ratio)
        print(f"{layer}: busiest gcell edge {demand[layer].max():.0f} nets, {layer_ratio.max() * 100:.0f}% of its tracks")

    # Sum the horizontal demand across the bank row, beside it and over it
    banks = [(x, y, x + sizes[master][0], y + sizes[master][1]) for master, x, y in macros]
    if banks:
        row_x0, row_y0 = min(box[0] for box in banks), min(box[1] for box in banks)
        row_x1, row_y1 = max(box[2] for box in banks), max(box[3] for box in banks)
        bands = {"south strip": (0, row_y0 // gcell), "over the row": (-(-row_y0 // gcell), row_y1 // gcell),
                 "north strip": (-(-row_y1 // gcell), rows)}
        for name, (first, last) in bands.items():
            sums = {layer: demand[layer][first:last, row_x0 // gcell:row_x1 // gcell].sum(axis=0)
                    for layer, (direction, _) in LAYERS.items() if direction == "h"}
            column = max(range(len(sums["M6"])), key=lambda index: sum(total[index] for total in sums.values()))
            x = (row_x0 // gcell + column) * gcell / 1000
            figures = ", ".join(f"{layer} {total[column]:.0f}" for layer, total in sums.items())
            print(f"{name}: busiest cut at x = {x:.1f} um carries {figures} wires")

    # Draw north up, with the router's overflow gcells outlined in white
    pixels = numpy.zeros((rows * SCALE, columns * SCALE, 3))
    for row in range(rows):
        for column in range(columns):
            pixels[(rows - 1 - row) * SCALE:(rows - row) * SCALE, column * SCALE:(column + 1) * SCALE] = colour(ratio[row, column])
    overflow = read_overflow(report_path)
    for x1, y1, x2, y2 in overflow:
        left, right = x1 * SCALE // gcell, max(x2 * SCALE // gcell - 1, x1 * SCALE // gcell)
        top, bottom = (rows * SCALE - 1) - y2 * SCALE // gcell + 1, (rows * SCALE - 1) - y1 * SCALE // gcell
        pixels[top:bottom + 1, [left, right]] = 255
        pixels[[top, bottom], left:right + 1] = 255
    write_png(out_path, pixels)
    print(f"wrote {out_path} with {len(overflow)} overflow gcells outlined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
