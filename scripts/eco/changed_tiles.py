#!/usr/bin/env python3
"""Tiles changed by the ECO and their DRC windows"""

import argparse
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
try:
    import drc_coverage
    import drc_windows
except ImportError as error:
    print(f"changed_tiles: FAIL the DRC tile scripts do not import: {error}")
    sys.exit(1)

# Widen each wire and via by 0.1 um before it is put on tiles. The metal of
# the signal routing reaches up to 0.06 um past the centre lines and points
# written in the DEF (via pads, NDR widths), and a window's file holds every
# shape that touches it, so a wire along a tile edge counts on both sides.
PAD_UM = 0.1
HAIR_UM = 1e-6
FILL_PREFIX = "FILLER"
TURNED = {"E", "W", "FE", "FW"}

COMPONENT = re.compile(
    r"- (\S+) (\S+)((?: \+ (?:SOURCE \w+|WEIGHT \d+|UNPLACED|REGION \S+|EEQMASTER \S+"
    r"|(?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (?:N|S|E|W|FN|FS|FE|FW)"
    r"|HALO(?: SOFT)? -?\d+ -?\d+ -?\d+ -?\d+))*) ;")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
ROUTE = re.compile(
    r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) ([A-Za-z_]\S*(?: (?:TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+"
    r"|\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
    r"|VIRTUAL \( (?:-?\d+|\*) (?:-?\d+|\*) \)|[A-Za-z_][^\s();]*))+)( ;)?")
NET_HEAD = re.compile(
    r"(?:- (\S+))?((?: (?:\( \S+ \S+(?: \+ SYNTHESIZED)? \)|\+ (?:USE|NONDEFAULTRULE|SOURCE|PATTERN|SHIELDNET|ORIGINAL) \S+"
    r"|\+ (?:WEIGHT|ESTCAP|XTALK|FREQUENCY) [\d.]+))*)( ;)?")

report_path = None


class DefError(Exception):
    pass


def fail(message):
    line = f"changed_tiles: FAIL {message}"
    if report_path:
        Path(report_path).write_text(line + "\n")
    print(line)
    sys.exit(1)


def read_layout(path):
    """Units, die, placed components and net routing of a DEF"""
    units = die = None
    declared, components, nets = {}, {}, {}
    section, pending, net, open_net = None, "", None, False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if "  " in text or "\t" in text:
                text = " ".join(text.split())
            where = f"{path}:{number}"

            # Read the section headers
            if section is None:
                head = text.split(None, 1)[0]
                if head == "UNITS":
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                    if not match:
                        raise DefError(f"{where}: units not read")
                    units = int(match.group(1))
                elif head == "DIEAREA":
                    match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                    if not match:
                        raise DefError(f"{where}: die area not read (a rectangle is expected)")
                    die = tuple(int(value) for value in match.groups())
                elif head in ("COMPONENTS", "NETS"):
                    match = re.fullmatch(rf"{head} (\d+) ;", text)
                    if not match:
                        raise DefError(f"{where}: {head} header not read")
                    declared[head] = int(match.group(1))
                    section = head
                elif text == "END DESIGN":
                    ended = True
                continue
            if text == f"END {section}":
                if pending or open_net:
                    raise DefError(f"{where}: END {section} inside a statement")
                section = None
                continue

            # Read one component
            if section == "COMPONENTS":
                pending = f"{pending} {text}" if pending else text
                if not pending.endswith(";"):
                    continue
                match = COMPONENT.fullmatch(pending)
                pending = ""
                if not match:
                    raise DefError(f"{where}: component not read")
                name, master, options = match.groups()
                if name in components:
                    raise DefError(f"{where}: component {name} twice")
                place = PLACEMENT.search(options)
                components[name] = (master, place.groups() if place else None)
                continue

            # Read the net statements
            if text.startswith(("NEW ", "+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ")):
                match = ROUTE.fullmatch(text)
                if not match or not open_net:
                    raise DefError(f"{where}: routing not read")
                nets[net].append(match.group(1))
                open_net = not match.group(2)
                continue
            match = NET_HEAD.fullmatch(" " + text if not text.startswith("- ") else text)
            if not match:
                raise DefError(f"{where}: net statement not read")
            if match.group(1) is not None:
                if open_net:
                    raise DefError(f"{where}: net {net} has no ';'")
                net = match.group(1)
                if net in nets:
                    raise DefError(f"{where}: net {net} twice")
                nets[net] = []
            elif not open_net:
                raise DefError(f"{where}: net statement outside a net")
            open_net = not match.group(3)

    # Check the file is whole
    if not ended or section is not None:
        raise DefError(f"{path}: ends inside {section or 'the design'} (no END DESIGN): truncated?")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    for head, found in (("COMPONENTS", components), ("NETS", nets)):
        if head not in declared:
            raise DefError(f"{path}: no {head} section")
        if declared[head] != len(found):
            raise DefError(f"{path}: {head} declares {declared[head]} and holds {len(found)}")
    return units, die, components, nets


def route_boxes(statement, units):
    """Boxes in um of the wires, patches and vias of one routing statement"""
    words = statement.split()
    boxes = []
    point = None
    virtual = False
    i = 1
    while i < len(words):
        word = words[i]
        if word == "(":
            x = point[0] if words[i + 1] == "*" else int(words[i + 1])
            y = point[1] if words[i + 2] == "*" else int(words[i + 2])
            extension = 0
            if words[i + 3] != ")":
                extension = int(words[i + 3])
                i += 1
            i += 4
            if point is not None and not virtual:
                boxes.append((min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y), extension))
            boxes.append((x, y, x, y, extension))
            point, virtual = (x, y), False
        elif word == "VIRTUAL":
            virtual = True
            i += 1
        elif word == "RECT":
            if point is None:
                raise DefError(f"patch before any point: {statement}")
            left, bottom, right, top = (int(value) for value in words[i + 2:i + 6])
            boxes.append((point[0] + left, point[1] + bottom, point[0] + right, point[1] + top, 0))
            i += 7
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
        elif word == "TAPER":
            i += 1
        else:
            if point is None:
                raise DefError(f"via before any point: {statement}")
            i += 1
    pad = PAD_UM * units
    return [((left - extension - pad) / units, (bottom - extension - pad) / units,
             (right + extension + pad) / units, (top + extension + pad) / units)
            for left, bottom, right, top, extension in boxes]


def tiles_of(box, grid):
    """Tiles that a box in um overlaps"""
    left, bottom, right, top = box
    x0, y0, width, height, across, up = grid

    def span(low, high, origin, step, count):
        first = min(count - 1, max(0, int((low - origin + HAIR_UM) / step)))
        last = min(count - 1, max(0, int((high - origin - HAIR_UM) / step)))
        return range(first, max(first, last) + 1)

    return [(x, y) for x in span(left, right, x0, width, across) for y in span(bottom, top, y0, height, up)]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_tile_lines(paths):
    """Window lines written by drc_windows.py, by resolved drc folder"""
    lines = defaultdict(list)
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 9 or fields[8] not in ("sure", "unsure"):
                    fail(f"{path}:{number}: window line not read")
                across, up, x, y = (int(value) for value in fields[2:6])
                lines[str(Path(fields[0]).resolve())].append(((across, up), (x, y), fields[8] == "sure"))
    return lines


def run_windows(folder, tile_lines, grid_size):
    """Tile and sureness of each window that a run's deck checked"""
    drc = folder / "drc"
    if not drc.is_dir():
        fail(f"{folder}: no drc folder")
    checked = {path.stem for path in drc.glob("window*.lyrdb")}
    files = sorted(drc.glob("window*.gds"))
    windows = []
    if files:
        missing = [path.name for path in files if path.stem not in checked]
        if missing:
            fail(f"{drc}: {len(missing)} windows without a report, e.g. {missing[0]}: the deck has not run on them")
        print(f"placing {len(files)} windows of {drc}")
        with ProcessPoolExecutor(4) as pool:
            for path, result in pool.map(drc_windows.locate, files):
                if result is None or result[2] is None:
                    fail(f"{path}: no die boundary or no shapes")
                across, up, tile, shapes, second = result
                windows.append(((across, up), tile, shapes >= 3 * second))
        source = "window files"
    else:
        # Take drc_windows.py's lines when the window files are gone: the
        # DRC draw loops delete them once the windows are placed.
        windows = tile_lines.get(str(drc.resolve()), [])
        if not windows:
            fail(f"{drc}: no window*.gds and no line for it in --tiles (drc_windows.py's lines are needed "
                 f"once the window files are removed)")
        if len(windows) != len(checked):
            fail(f"{drc}: {len(windows)} window lines in --tiles for {len(checked)} window reports")
        source = "window lines"
    for size, _, _ in windows:
        if size != grid_size:
            fail(f"{drc}: windows on a die of {size[0]} by {size[1]} tiles, the ECO DEF has {grid_size[0]} by {grid_size[1]}")
    return [(tile, sure) for _, tile, sure in windows], source


def run_layout(folder, eco, eco_hash, other_layout):
    """A run's report and whether it checked the ECO DEF"""
    path = folder / "report.json"
    report = None
    if path.is_file():
        try:
            report = json.loads(path.read_text())
        except json.JSONDecodeError:
            fail(f"{path}: not read")
    inputs = (report or {}).get("inputs", {})
    on_eco = any(key.endswith(".def") and value == eco_hash for key, value in inputs.items())

    # Refuse a run whose report names no DEF equal to the ECO's: the released
    # top's runs lie in folders named like the ECO's.
    if not on_eco and not other_layout:
        if report is None:
            fail(f"{folder}: no report.json to show which layout it checked")
        named = ", ".join(key for key in inputs if key.endswith(".def")) or "no DEF"
        fail(f"{folder}: its report.json names {named}, none equal to {eco}: not a run on this ECO layout")
    return report, on_eco


def main():
    global report_path
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="*", type=Path, help="sign-off output folders of the ECO layout, each with drc/")
    parser.add_argument("--start", default="build/vaduz_prs/7_eco.def", help="DEF before the ECO")
    parser.add_argument("--eco", default="build/vaduz_prs_eco/final.def", help="DEF of the ECO")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with sizes of new cells or of the top's macros (repeat)")
    parser.add_argument("--tiles", action="append", default=[],
                        help="lines of drc_windows.py for runs whose window files were removed (repeat)")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--require-all", action="store_true", help="fail unless every changed tile was reached")
    parser.add_argument("--other-layout", action="store_true",
                        help="count runs whose report names no DEF equal to --eco (tests only)")
    args = parser.parse_args()
    report_path = args.report

    # Check the inputs
    for path in [args.start, args.eco] + args.lef + args.tiles:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    for folder in args.folders:
        if not folder.is_dir():
            fail(f"missing sign-off folder {folder}")
    if not args.lef:
        fail("no LEF given: --lef is needed for cell and macro sizes")

    # Read LEFs and DEFs
    sizes = drc_coverage.lef_sizes(args.lef)
    print(f"read {len(sizes)} macro sizes from {len(args.lef)} LEFs")
    layouts = {}
    for role, path in (("start", args.start), ("eco", args.eco)):
        print(f"reading {role} DEF {path}")
        try:
            layouts[role] = read_layout(path)
        except DefError as error:
            fail(str(error))
        except UnicodeDecodeError:
            fail(f"{path}: not a text DEF")
        print(f"  {len(layouts[role][2])} components, {len(layouts[role][3])} nets")
    units, die, start_cells, start_nets = layouts["start"]
    if layouts["eco"][:2] != (units, die):
        fail(f"units or die differ: start {units} {die}, ECO {layouts['eco'][0]} {layouts['eco'][1]}")
    _, _, eco_cells, eco_nets = layouts["eco"]

    # Take the scripts' grid
    across = math.ceil(round((die[2] - die[0]) / units / drc_windows.TILE_UM, 6))
    up = math.ceil(round((die[3] - die[1]) / units / drc_windows.TILE_UM, 6))
    try:
        corner, width, height = drc_coverage.read_def(args.eco, across, up, sizes)[:3]
    except SystemExit:
        fail("the ECO DEF's grid was not read (see the line above)")
    grid = (corner[0], corner[1], width, height, across, up)

    # Sort the components
    def fill(master):
        return master.startswith(FILL_PREFIX)

    new_cells = sorted(name for name, (master, _) in eco_cells.items()
                       if not fill(master) and (name not in start_cells or start_cells[name][0] != master))
    new_fill = sum(1 for name, (master, _) in eco_cells.items()
                   if fill(master) and (name not in start_cells or start_cells[name][0] != master))
    removed = [name for name in start_cells if name not in eco_cells]
    removed_fill = sum(1 for name in removed if fill(start_cells[name][0]))
    moved = sorted(name for name, (master, place) in eco_cells.items()
                   if not fill(master) and name in start_cells and start_cells[name][0] == master
                   and start_cells[name][1] != place)

    # Sort the nets
    new_nets = sorted(name for name in eco_nets if name not in start_nets)
    rerouted = sorted(name for name in eco_nets
                      if name in start_nets and set(eco_nets[name]) != set(start_nets[name]))
    removed_nets = sum(1 for name in start_nets if name not in eco_nets)
    unrouted = [name for name in new_nets if not eco_nets[name]]
    print(f"{len(new_cells)} new cells, {len(new_nets)} new nets, {len(rerouted)} rerouted start nets")

    # Map the changes onto tiles
    changed = defaultdict(lambda: [set(), set()])
    for name in new_cells:
        master, place = eco_cells[name]
        if place is None:
            fail(f"new cell {name} is not placed")
        if master not in sizes:
            fail(f"no size for master {master} of new cell {name}: give its LEF with --lef")
        size_x, size_y = sizes[master][::-1] if place[2] in TURNED else sizes[master]
        x, y = int(place[0]) / units, int(place[1]) / units
        for tile in tiles_of((x, y, x + size_x, y + size_y), grid):
            changed[tile][0].add(name)
    for name in new_nets + rerouted:
        for statement in eco_nets[name]:
            try:
                boxes = route_boxes(statement, units)
            except (DefError, IndexError, ValueError, TypeError):
                fail(f"{args.eco}: routing of net {name} not read: {statement}")
            for box in boxes:
                for tile in tiles_of(box, grid):
                    changed[tile][1].add(name)
    cell_tiles = sum(1 for cells, _ in changed.values() if cells)
    net_tiles = sum(1 for _, nets in changed.values() if nets)
    print(f"{len(changed)} changed tiles of {across * up}")

    # Place each run's windows
    tile_lines = read_tile_lines(args.tiles)
    eco_hash = file_hash(args.eco) if args.folders else None
    reached = {}
    runs = []
    for folder in args.folders:
        report, on_eco = run_layout(folder, args.eco, eco_hash, args.other_layout)
        windows, source = run_windows(folder, tile_lines, (across, up))
        status = (report or {}).get("checks", {}).get("drc", {}).get("status", "unknown")
        hits = {tile for tile, _ in windows if tile in changed}
        fresh = hits - set(reached)
        for tile, sure in windows:
            if tile in changed:
                first, was_sure = reached.get(tile, (folder, False))
                reached[tile] = (first, was_sure or sure)
        runs.append((folder, status, "ECO" if on_eco else "other", len(windows), source, len(hits), len(fresh)))
        print(f"{folder}: {len(windows)} windows from {source}, {len(hits)} changed tiles, {len(fresh)} not reached before")
    missed = sorted(set(changed) - set(reached))
    unsure = sorted(tile for tile, (_, sure) in reached.items() if not sure)

    # Write the report
    lines = [
        "Tiles changed by the ECO",
        "",
        f"start DEF: {args.start} ({len(start_cells)} components, {len(start_nets)} nets)",
        f"ECO DEF:   {args.eco} ({len(eco_cells)} components, {len(eco_nets)} nets)",
        f"grid: {across} by {up} tiles of {width:.3f} by {height:.3f} um from ({corner[0]:.3f}, {corner[1]:.3f}) um",
        f"new cells: {len(new_cells)} (fill left out: {new_fill} new, {removed_fill} removed)",
        f"start cells moved: {len(moved)}; removed, not fill: {len(removed) - removed_fill}",
        f"new nets: {len(new_nets)} ({len(unrouted)} without wiring); rerouted start nets: {len(rerouted)}; "
        f"start nets removed: {removed_nets}",
        f"changed tiles: {len(changed)} (new cells on {cell_tiles}, rerouted nets on {net_tiles}), "
        f"wires and vias widened by {PAD_UM} um",
        "",
    ]
    if moved:
        lines += ["moved start cells (not on the tiles below):"] + [f"  {name}" for name in moved] + [""]
    if runs:
        lines.append(f"{'run':60} {'drc':8} {'layout':6} {'windows':>7} {'changed':>7} {'new':>4}  source")
        for folder, status, layout, count, source, hits, fresh in runs:
            lines.append(f"{str(folder):60} {status:8} {layout:6} {count:7d} {hits:7d} {fresh:4d}  {source}")
        lines += ["", f"changed tiles reached: {len(reached)} of {len(changed)} "
                      f"({len(unsure)} by unsure windows only); not reached: {len(missed)}", ""]
    else:
        lines += ["no sign-off folder given: reach not checked", ""]
    for tile in sorted(changed):
        cells, nets = changed[tile]
        if not runs:
            state = ""
        elif tile in reached:
            state = f", reached by {reached[tile][0].name}" + ("" if reached[tile][1] else " (unsure windows only)")
        else:
            state = ", NOT REACHED"
        lines.append(f"tile {tile[0]},{tile[1]} at ({corner[0] + tile[0] * width:.1f}, {corner[1] + tile[1] * height:.1f}) um: "
                     f"new cells {len(cells)}, rerouted nets {len(nets)}{state}")
    Path(args.report).write_text("\n".join(lines) + "\n")

    # Print the summary
    counts = f"{len(new_cells)} new cells, {len(new_nets)} new nets, {len(rerouted)} rerouted start nets on {len(changed)} tiles"
    other = "; runs of other layouts counted" if any(run[2] == "other" for run in runs) else ""
    by_runs = f"{len(runs)} run" + ("" if len(runs) == 1 else "s")
    if args.require_all and missed:
        print(f"changed_tiles: FAIL {len(missed)} of {len(changed)} changed tiles not reached by "
              f"{by_runs} ({counts}){other}; report in {args.report}")
        sys.exit(1)
    if runs:
        print(f"changed_tiles: {counts}; {len(reached)} reached, {len(missed)} not reached by {by_runs}"
              f"{other}; report in {args.report}")
    else:
        print(f"changed_tiles: {counts}; no sign-off folder given, reach not checked; report in {args.report}")


if __name__ == "__main__":
    main()
