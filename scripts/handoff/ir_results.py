#!/usr/bin/env python3
"""Collect the static IR results for the hand-off.

Reads the project's flat IR check (ir_rule: both levels solved together,
each partition's cells and supply wiring placed into the top, at full load
and scaled to 1.25 times), its node voltages, and the sign-off command's IR
figures and items of each level. Writes a summary and the worst points of
each rail, with the level of the cell at each point, and the bump sites
that the chip's bumps must reach (the top's [power] sources, on M9).
"""
import argparse
import csv
import heapq
import json
import re
import sys
import tomllib
from pathlib import Path

VOLTS = 0.7
WORST = 20


def fail(message):
    print(f"ir_results: {message}", flush=True)
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--ir-rule", required=True, type=Path, help="folder of the ir_rule check")
parser.add_argument("--ir-rule-result", required=True, type=Path, help="result text of the ir_rule check")
parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"),
                    help="sign-off report.json of a level")
parser.add_argument("--config", required=True, type=Path, help="the top's sign-off configuration")
parser.add_argument("--out", required=True, type=Path, help="folder to write ir.txt and ir_worst.csv into")
args = parser.parse_args()

# The flat check's figures, one line per rail
rails = {}
for line in need(args.ir_rule_result).read_text().splitlines():
    match = re.match(r"(VDD|VSS)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)$", line)
    if match:
        rails[match.group(1)] = {
            "worst_mv": float(match.group(2)), "worst_pct": float(match.group(3)),
            "scaled_pct": float(match.group(4)), "top_cells_pct": float(match.group(5)),
            "partition_cells_pct": float(match.group(6)), "worst_instance": match.group(7),
        }
if sorted(rails) != ["VDD", "VSS"]:
    fail(f"{args.ir_rule_result} gives rails {sorted(rails)}, not VDD and VSS")
if "2 passed, 0 failed" not in need(args.ir_rule_result).read_text():
    fail(f"{args.ir_rule_result} does not end with both rails passed")

# The worst points of each rail
rows = []
for rail in ("VDD", "VSS"):
    path = need(args.ir_rule / f"{rail}.voltage.csv")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        points = []
        for row in reader:
            volts = float(row["Voltage"])
            drop = VOLTS - volts if rail == "VDD" else volts
            points.append((drop, row["Instance"], row["Layer"], float(row["X location"]), float(row["Y location"])))
    if not points:
        fail(f"no node voltage in {path}")
    for drop, instance, layer, x, y in heapq.nlargest(WORST, points):
        level = instance.split("/", 1)[0] if "/" in instance else "top"
        rows.append((rail, f"{1e3 * drop:.2f}", f"{100 * drop / VOLTS:.3f}", f"{125 * drop / VOLTS:.3f}",
                     instance, level, layer, f"{x:.3f}", f"{y:.3f}"))
args.out.mkdir(parents=True, exist_ok=True)
with open(args.out / "ir_worst.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["rail", "drop_mv", "drop_pct", "drop_pct_at_1.25x", "instance", "level", "layer", "x_um", "y_um"])
    writer.writerows(rows)

# The bump sites of the top
sources = tomllib.loads(need(args.config).read_text()).get("power", {}).get("sources", {})
if sorted(sources) != ["VDD", "VSS"] or not all(sources.values()):
    fail(f"{args.config} gives no [power] sources for both VDD and VSS")
with open(args.out / "bumps.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["net", "layer", "x_um", "y_um"])
    for net in ("VDD", "VSS"):
        for layer, x, y in sources[net]:
            writer.writerow([net, layer, f"{x:.3f}", f"{y:.3f}"])

# The sign-off command's figures at each level
lines = ["Static IR drop", "", f"Supply {VOLTS} V. Flat drop of both levels (project check ir_rule):", ""]
lines.append(f"{'rail':5} {'full load mV':>12} {'full load %':>11} {'x1.25 %':>8} {'top cells %':>11} "
             f"{'partition cells %':>17}  worst instance")
for rail, figures in sorted(rails.items()):
    lines.append(f"{rail:5} {figures['worst_mv']:12.2f} {figures['worst_pct']:11.3f} {figures['scaled_pct']:8.3f} "
                 f"{figures['top_cells_pct']:11.3f} {figures['partition_cells_pct']:17.3f}  {figures['worst_instance']}")
lines += ["", "Sign-off command, each level alone at full load:", ""]
for level, report in args.report:
    data = json.loads(need(Path(report)).read_text())
    check = data.get("checks", {}).get("ir")
    if not check:
        fail(f"{report} has no ir check")
    lines.append(f"{level}: {check['status']}, ir_drop_pct {data['figures']['ir_drop_pct']:.3f}, "
                 f"ir_drop_mv {data['figures']['ir_drop_mv']:.2f}")
    for item in check.get("items", []):
        lines.append(f"  {item['name']}: {item['status']}: {item['text']}")
        if item.get("pending"):
            lines.append(f"    pending: {item['pending']}")
lines += ["", f"Worst {WORST} points of each rail in the flat solution: ir_worst.csv",
          f"Bump sites, {len(sources['VDD'])} on VDD and {len(sources['VSS'])} on VSS, on M9: bumps.csv"]
(args.out / "ir.txt").write_text("\n".join(lines) + "\n")
print(f"ir_results: VDD {rails['VDD']['scaled_pct']:.3f}%, VSS {rails['VSS']['scaled_pct']:.3f}% at 1.25 times "
      f"full load; wrote {args.out / 'ir.txt'}", flush=True)
