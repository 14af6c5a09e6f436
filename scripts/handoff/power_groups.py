#!/usr/bin/env python3
"""Sum the power of each level by group, for the hand-off.

Reads, for each activity run of the power_ratios check (full load, partial
load, idle; cells at TT on extracted wires), the timer's power of every
leaf cell and its group totals. Each cell is put in one group, as the timer
groups them: macro (the SRAMs), clock (the clock tree's buffers and
inverters and the clock gates), sequential (flops and latches) and
combinational (the rest). Each level's share is the power of its own cells:
each copy of prs_antenna (u_ant0 to u_ant3) and the top's cells outside the
partitions. The groups of all levels must add up to the timer's own group
totals within 0.5%, or the script fails.
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

RUNS = (("workload", "full load"), ("partial", "partial load"), ("idle", "idle"))
GROUPS = ("clock", "sequential", "combinational", "macro")
TIMER_GROUPS = {"Clock": "clock", "Sequential": "sequential", "Combinational": "combinational", "Macro": "macro"}
TOLERANCE = 0.005


def fail(message):
    print(f"power_groups: {message}", flush=True)
    sys.exit(1)


def read_netlist(path):
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = path.read_text()
    cells = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", text, re.M):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        cells[name.lstrip("\\")] = cell
    if not cells:
        fail(f"no cells in {path}")
    return cells




def group_of(name, master):
    leaf = name.rsplit("/", 1)[-1]
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if master.startswith("ICG") or re.match(r"(clkbuf|clkload|clkinv|clk_)", leaf):
        return "clock"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master):
        return "sequential"
    return "combinational"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--runs", required=True, type=Path, help="output folder of the power_ratios check")
parser.add_argument("--partition-netlist", required=True, type=Path)
parser.add_argument("--top-netlist", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path, help="CSV file to write")
args = parser.parse_args()

part_cells = read_netlist(args.partition_netlist)
top_cells = read_netlist(args.top_netlist)
copies = sorted(name for name, cell in top_cells.items() if cell == "prs_antenna")
if copies != ["u_ant0", "u_ant1", "u_ant2", "u_ant3"]:
    fail(f"expected partitions u_ant0 to u_ant3, found {copies}")


def master_of(name):
    if "/" in name:
        copy, inner = name.split("/", 1)
        if copy in copies and inner in part_cells:
            return copy, part_cells[inner]
    elif name in top_cells:
        return "top", top_cells[name]
    fail(f"the power report names {name}, which no netlist holds")


rows = []
for run, label in RUNS:
    folder = args.runs / run
    for path in (folder / "power.json", folder / "power_cells.json"):
        if not path.is_file():
            fail(f"missing {path}")
    totals = json.loads((folder / "power.json").read_text())
    # The timer writes escaped names (g_bank\[0\]) as they are, which JSON
    # does not allow: escape the backslashes first, and drop them from names.
    try:
        cells = json.loads((folder / "power_cells.json").read_text().replace("\\", "\\\\"))
    except json.JSONDecodeError as error:
        fail(f"unread {folder / 'power_cells.json'}: {error}")
    sums = {}
    for entry in cells:
        name = entry["name"].replace("\\", "")
        level, master = master_of(name)
        key = (level, group_of(name, master))
        sums[key] = sums.get(key, 0.0) + float(entry["total"])
    for timer_group, group in TIMER_GROUPS.items():
        ours = sum(value for (level, own), value in sums.items() if own == group)
        theirs = float(totals[timer_group]["total"])
        if abs(ours - theirs) > TOLERANCE * max(theirs, 1e-6) and abs(ours - theirs) > 1e-6:
            fail(f"{run}: {group} sums to {1e3 * ours:.3f} mW, the timer gives {1e3 * theirs:.3f} mW")
    for level in ["top"] + copies:
        for group in GROUPS:
            rows.append((run, label, "vaduz_prs" if level == "top" else f"prs_antenna {level}", group,
                         1e3 * sums.get((level, group), 0.0)))
    whole = 1e3 * float(totals["Total"]["total"])
    rows.append((run, label, "all", "total", whole))
    print(f"power_groups: {label}: {whole:.3f} mW in all, "
          + ", ".join(f"{group} {1e3 * float(totals[name]['total']):.3f}" for name, group in TIMER_GROUPS.items()),
          flush=True)

args.out.parent.mkdir(parents=True, exist_ok=True)
with open(args.out, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["run", "load", "level", "group", "mW"])
    for run, label, level, group, value in rows:
        writer.writerow([run, label, level, group, f"{value:.4f}"])
print(f"power_groups: wrote {args.out}", flush=True)
