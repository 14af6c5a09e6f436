#!/usr/bin/env python3
"""Write the cells of a flat synthesized netlist as Tcl lists for the ECO stage"""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", type=Path)
parser.add_argument("module")
parser.add_argument("out", type=Path)
args = parser.parse_args()

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def fail(text):
    print(f"delta_cells: FAIL: {text}")
    sys.exit(1)


def clean(name):
    """A netlist name without its escape"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Find the module
text = re.sub(r"/\*.*?\*/", "", args.netlist.read_text(), flags=re.S)
text = re.sub(r"//[^\n]*", "", text)
match = re.search(rf"\bmodule\s+{re.escape(args.module)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
if not match:
    fail(f"no module {args.module} in {args.netlist}")
body = match.group(2)

# Read the ports, one entry a bit
ports = []
for statement in body.split(";"):
    declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
    if not declaration:
        continue
    direction, _, high, low, names = declaration.groups()
    if direction == "inout":
        fail(f"inout port in {args.module}")
    for name in names.split(","):
        name = clean(name)
        if high is None:
            ports.append((name, direction))
        else:
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                ports.append((f"{name}[{bit}]", direction))

# Read the cells
cells = []
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
        continue
    if statement.startswith("assign"):
        fail(f"assignment in the edit: {statement}")
    cell = re.match(rf"({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", statement, re.S)
    if not cell:
        fail(f"statement not read: {statement[:80]}")
    master, name, connections = cell.groups()
    pins = []
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
        if not net:
            continue
        if re.match(r"\d+'[bh]", net):
            fail(f"constant on {clean(name)}/{pin}")
        pins.append((pin, clean(net)))
    cells.append((clean(name), master, pins))
if not cells:
    fail(f"no cells in {args.module}")


def tcl_word(word):
    return "{" + word + "}"


# Write the lists
lines = ["# Cells of the edit, written by scripts/eco/delta_cells.py", "set delta_ports {"]
lines += [f"    {{{tcl_word(name)} {direction}}}" for name, direction in ports]
lines += ["}", "set delta_cells {"]
for name, master, pins in cells:
    connections = " ".join(f"{{{pin} {tcl_word(net)}}}" for pin, net in pins)
    lines.append(f"    {{{tcl_word(name)} {master} {{{connections}}}}}")
lines.append("}")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(lines) + "\n")
print(f"delta_cells: {len(cells)} cells, {len(ports)} port bits of {args.module} in {args.out}")
