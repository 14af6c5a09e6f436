#!/usr/bin/env python3
"""Scan shift run on a gate-level netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TESTBENCH = Path("scripts/scan_shift/scan_shift_tb.sv")
CAPTURE_TESTBENCH = Path("scripts/scan_shift/scan_capture_tb.sv")
MACRO_MODELS = Path("rtl/macros")
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


def fail(message):
    print(f"scan: {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    chains = {}
    if not path.is_file():
        fail(f"missing chain report {path}")
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) inverting ([01])", line)
        if match:
            port, length, inverting = (int(value) for value in match.groups())
            into = re.search(r" into (\S+)/scan_in\[(\d+)\]$", line)
            chains[port] = (length, inverting, (into.group(1), int(into.group(2))) if into else None)
    if not chains:
        fail(f"no chain in {path}")
    return chains


def read_chain_flops(path):
    """Flops of each chain from scan_in to scan_out, with their clocks"""
    flops = {}
    port = None
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+) ", line)
        if match:
            port = int(match.group(1))
            flops[port] = []
        elif port is not None and line.startswith("  "):
            name, clock = line.split()
            flops[port].append((name.replace("\\", ""), clock))
        else:
            port = None
    return flops


def read_netlist(path):
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = path.read_text()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\S+);", text, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    instances = [(cell, name) for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\S+)\s*\(", text, re.M)
                 if cell != "module"]
    return modules[0], ports, instances


# Read the arguments
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True, type=Path, help="folder for the generated files and log")
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--chains", required=True, type=Path, help="chain report of the netlist")
parser.add_argument("--partition", nargs=3, action="append", default=[],
                    metavar=("MODULE", "NETLIST", "CHAINS"),
                    help="a partition netlist, whose chains continue the top segments that feed them")
parser.add_argument("--models", required=True, type=Path, help="folder of the PDK's cell models")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--capture", choices=("clk_core", "clk_reg"),
                    help="shift a pattern in, pulse this clock once with scan_en low, and shift the result out")
parser.add_argument("--release", default=r"(^|\.)(rst\w*_n|stage\d+_n)\$",
                    help="flops that the capture pattern loads with 1, to hold the resets released")
args = parser.parse_args()

# Take the simulator command, with {top} and {files} to fill in
command = os.environ.get("SCAN_SHIFT_SIM", "")
if "{top}" not in command or "{files}" not in command:
    fail("SCAN_SHIFT_SIM must give the simulator command with {top} and {files}")
kit_files = sorted(args.models.glob("asap7sc7p5t_*.v")) + [args.models / "empty.v"]
if not all(path.is_file() for path in kit_files) or len(kit_files) < 3:
    fail(f"missing cell models in {args.models}")

# Read the netlists and chains
design, ports, instances = read_netlist(args.netlist)
chains = read_chains(args.chains)
chain_flops = read_chain_flops(args.chains)
netlists = [args.netlist]
used = {cell for cell, _ in instances}
cell_of = {("", name.lstrip("\\")): cell for cell, name in instances}
partition_chains = {}
partition_flops = {}
for module, netlist, report in args.partition:
    _, _, partition_instances = read_netlist(Path(netlist))
    copies = [name for cell, name in instances if cell == module]
    if not copies:
        fail(f"no instance of {module} in {args.netlist}")
    own_chains = read_chains(Path(report))
    own_flops = read_chain_flops(Path(report))
    for name in copies:
        partition_chains[name] = own_chains
        partition_flops[name] = own_flops
        cell_of.update({(name, flop.lstrip("\\")): cell for cell, flop in partition_instances})
    netlists.append(Path(netlist))
    used |= {cell for cell, _ in partition_instances}

# Follow each top segment into the partition chain that it feeds
# Every partition chain must be fed by exactly one segment.
fed = {}
for port, (length, inverting, into) in sorted(chains.items()):
    if into is None:
        continue
    name, bit = into
    if name not in partition_chains:
        fail(f"scan_in[{port}] feeds {name}, whose netlist is not given")
    if bit not in partition_chains[name]:
        fail(f"scan_in[{port}] feeds {name}/scan_in[{bit}], which starts no chain")
    if (name, bit) in fed:
        fail(f"scan_in[{port}] and scan_in[{fed[name, bit]}] both feed {name}/scan_in[{bit}]")
    fed[name, bit] = port
    inner_length, inner_inverting, _ = partition_chains[name][bit]
    chains[port] = (length + inner_length, inverting ^ inner_inverting, into)
    chain_flops[port] = [("", flop, clock) for flop, clock in chain_flops.get(port, [])] + \
        [(name, flop, clock) for flop, clock in partition_flops[name].get(bit, [])]
    print(f"scan: scan_in[{port}] runs {length} top flops, then {inner_length} in {name} chain {bit}", flush=True)
unfed = [f"{name}/scan_in[{bit}]" for name, own_chains in sorted(partition_chains.items())
         for bit in sorted(own_chains) if (name, bit) not in fed]
if unfed:
    fail(f"no top segment feeds {', '.join(unfed)}")

if "scan_in" not in ports or "scan_out" not in ports:
    fail(f"{design} has no scan_in or scan_out port")
width = ports["scan_in"][1]
missing = [port for port in range(width) if port not in chains]
if missing:
    fail(f"no chain for scan bits {missing}")
for port in range(width):
    length, inverting, _ = chains[port]
    print(f"scan: scan_in[{port}] chain of {length} flops, {'inverting' if inverting else 'not inverting'}", flush=True)

# Map the other threshold voltages onto the kit's RVT models
model_ports = {}
for path in kit_files:
    text = path.read_text()
    for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
        name, header, body = match.groups()
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in names.split(","):
                directions[port.strip()] = direction
        pins = [pin.strip() for pin in (header or "").split(",") if pin.strip()]
        model_ports[name] = [(pin, directions.get(pin, "input")) for pin in pins]

args.out.mkdir(parents=True, exist_ok=True)
wrappers = []
for cell in sorted(used):
    match = VT_SUFFIX.match(cell)
    if not match:
        continue
    base = match.group(1) + "R"
    if base not in model_ports:
        fail(f"no model for {cell}")
    pins = model_ports[base]
    wrappers.append(f"module {cell} ({', '.join(pin for pin, _ in pins)});")
    for pin, direction in pins:
        wrappers.append(f"  {direction} {pin};")
    connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
    wrappers.append(f"  {base} rvt ({connections});")
    wrappers.append("endmodule")
(args.out / "vt_cells.v").write_text("// Threshold voltage variants\n\n`timescale 1ns/10ps\n" + "\n".join(wrappers) + "\n")

# Find the SRAM models
macros = []
defined = {design} | {module for module, _, _ in args.partition} | set(model_ports)
for cell in sorted(used):
    if cell in defined or VT_SUFFIX.match(cell):
        continue
    model = MACRO_MODELS / f"{cell}.v"
    if not model.is_file():
        fail(f"no model for {cell}")
    macros.append(model)

# Write the testbench settings
connections = []
for name, (direction, _) in sorted(ports.items()):
    if direction != "input" or name == "scan_in":
        continue
    if name.startswith("clk_"):
        value = name if args.capture else "clk"
    elif name == "scan_en" and args.capture:
        value = "scan_en"
    elif name.startswith("rst_") or name in ("test_mode", "scan_en"):
        value = "1'b1"
    else:
        value = "'0"
    connections.append(f".{name}({value})")
connections += [".scan_in(scan_in)", ".scan_out(scan_out)"]
lengths = ", ".join(str(chains[port][0]) for port in range(width))
inverting = ", ".join(str(chains[port][1]) for port in range(width))
(args.out / "scan_config.svh").write_text(
    f"`define SCAN_DUT {design}\n"
    f"`define SCAN_WIDTH {width}\n"
    f"`define SCAN_LENGTHS '{{{lengths}}}\n"
    f"`define SCAN_INVERTING '{{{inverting}}}\n"
    f"`define SCAN_PORTS {', '.join(connections)}\n")

# Write each flop's pins for the capture run
# A flop's stored value is its D at the last edge. With one QN stage a flop,
# position p of a chain holds the bit sent p edges earlier, inverted p times.
testbench = TESTBENCH
if args.capture:
    testbench = CAPTURE_TESTBENCH
    if args.capture not in ports:
        fail(f"{design} has no port {args.capture}")
    release = re.compile(args.release)
    reads = ["task automatic read_flops();"]
    domains = []
    released = []
    longest = 0
    for port in range(width):
        flops = [flop if len(flop) == 3 else ("",) + tuple(flop) for flop in chain_flops.get(port, [])]
        if len(flops) != chains[port][0]:
            fail(f"scan_in[{port}] lists {len(flops)} flops for a chain of {chains[port][0]}")
        if chains[port][1] != len(flops) % 2:
            fail(f"scan_in[{port}] inverts {chains[port][1]} times, not once a flop")
        longest = max(longest, len(flops))
        for position, (copy, flop, clock) in enumerate(flops):
            cell = cell_of.get((copy, flop))
            if cell is None:
                fail(f"no instance {copy}/{flop} in the netlists")
            base = VT_SUFFIX.sub(r"\1R", cell)
            pins = [pin for pin, _ in model_ports.get(base, [])]
            if "QN" not in pins or "D" not in pins or "Q" in pins:
                fail(f"{copy}/{flop} is a {cell}, not a scan flop with QN only")
            path = "dut." + (copy + "." if copy else "") + "\\" + flop + " "
            reads.append(f"  d_pin[{port}][{position}] = {path}.D;")
            reads.append(f"  stored[{port}][{position}] = ~{path}.QN;")
        domains.append("".join("C" if clock == "clk_core" else "R" for _, _, clock in flops))
        released.append("".join("1" if release.search(flop) else "0" for _, flop, _ in flops))
    reads.append("endtask")
    (args.out / "scan_flops.svh").write_text("// Written by run.py from the chain reports\n" + "\n".join(reads) + "\n")
    (args.out / "scan_capture.svh").write_text(
        "// Written by run.py from the chain reports\n"
        f"`define SCAN_LONGEST {longest}\n"
        f"`define SCAN_CAPTURE_CLOCK \"{args.capture}\"\n"
        f"`define SCAN_DOMAINS '{{{', '.join(f'{chr(34)}{text}{chr(34)}' for text in domains)}}}\n"
        f"`define SCAN_RELEASED '{{{', '.join(f'{chr(34)}{text}{chr(34)}' for text in released)}}}\n")
    print(f"scan: capture on {args.capture}, {sum(text.count('1') for text in released)} reset flops loaded "
          "released", flush=True)

# Write the file list
lines = [f"+incdir+{args.out}", f"+seed={args.seed}"]
if args.capture:
    lines.append(f"+unknown_file={args.out / 'unknown.txt'}")
lines += [f"-v {path}" for path in kit_files]
lines += [str(args.out / "vt_cells.v")]
lines += [str(path) for path in macros + netlists]
lines += [str(testbench)]
(args.out / "files.f").write_text("\n".join(lines) + "\n")

# Run the simulator
started = time.time()
top = "scan_capture_tb" if args.capture else "scan_shift_tb"
arguments = [part.format(top=top, files=str(args.out / "files.f")) for part in shlex.split(command)]
print(f"scan: running {len(netlists)} netlists, log in {args.out / 'shift.log'}", flush=True)
passed = False
with open(args.out / "shift.log", "w") as log:
    try:
        process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"the simulator does not start: {error}")
    for line in process.stdout:
        log.write(line)
        if line.startswith("scan:") or line.startswith("SCAN"):
            print(line, end="", flush=True)
        passed |= line.startswith("SCAN PASS")
    status = process.wait()
print(f"scan: simulation took {time.time() - started:.1f} s", flush=True)
# Name the units whose flops captured an unknown value
if args.capture and (args.out / "unknown.txt").is_file():
    units = {}
    for line in (args.out / "unknown.txt").read_text().split("\n"):
        if line.strip():
            port, position = (int(value) for value in line.split())
            copy, flop, _ = chain_flops[port][position] if len(chain_flops[port][position]) == 3 else \
                ("",) + tuple(chain_flops[port][position])
            unit = re.sub(r"\[\d+\]", "[*]", ".".join(flop.split(".")[:2]).split("$")[0])
            units[unit] = units.get(unit, 0) + 1
    for unit, count in sorted(units.items(), key=lambda item: -item[1])[:10]:
        print(f"scan: {count} flops like {unit} captured an unknown value", flush=True)
if status != 0 or not passed:
    fail(f"{'capture' if args.capture else 'shift'} failed (exit {status}), see {args.out / 'shift.log'}")
