#!/usr/bin/env python3
"""Placement map of the ECO's cells"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from drc_coverage import lef_sizes  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True, help="DEF before the ECO")
parser.add_argument("--eco", required=True, help="DEF of the ECO")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--margin-um", type=float, default=4.0)
parser.add_argument("--pixels-per-um", type=float, default=8.0)
args = parser.parse_args()

COLOURS = {
    "start": 0xFFB0B0B0,
    "fill": 0xFFE8E8E8,
    "new fill": 0xFFFFE080,
    "flop": 0xFF2060E0,
    "gate": 0xFF00A000,
    "logic": 0xFFE02020,
    "buffer": 0xFFFF9000,
}


def components(path):
    """Placed components of a DEF as name: (master, x, y, orientation)"""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        found[name] = (master, float(x) / units, float(y) / units, orient)
    if not found:
        sys.exit(f"eco_map: FAIL no placed component in {path}")
    return found


# Read both layouts
sizes = lef_sizes(args.lef)
start = components(args.start)
eco = components(args.eco)
new = {name: entry for name, entry in eco.items() if name not in start}
cells = {name: entry for name, entry in new.items() if not entry[0].startswith("FILLER")}
if not cells:
    sys.exit("eco_map: FAIL the ECO adds no cell")
print(f"eco_map: {len(cells)} new cells, {len(new) - len(cells)} new fill cells")

# Frame the new cells
x0 = min(entry[1] for entry in cells.values()) - args.margin_um
y0 = min(entry[2] for entry in cells.values()) - args.margin_um
x1 = max(entry[1] + sizes[entry[0]][0] for entry in cells.values()) + args.margin_um
y1 = max(entry[2] + sizes[entry[0]][1] for entry in cells.values()) + args.margin_um
scale = args.pixels_per_um
width, height = int((x1 - x0) * scale), int((y1 - y0) * scale)
pixels = np.full((height, width), 0xFFFFFFFF, dtype=np.uint32)


def kind(name, master):
    if name not in new:
        return "fill" if master.startswith("FILLER") else "start"
    if master.startswith("FILLER"):
        return "new fill"
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    return "buffer" if master.startswith("BUF") else "logic"


# Draw every cell in the frame, new ones last
order = sorted(eco.items(), key=lambda item: item[0] in cells)
for name, (master, x, y, orient) in order:
    if master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if x + cell_width < x0 or x > x1 or y + cell_height < y0 or y > y1:
        continue
    left, right = int((x - x0) * scale), int((x + cell_width - x0) * scale)
    bottom, top = int((y - y0) * scale), int((y + cell_height - y0) * scale)
    left, bottom = max(left, 0), max(bottom, 0)
    right, top = min(right, width), min(top, height)
    if right - left > 2 and top - bottom > 2:
        pixels[height - top + 1:height - bottom - 1, left + 1:right - 1] = COLOURS[kind(name, master)]
    elif right > left and top > bottom:
        pixels[height - top:height - bottom, left:right] = COLOURS[kind(name, master)]

# Write the picture
header = np.array([width, height], dtype=np.uint32).tobytes()
lay.PixelBuffer.from_bytes(header + pixels.tobytes()).write_png(args.out)
print(f"eco_map: ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um, {width} x {height} pixels, {args.out}")
