#!/usr/bin/env python3
"""SLVT share of the cells at each level and in total"""

import argparse
import os
from collections import Counter

from design import PHYSICAL_CLASSES, CannotRun, read_lef_classes, read_verilog, run_check, vt_of

SLVT_LIMIT_PCT = 28.0
PARTITION = "prs_antenna"
TOP = "vaduz_prs"

# Read the arguments
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
args = parser.parse_args()


def count_cells(module, masters, modules):
    """Cells of each Vt, and the instances of other modules"""
    counts = Counter()
    children = Counter()
    for instance in module.instances:
        if instance.master in modules:
            children[instance.master] += 1
            continue
        if instance.master not in masters:
            raise CannotRun(f"{instance.master} ({instance.name}) is in no LEF")
        kind = masters[instance.master][0]
        if kind in PHYSICAL_CLASSES or kind.startswith("BLOCK") or kind.startswith("PAD"):
            counts["physical or macro"] += 1
            continue
        vt = vt_of(instance.master)
        if vt is None:
            raise CannotRun(f"{instance.master} ({instance.name}) has no threshold voltage in its name")
        counts[vt] += 1
    return counts, children


def vt_share(verdict):
    lefs = os.environ.get("CELL_LEFS", "").split()
    if not lefs:
        raise CannotRun("CELL_LEFS names no LEF files")
    masters = read_lef_classes(lefs)
    verdict.say(f"reading {args.partition_netlist} and {args.top_netlist}")
    modules = read_verilog([args.partition_netlist, args.top_netlist])
    for name in (PARTITION, TOP):
        if name not in modules:
            raise CannotRun(f"no module {name} in the netlists")

    partition, _ = count_cells(modules[PARTITION], masters, modules)
    top, children = count_cells(modules[TOP], masters, modules)
    copies = children[PARTITION]
    if copies != 4:
        raise CannotRun(f"the top holds {copies} instances of {PARTITION}, expected 4")
    total = Counter(top)
    for key, value in partition.items():
        total[key] += copies * value

    verdict.line(f"{'level':24} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'cells':>8} {'SLVT %':>7}")
    for label, counts in ((PARTITION, partition), (f"{TOP} alone", top), (f"both levels ({copies} copies)", total)):
        cells = counts["RVT"] + counts["LVT"] + counts["SLVT"]
        if cells == 0:
            raise CannotRun(f"{label} has no standard cells")
        share = 100.0 * counts["SLVT"] / cells
        verdict.line(f"{label:24} {counts['RVT']:8} {counts['LVT']:8} {counts['SLVT']:8} {cells:8} {share:7.2f}")
        verdict.check(share <= SLVT_LIMIT_PCT, f"{label}: SLVT {share:.2f}% of {cells} cells (at most {SLVT_LIMIT_PCT:.0f}%)")
    verdict.say(f"left out: {total['physical or macro']} taps, fillers and macros")


run_check("vt_share", vt_share)
