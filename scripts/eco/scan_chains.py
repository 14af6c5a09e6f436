#!/usr/bin/env python3
"""Write the top's chain report with the ECO's flops stitched in"""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("start", type=Path, help="chain report of the start layout")
parser.add_argument("insert", type=Path, help="the ECO stage's scan_insert.rpt")
parser.add_argument("out", type=Path)
args = parser.parse_args()


def fail(text):
    print(f"scan_chains: FAIL: {text}")
    sys.exit(1)


def escape(name):
    """The report's form of a flat name, with each bracket escaped once"""
    return name.replace("\\", "").replace("[", "\\[").replace("]", "\\]")


# Read the insertion
lines = args.insert.read_text().splitlines()
head = re.match(r"chain (\d+) after (\S+) before (\S+) wire_um ([-0-9.]+) longest_hop_um ([0-9.]+)$", lines[0]) if lines else None
if not head:
    fail(f"{args.insert}: first line not read")
chain_number = int(head.group(1))
after, before = escape(head.group(2)), escape(head.group(3))
added_wire, added_hop = float(head.group(4)), float(head.group(5))
flops = []
for line in lines[1:]:
    match = re.match(r"flop (\S+) (\S+)$", line)
    if not match:
        fail(f"{args.insert}: line not read: {line}")
    flops.append((escape(match.group(1)), match.group(2)))

# Rewrite the chain
output = []
in_chain = False
inserted = False
for line in args.start.read_text().splitlines():
    header = re.match(r"chain (\d+) length (\d+) inverting ([01]) lockups (\d+) wire_um (\d+) longest_hop_um (\d+) "
                      r"domains \{(\S+) (\d+)\}(.*)$", line)
    if header:
        in_chain = int(header.group(1)) == chain_number
        if in_chain:
            number, length, inverting, lockups, wire, hop, domain, count, rest = header.groups()
            if domain != "clk_core":
                fail(f"chain {number} is not a clk_core chain")
            line = (f"chain {number} length {int(length) + len(flops)} inverting {int(inverting) ^ (len(flops) % 2)} "
                    f"lockups {lockups} wire_um {round(int(wire) + added_wire)} longest_hop_um "
                    f"{round(max(int(hop), added_hop))} domains {{{domain} {int(count) + len(flops)}}}{rest}")
        output.append(line)
        continue
    output.append(line)
    if in_chain and re.match(rf"  {re.escape(after)} clk_core$", line):
        if inserted:
            fail(f"{after} appears twice")
        output += [f"  {name} {domain}" for name, domain in flops]
        inserted = True
if not inserted:
    fail(f"{after} is not in chain {chain_number} of {args.start}")
args.out.write_text("\n".join(output) + "\n")
print(f"scan_chains: chain {chain_number} takes {len(flops)} flops after {after}, written to {args.out}")
