#!/usr/bin/env python3
"""Faulty copies of a final netlist for the checks' bad-input runs"""

import argparse
import re
import sys
from pathlib import Path

# Read the arguments
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", type=Path)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--open-gates", action="store_true", help="tie every clock gate's enable to 1")
parser.add_argument("--hold-flop", metavar="NAME", help="feed the named flop's output back to its D pin")
parser.add_argument("--stuck-scan-enable", metavar="REGEX", help="tie scan enable to 1 at the flops that match")
parser.add_argument("--stop-clock", metavar="REGEX", help="tie the clock input of the matching clock gates to 0")
args = parser.parse_args()

text = args.netlist.read_text()
statements = text.split(";")
changed = 0

# Open every clock gate
if args.open_gates:
    for index, statement in enumerate(statements):
        if re.match(r"\s*ICGx\w+\s", statement):
            statement, count = re.subn(r"\.ENA\([^()]*\)", ".ENA(1'b1)", statement)
            statements[index] = statement
            changed += count
    print(f"bad_netlist: tied the enable of {changed} clock gates to 1")

# Keep one flop from ever leaving its start value
if args.hold_flop:
    for index, statement in enumerate(statements):
        match = re.match(r"\s*(SDF\w+|DFF\w+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match or match.group(2).lstrip("\\") != args.hold_flop:
            continue
        output = re.search(r"\.(QN|Q)\(([^()]*)\)", statement)
        if not output:
            sys.exit(f"bad_netlist: {args.hold_flop} has no connected output")
        statement, count = re.subn(r"\.D\([^()]*\)", f".D({output.group(2)})", statement)
        statements[index] = statement
        changed += count
    print(f"bad_netlist: fed the output of {changed} flops named {args.hold_flop} back to D")

# Keep some scan flops shifting in capture
if args.stuck_scan_enable:
    pattern = re.compile(args.stuck_scan_enable)
    tied = 0
    for index, statement in enumerate(statements):
        match = re.match(r"\s*(SDF\w+)\s+(\\\S+|\S+)\s*\(", statement)
        if match and pattern.search(match.group(2).lstrip("\\")):
            statement, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b1)", statement)
            statements[index] = statement
            tied += count
    changed += tied
    print(f"bad_netlist: tied scan enable to 1 at {tied} flops like {args.stuck_scan_enable}")

# Stop the clock at some gates
if args.stop_clock:
    pattern = re.compile(args.stop_clock)
    stopped = 0
    for index, statement in enumerate(statements):
        match = re.match(r"\s*(ICG\w+)\s+(\\\S+|\S+)\s*\(", statement)
        if match and pattern.search(match.group(2).lstrip("\\")):
            statement, count = re.subn(r"\.CLK\([^()]*\)", ".CLK(1'b0)", statement)
            statements[index] = statement
            stopped += count
    changed += stopped
    print(f"bad_netlist: tied the clock input of {stopped} gates like {args.stop_clock} to 0")

# Refuse a copy that equals its source
if changed == 0:
    sys.exit("bad_netlist: nothing matched, so the copy would not be faulty")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(";".join(statements))
print(f"bad_netlist: wrote {args.out}")
