# Netlist copy with scan flops as plain flops

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--enable", default="scan_en", help="the scan enable port")
parser.add_argument("--scan-cell", default=r"SDF([HL])x(\d)_ASAP7_75t_(\w+)")
parser.add_argument("--plain-cell", default=r"DFF\1QNx\2_ASAP7_75t_\3")
parser.add_argument("--buffer-cell", default=r"(BUF|HB\d)x\w+_ASAP7_75t_\w+")
parser.add_argument("--inverter-cell", default=r"INVx\w+_ASAP7_75t_\w+")
args = parser.parse_args()

with open(args.netlist) as netlist:
    text = netlist.read()

net = r"(\\\S+\s|[^()]*?)"
instance = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+\s|\S+)(\s*)\((.*?)\);", re.M | re.S)
connection = re.compile(rf"\.(\w+)\(\s*{net}\s*\)", re.S)

# Trace the scan enable through buffers and inverters
# A net keeps the enable's value after an even number of inverters.
driven = {}
for found in instance.finditer(text):
    inverts = bool(re.fullmatch(args.inverter_cell, found.group(2)))
    if inverts or re.fullmatch(args.buffer_cell, found.group(2)):
        pins = {pin: value.strip() for pin, value in connection.findall(found.group(6))}
        if "A" in pins and "Y" in pins:
            driven.setdefault(pins["A"], []).append((pins["Y"], inverts))
polarity = {args.enable: False}
waiting = [args.enable]
while waiting:
    net_name = waiting.pop()
    for output, inverts in driven.get(net_name, []):
        if output not in polarity:
            polarity[output] = polarity[net_name] != inverts
            waiting.append(output)
enables = {name for name, inverted in polarity.items() if not inverted}
print(f"plain_flops: {args.enable} reaches {len(enables)} nets through buffers and inverter pairs")


# Replace each scan flop whose enable is on that tree by its plain twin
# With the enable held at 0 a scan flop takes D, as its twin does.
counts = {"plain": 0, "left": 0}


def plain(found):
    if not re.fullmatch(args.scan_cell, found.group(2)):
        return found.group(0)
    pins = connection.findall(found.group(6))
    enable = dict((pin, value.strip()) for pin, value in pins).get("SE")
    if enable not in enables:
        counts["left"] += 1
        return found.group(0)
    counts["plain"] += 1
    cell = re.sub(args.scan_cell, args.plain_cell, found.group(2))
    kept = ",\n    ".join(f".{pin}({value.strip()} )" if value.startswith("\\") else f".{pin}({value})"
                         for pin, value in pins if pin not in ("SE", "SI"))
    return f"{found.group(1)}{cell}{found.group(3)}{found.group(4)}{found.group(5)}({kept});"


text = instance.sub(plain, text)
with open(args.out, "w") as out:
    out.write(text)
print(f"plain_flops: {counts['plain']} scan flops made plain in {args.out}")
if counts["left"]:
    sys.exit(f"plain_flops: {counts['left']} scan flops have an enable that {args.enable} does not drive")
