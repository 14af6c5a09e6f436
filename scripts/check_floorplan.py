#!/usr/bin/env python3
"""Floorplan and scan check of a placed partition"""

import os
import re
import sys

UTILIZATION_RANGE = (55.0, 70.0)
HALO_X = 1.08
HALO_Y = 0.54
MIN_CHANNEL = 4.0
PIN_CLEARANCE = 0.005
TOP_LAYER = 6
PIN_LAYERS = {"M4", "M5", "M6"}
BANK = "fakeregfile_128x64"
EAST_PINS = re.compile(r"est_")
PLAIN_FLOPS = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOPS = re.compile(r"^SDF[HL]x")


def read_sizes(lef_files):
    sizes = {}
    pins = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 5 and words[0] == "RECT":
                    pins.setdefault(macro, {}).setdefault(pin, tuple(float(value) for value in words[1:5]))
    return sizes, pins


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "special_layers": set(), "route_layers": set(), "tracks": {}}
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "TRACKS":
                design["tracks"][(words[1], words[-2])] = (float(words[2]), int(words[4]), float(words[6]))
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                placed = (float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
                design["components"].append((words[1], words[2], placed))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "layers": set(), "at": None, "power": "USE POWER" in line or "USE GROUND" in line}
                    design["pins"].append(pin)
                if "+ LAYER" in line:
                    pin["layers"].add(line.split("+ LAYER")[1].split()[0])
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["at"] = (float(match.group(2)), float(match.group(3)))
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|\+ SHAPE \S+|FIXED)\s+(M\d+)", line))
            elif section == "NETS":
                design["route_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", line))
    return design


