#!/usr/bin/env python3
"""Count the 10 um tiles that the DRC windows of sign-off runs reached.

Usage: drc_coverage.py TILES_FILE [--order FOLDER...]

Reads the lines that drc_windows.py wrote for one level and prints, for each
run folder in the order given (or as listed), the windows it drew, the new
tiles that it reached and the tiles reached so far, then the tiles never
reached. Fails on an unread line, or on lines of two die sizes.
"""
import sys
from collections import OrderedDict


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    runs = OrderedDict()
    grid = None
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 9 or fields[8] not in ("sure", "unsure"):
                print(f"drc_coverage: {sys.argv[1]}:{number}: unread line")
                sys.exit(1)
            folder, _, across, up, x, y = fields[0], fields[1], int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5])
            if grid is None:
                grid = (across, up)
            elif grid != (across, up):
                print(f"drc_coverage: {sys.argv[1]}:{number}: a die of {across} by {up} tiles, not {grid[0]} by {grid[1]}")
                sys.exit(1)
            runs.setdefault(folder.rstrip("/").removesuffix("/drc"), []).append(((x, y), fields[8]))
    if grid is None:
        print(f"drc_coverage: no window in {sys.argv[1]}")
        sys.exit(1)
    order = list(runs)
    if len(sys.argv) > 3 and sys.argv[2] == "--order":
        order = [folder.rstrip("/").removesuffix("/drc") for folder in sys.argv[3:]]
        missing = [folder for folder in order if folder not in runs]
        if missing:
            print(f"drc_coverage: no windows of {', '.join(missing)}")
            sys.exit(1)
    total = grid[0] * grid[1]
    reached = set()
    unsure = 0
    print(f"{'run':50} {'windows':>7} {'new':>4} {'reached':>7}")
    for folder in order:
        tiles = runs[folder]
        new = {tile for tile, _ in tiles} - reached
        reached |= new
        unsure += sum(1 for _, flag in tiles if flag == "unsure")
        print(f"{folder:50} {len(tiles):7d} {len(new):4d} {len(reached):7d}")
    never = sorted(set((x, y) for x in range(grid[0]) for y in range(grid[1])) - reached)
    print(f"reached {len(reached)} of {total} tiles ({grid[0]} by {grid[1]} of 10 um); "
          f"{unsure} windows placed unsure")
    print(f"never reached ({len(never)}): " + " ".join(f"{x},{y}" for x, y in never))


if __name__ == "__main__":
    main()
