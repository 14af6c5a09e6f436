# Netlist copy with one gate changed

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
parser.add_argument("--into", default="OR2x2_ASAP7_75t_R", help="a cell with the same pins")
parser.add_argument("--skip", type=int, default=0, help="instances of the cell to pass over first")
args = parser.parse_args()

with open(args.netlist) as netlist:
    text = netlist.read()

# Change the cell of one instance
instances = list(re.finditer(rf"^(\s*){re.escape(args.cell)}(\s+)(\S+)", text, re.M))
if len(instances) <= args.skip:
    sys.exit(f"change_gate: {args.netlist} has {len(instances)} instances of {args.cell}")
found = instances[args.skip]
text = text[:found.start()] + f"{found.group(1)}{args.into}{found.group(2)}{found.group(3)}" + text[found.end():]

with open(args.out, "w") as out:
    out.write(text)
print(f"change_gate: {found.group(3)} is {args.into} in place of {args.cell} in {args.out}")