def layer_level(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py PLACED.def")
        return 1
    lef_files = os.environ.get("CELL_LEFS", "").split()
    if not lef_files:
        print("FAIL no cell LEFs in CELL_LEFS")
        return 1
    print(f"reading {len(lef_files)} LEF files")
    sizes, macro_pins = read_sizes(lef_files)
    print(f"reading {sys.argv[1]}")
    design = read_def(sys.argv[1])
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [value / dbu for value in design["die"]]
    misses = []

    def check(ok, text):
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            misses.append(text)

    # Utilization over the core
    if not design["rows"]:
        check(False, "no placement rows")
        return 1
    core_x0 = min(row[0] for row in design["rows"]) / dbu
    core_y0 = min(row[1] for row in design["rows"]) / dbu
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu
    core_y1 = max(row[1] for row in design["rows"]) / dbu + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = 0.0
    unplaced = 0
    banks = []
    cells = []
    for name, master, placed in design["components"]:
        if master not in sizes:
            check(False, f"no LEF size for {master}")
            return 1
        width, height = sizes[master]
        used += width * height
        if placed is None:
            unplaced += 1
            continue
        x, y, orient = placed[0] / dbu, placed[1] / dbu, placed[2]
        if master == BANK:
            banks.append((x, y, orient, name))
        else:
            cells.append((x, y, x + width, y + height, name, master))
    check(unplaced == 0, f"every instance placed ({unplaced} unplaced)")
    utilization = 100 * used / core_area
    low, high = UTILIZATION_RANGE
    check(low <= utilization <= high, f"utilization {utilization:.1f}% within {low} to {high}%")

    # Bank row: twelve banks, one row, facing pairs
    bank_width, bank_height = sizes[BANK]
    banks.sort()
    check(len(banks) == 12, f"{len(banks)} banks of {BANK}, 12 expected")
    check(len({y for _, y, _, _ in banks}) == 1, "banks stand in one row")
    orients = [orient for _, _, orient, _ in banks]
    check(orients == ["FN", "N"] * (len(banks) // 2), "banks face in pairs (FN then N) along the row")
    width = die_x1 - die_x0
    if banks:
        check(banks[0][0] >= die_x0 + 0.30 * width, f"bank row starts east of the west third ({banks[0][0]:.1f} um)")
        check(banks[-1][0] + bank_width <= die_x1 - 0.05 * width, f"egress strip east of the row ({die_x1 - banks[-1][0] - bank_width:.1f} um)")
        row_middle = banks[0][1] + bank_height / 2
        check(abs(row_middle - (die_y0 + die_y1) / 2) < 1.0, f"bank row through the middle (centre {row_middle:.2f} um)")
    for pair in range(len(banks) // 2):
        west, east = banks[2 * pair], banks[2 * pair + 1]
        channel = east[0] - (west[0] + bank_width)
        check(channel >= MIN_CHANNEL, f"pin channel of pair {pair} is {channel:.2f} um")
        if pair + 1 < len(banks) // 2:
            gap = banks[2 * pair + 2][0] - (east[0] + bank_width)
            check(abs(gap) < 0.01, f"pairs {pair} and {pair + 1} stand back to back ({gap:.3f} um)")

    # Bank pins on M4 tracks and clear of M5 tracks
    if banks and ("X", "M5") in design["tracks"] and ("Y", "M4") in design["tracks"]:
        m5_origin, _, m5_step = (value / dbu for value in design["tracks"][("X", "M5")])
        m4_origin, _, m4_step = (value / dbu for value in design["tracks"][("Y", "M4")])
        pin_x0, pin_y0, pin_x1, pin_y1 = macro_pins[BANK]["rdata_out[0]"]
        for bank_x, bank_y, orient, bank_name in banks:
            if orient in ("FN", "S"):
                column = (bank_x + bank_width - pin_x1, bank_x + bank_width - pin_x0)
            else:
                column = (bank_x + pin_x0, bank_x + pin_x1)
            below = m5_origin + ((column[0] - m5_origin) // m5_step) * m5_step
            clearance = min(column[0] - below, below + m5_step - column[1])
            check(clearance >= PIN_CLEARANCE, f"{bank_name} pin column {clearance * 1000:.0f} nm clear of the M5 tracks")
            centre = bank_y + (pin_y0 + pin_y1) / 2
            offset = (centre - m4_origin) % m4_step
            check(min(offset, m4_step - offset) < 0.001, f"{bank_name} pins on M4 tracks")
    else:
        check(False, "M4 and M5 tracks in the DEF")

    # Keep-outs around the banks
    intruders = []
    for bank_x, bank_y, _, bank_name in banks:
        x0, y0 = bank_x - HALO_X + 0.001, bank_y - HALO_Y + 0.001
        x1, y1 = bank_x + bank_width + HALO_X - 0.001, bank_y + bank_height + HALO_Y - 0.001
        for cx0, cy0, cx1, cy1, name, master in cells:
            if cx0 < x1 and cx1 > x0 and cy0 < y1 and cy1 > y0:
                intruders.append(f"{name} ({master}) by {bank_name}")
    check(not intruders, f"no cell within the bank keep-outs ({len(intruders)} inside)")
    for text in intruders[:5]:
        print("    " + text)

    # Pin sides and layers
    wrong_side = []
    wrong_layer = []
    for pin in design["pins"]:
        if pin["power"]:
            continue
        if pin["at"] is None:
            wrong_side.append(pin["name"] + " (unplaced)")
            continue
        x = pin["at"][0] / dbu
        east = bool(EAST_PINS.match(pin["name"]))
        on_edge = abs(x - die_x1) < 0.1 if east else abs(x - die_x0) < 0.1
        if not on_edge:
            wrong_side.append(f"{pin['name']} at x {x:.3f}")
        if not pin["layers"] <= PIN_LAYERS:
            wrong_layer.append(f"{pin['name']} on {sorted(pin['layers'])}")
    check(not wrong_side, f"est_* pins east, all others west ({len(wrong_side)} misplaced)")
    for text in wrong_side[:5]:
        print("    " + text)
    check(not wrong_layer, f"signal pins on {sorted(PIN_LAYERS)} ({len(wrong_layer)} elsewhere)")
    for text in wrong_layer[:5]:
        print("    " + text)

    # Routing layers
    high_special = sorted(layer for layer in design["special_layers"] if layer_level(layer) > TOP_LAYER)
    check(not high_special, f"supply wires at or below M{TOP_LAYER} ({high_special or 'none above'})")
    high_routes = sorted(layer for layer in design["route_layers"] if layer_level(layer) > TOP_LAYER)
    check(not high_routes, f"signal wires at or below M{TOP_LAYER} ({high_routes or 'none above'})")

    # Scan flops
    plain = [cell[4] for cell in cells if PLAIN_FLOPS.match(cell[5])]
    scan = sum(1 for cell in cells if SCAN_FLOPS.match(cell[5]))
    check(scan > 0 and not plain, f"every flop is a scan flop ({scan} scan, {len(plain)} plain)")
    for text in plain[:5]:
        print("    " + text)

    print(f"{len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
