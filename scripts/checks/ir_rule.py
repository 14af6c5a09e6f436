#!/usr/bin/env python3
"""Static IR drop of both levels at 1.25 times full load"""

import argparse
import json
import re

from design import CannotRun, need_file, run_check

DROP_LIMIT_PCT = 3.0
LOAD_SCALE = 1.25

# Read the arguments
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--partition-report", required=True, help="report.json of the partition's sign-off run")
parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
args = parser.parse_args()


def drops(path, top):
    """Worst static drop of each supply net, in percent of the supply"""
    try:
        report = json.loads(need_file(path, "sign-off report").read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}") from None
    if report.get("top") != top:
        raise CannotRun(f"{path} is the report of {report.get('top')}, not of {top}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check (not_run: {', '.join(report.get('not_run', [])) or 'none'})")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].removeprefix("drop/")
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: no drop figure for {net} ({item.get('text', '')})")
        found[net] = float(match.group(1))
    if not found:
        raise CannotRun(f"{path}: the ir check names no net")
    figure = check.get("figures", {}).get("ir_drop_pct")
    figure = figure.get("value") if isinstance(figure, dict) else figure
    if figure is None or abs(figure - max(found.values())) > 1e-3:
        raise CannotRun(f"{path}: ir_drop_pct {figure} is not the worst of the nets {found}")
    return found


def ir_rule(verdict):
    partition = drops(args.partition_report, "prs_antenna")
    top = drops(args.top_report, "vaduz_prs")
    if set(partition) != set(top):
        raise CannotRun(f"the levels name different supply nets: {sorted(partition)} and {sorted(top)}")
    verdict.line(f"{'net':6} {'top %':>8} {'partition %':>12} {'sum %':>8} {'x1.25 %':>8}")
    for net in sorted(top):
        total = top[net] + partition[net]
        scaled = LOAD_SCALE * total
        verdict.line(f"{net:6} {top[net]:8.3f} {partition[net]:12.3f} {total:8.3f} {scaled:8.3f}")
        verdict.check(scaled <= DROP_LIMIT_PCT, f"{net}: {scaled:.3f}% at {LOAD_SCALE} times full load "
                      f"({top[net]:.3f}% at the top and {partition[net]:.3f}% in the partition, at most "
                      f"{DROP_LIMIT_PCT:.0f}%)")
    verdict.say("the levels' worst drops are added as if they fell on one cell")


run_check("ir_rule", ir_rule)
