#!/usr/bin/env python3
"""Count the 10 um tiles that the DRC windows of sign-off runs reached.

Reads the lines that drc_windows.py wrote for one level and prints, for each
run folder in the order listed, the windows it drew, the new tiles that it
reached and the tiles reached so far, then the tiles never reached. With
--def, each tile never reached is listed with the share of its area under
macros (the SRAMs, and at the top the partitions) and the number of the
level's own standard cells whose origin lies in it; macro sizes come from
the LEFs given with --lef. Fails on an unread line, on lines of two die
sizes, or on a macro without a size.
"""
import argparse
import re
import sys
from collections import OrderedDict


def fail(message):
    print(f"drc_coverage: {message}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, across, up, sizes):
    """Macro boxes and standard-cell origins of a DEF, by tile"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width, height = (die[2] - die[0]) / across, (die[3] - die[1]) / up
    macros, cells = [], {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        x, y = float(x) / units, float(y) / units
        if "_ASAP7_" not in master:
            if master not in sizes:
                fail(f"no size for macro {master}: give its LEF with --lef")
            macros.append((x, y) + sizes[master])
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            tile = (min(across - 1, int((x - die[0]) / width)), min(up - 1, int((y - die[1]) / height)))
            cells[tile] = cells.get(tile, 0) + 1
    return die, width, height, macros, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tiles", help="lines written by drc_windows.py")
    parser.add_argument("--def", dest="layout", help="the level's DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro sizes")
    args = parser.parse_args()
    runs = OrderedDict()
    grid = None
    with open(args.tiles) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 9 or fields[8] not in ("sure", "unsure"):
                fail(f"{args.tiles}:{number}: unread line")
            folder, across, up, x, y = fields[0], int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5])
            if grid is None:
                grid = (across, up)
            elif grid != (across, up):
                fail(f"{args.tiles}:{number}: a die of {across} by {up} tiles, not {grid[0]} by {grid[1]}")
            runs.setdefault(folder.rstrip("/").removesuffix("/drc"), []).append(((x, y), fields[8]))
    if grid is None:
        fail(f"no window in {args.tiles}")
    reached = set()
    unsure = 0
    print(f"{'run':50} {'windows':>7} {'new':>4} {'reached':>7}")
    for folder, tiles in runs.items():
        new = {tile for tile, _ in tiles} - reached
        reached |= new
        unsure += sum(1 for _, flag in tiles if flag == "unsure")
        print(f"{folder:50} {len(tiles):7d} {len(new):4d} {len(reached):7d}")
    never = sorted(set((x, y) for x in range(grid[0]) for y in range(grid[1])) - reached)
    print(f"reached {len(reached)} of {grid[0] * grid[1]} tiles ({grid[0]} by {grid[1]} of 10 um) "
          f"with {sum(len(tiles) for tiles in runs.values())} windows; {unsure} windows placed unsure")
    print(f"never reached ({len(never)}): " + " ".join(f"{x},{y}" for x, y in never))
    if args.layout:
        die, width, height, macros, cells = read_def(args.layout, *grid, lef_sizes(args.lef))
        for x, y in never:
            left, bottom = die[0] + x * width, die[1] + y * height
            covered = 0.0
            for mx, my, mw, mh in macros:
                dx = max(0.0, min(left + width, mx + mw) - max(left, mx))
                dy = max(0.0, min(bottom + height, my + mh) - max(bottom, my))
                covered += dx * dy
            print(f"  tile {x},{y} at ({left:.1f}, {bottom:.1f}) um: {100 * covered / (width * height):.0f}% "
                  f"under macros, {cells.get((x, y), 0)} standard cells of this level")


if __name__ == "__main__":
    main()
