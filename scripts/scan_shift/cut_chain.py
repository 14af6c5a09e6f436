#!/usr/bin/env python3
"""Scan chain cut in a netlist copy"""

import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: cut_chain.py NETLIST CHAIN_REPORT OUTPUT")
netlist, report, output = (Path(argument) for argument in sys.argv[1:])

# Take the middle flop of the first chain
chain = []
for line in report.read_text().splitlines():
    if line.startswith("chain ") and chain:
        break
    if line.startswith("chain "):
        chain.append(line.split()[1])
    elif chain and line.startswith("  "):
        chain.append(line.split()[0])
if len(chain) < 3:
    sys.exit(f"no chain in {report}")
flop = chain[1 + (len(chain) - 1) // 2].replace("\\", "")

# Tie its SI low
text = netlist.read_text()
name = re.escape(flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop + " ")
pattern = re.compile(r"(\s" + name + r"\s*\([^;]*?\.SI\()([^)]*\))")
text, count = pattern.subn(r"\g<1>1'b0)", text, count=1)
if count != 1:
    sys.exit(f"no SI pin of {flop} in {netlist}")
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
print(f"scan: cut chain {chain[0]} at the SI pin of {flop}, wrote {output}")
