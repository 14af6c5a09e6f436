# Netlist copy without some outputs

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--port", nargs="+", required=True, help="outputs to turn into wires")
args = parser.parse_args()

with open(args.netlist) as netlist:
    text = netlist.read()

# Find the top module's header and body
header = re.search(rf"^\s*module\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
if not header:
    sys.exit(f"drop_outputs: {args.netlist} has no module {args.top}")
end = re.compile(r"^\s*endmodule\b", re.M).search(text, header.end())
body = text[header.end():end.start()]

# Take the ports out of the header
ports = [port.strip() for port in header.group(1).split(",")]
missing = [port for port in args.port if port not in ports]
if missing:
    sys.exit(f"drop_outputs: {args.top} has no port {', '.join(missing)}")
kept = ",\n    ".join(port for port in ports if port not in args.port)

# Declare them as wires
for port in args.port:
    declaration = re.compile(rf"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
    body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(3) or ''} {port};", body)
    if count != 1:
        sys.exit(f"drop_outputs: found {count} output declarations of {port} in {args.top}")

with open(args.out, "w") as out:
    out.write(text[:header.start()] + f"module {args.top} ({kept});" + body + text[end.start():])
print(f"drop_outputs: {args.out} has {len(ports) - len(args.port)} of {len(ports)} ports of {args.top}")
