#!/usr/bin/env python3
"""Locate the DRC windows of sign-off runs on the die's 10 um tiles.

Usage: drc_windows.py TILES_OUT DRC_FOLDER...

The sign-off command's drc check clips the GDS into windows
(window*.gds in its drc folder) and runs the kit's deck on each. A window's
file holds every shape that touches the window, so shapes of long rails and
of neighbouring cells reach past it. Each window is put on the tile that
holds the centres of most of its shapes, the die being cut into
ceil(width / 10 um) by ceil(height / 10 um) tiles. A window whose best tile
holds less than three times the shapes of the next is marked 'unsure'.

Writes one line per window: folder, window, tiles across, tiles up, tile x,
tile y, shapes on the tile, shapes on the next tile, sure or unsure. Fails on
a folder without windows or a window without a die boundary.
"""
import collections
import math
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

BOUNDARY_LAYER = 235
TILE_UM = 10.0


def locate(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            die = db.Region(top.begin_shapes_rec(index)).bbox()
            break
    if die is None or die.empty():
        return path, None
    across = math.ceil(round(die.width() * layout.dbu / TILE_UM, 6))
    up = math.ceil(round(die.height() * layout.dbu / TILE_UM, 6))
    counts = collections.Counter()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            centre = shapes.shape().bbox().transformed(shapes.trans()).center()
            x = min(across - 1, max(0, int((centre.x - die.left) * across / die.width())))
            y = min(up - 1, max(0, int((centre.y - die.bottom) * up / die.height())))
            counts[x, y] += 1
            shapes.next()
    best = counts.most_common(2)
    if not best:
        return path, (across, up, None, 0, 0)
    second = best[1][1] if len(best) > 1 else 0
    return path, (across, up, best[0][0], best[0][1], second)


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    out = Path(sys.argv[1])
    files = []
    for folder in sys.argv[2:]:
        found = sorted(Path(folder).glob("window*.gds"))
        if not found:
            print(f"drc_windows: no window*.gds in {folder}")
            sys.exit(1)
        files += found
    with ProcessPoolExecutor(4) as pool:
        results = list(pool.map(locate, files))
    lines = []
    for path, result in results:
        if result is None:
            print(f"drc_windows: {path} has no die boundary")
            sys.exit(1)
        across, up, tile, shapes, second = result
        if tile is None:
            print(f"drc_windows: {path} has no shapes")
            sys.exit(1)
        sure = "sure" if shapes >= 3 * second else "unsure"
        lines.append(f"{path.parent} {path.stem} {across} {up} {tile[0]} {tile[1]} {shapes} {second} {sure}")
    with open(out, "a") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"drc_windows: {len(lines)} windows added to {out}")


if __name__ == "__main__":
    main()
