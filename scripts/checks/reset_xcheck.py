#!/usr/bin/env python3
"""Control outputs known after both resets, from an unknown start"""

import argparse
import os
import re
import shlex
import subprocess
import time
from pathlib import Path

from design import CannotRun, need_file, read_verilog, run_check

TOP = "vaduz_prs"
TESTBENCH = "scripts/checks/reset_xcheck_tb.sv"
MACRO_MODELS = sorted(Path("rtl/macros").glob("*.v"))
CONTROLS = [(r"tone\d+_ready", "core", 4), (r"est\d+_valid", "core", 4), (r"est\d+_last", "core", 4),
            (r"reg_ack", "reg", 1), (r"scan_out", "both", 1)]
CLOCKS_AND_RESETS = ("clk_core", "clk_reg", "rst_core_n", "rst_reg_n")

# Read the arguments
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--cell-models", required=True, help="the cells' simulation models, one file")
parser.add_argument("--core-reset-cycles", type=int, default=16)
parser.add_argument("--reg-reset-cycles", type=int, default=8)
parser.add_argument("--check-cycles", type=int, default=500)
parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()


def write_ports(module, path):
    """Declarations, the design's instance and the list of control outputs for the testbench"""
    lines = []
    for name in CLOCKS_AND_RESETS:
        if module.ports.get(name) != "input":
            raise CannotRun(f"{TOP} has no input {name}")
        lines.append(f"  logic {name};")
    connections = []
    for name in module.port_order:
        direction = module.ports.get(name)
        width = ""
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            width = f"[{msb}:{lsb}] "
        if direction == "input" and name not in CLOCKS_AND_RESETS:
            lines.append(f"  logic {width}{name} = '0;")
        elif direction == "output":
            lines.append(f"  wire {width}{name};")
        elif direction != "input":
            raise CannotRun(f"{TOP} port {name} is {direction}")
        connections.append(f".{name}({name})")
    lines.append(f"  {TOP} dut ({', '.join(connections)});")

    controls = []
    for pattern, domain, count in CONTROLS:
        names = [name for name in module.port_order if re.fullmatch(pattern, name) and module.ports[name] == "output"]
        if len(names) != count:
            raise CannotRun(f"{TOP} has {len(names)} outputs like {pattern}, expected {count}")
        for name in names:
            msb, lsb = module.ranges.get(name, (0, 0))
            if abs(msb - lsb) >= 64:
                raise CannotRun(f"{name} is wider than 64 bits")
            controls.append((name, domain))
    lines.append(f"  localparam int CONTROL_COUNT = {len(controls)};")
    for function, kind, values in (("control_value", "logic [63:0]", [f"64'({name})" for name, _ in controls]),
                                   ("control_name", "string", [f'"{name}"' for name, _ in controls]),
                                   ("control_domain", "string", [f'"{domain}"' for _, domain in controls])):
        lines.append(f"  function automatic {kind} {function}(int index);")
        lines.append("    case (index)")
        lines += [f"      {index}: return {value};" for index, value in enumerate(values)]
        lines.append(f"      default: return {values[0]};")
        lines.append("    endcase")
        lines.append("  endfunction")
    path.write_text("\n".join(lines) + "\n")
    return [name for name, _ in controls]


def reset_xcheck(verdict):
    modules = read_verilog([args.partition_netlist, args.top_netlist])
    if TOP not in modules or "prs_antenna" not in modules:
        raise CannotRun(f"the netlists lack {TOP} or prs_antenna")
    args.out.mkdir(parents=True, exist_ok=True)
    controls = write_ports(modules[TOP], args.out / "reset_ports.svh")
    verdict.say(f"checking {', '.join(controls)}")

    # Write the file list
    files = [f"+incdir+{args.out}", f"-v {need_file(args.cell_models, 'cell models')}"]
    files += [str(path) for path in MACRO_MODELS] + [args.partition_netlist, args.top_netlist, TESTBENCH]
    (args.out / "files.f").write_text("\n".join(files) + "\n")

    # Run the simulator from the tool layer's template
    template = os.environ.get("CHECK_SIM", "")
    if not all(key in template for key in ("{top}", "{files}", "{plusargs}")):
        raise CannotRun("CHECK_SIM must give the simulator's command with {top}, {files} and {plusargs}")
    plusargs = [f"+core_reset_cycles={args.core_reset_cycles}", f"+reg_reset_cycles={args.reg_reset_cycles}",
                f"+check_cycles={args.check_cycles}"]
    command = []
    for part in shlex.split(template):
        if part == "{plusargs}":
            command += plusargs
        else:
            command.append(part.format(top="reset_xcheck_tb", files=str(args.out / "files.f")))
    (args.out / "sim.cmd").write_text(shlex.join(command) + "\n")
    log_path = args.out / "sim.log"
    verdict.say(f"simulating, log {log_path}")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation timed out after {args.timeout} s") from None
    except OSError as error:
        raise CannotRun(f"the simulator does not start: {error}") from None
    verdict.say(f"simulation took {time.time() - started:.0f} s")

    # Judge the run
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("[") or line.startswith("XCHECK"):
            verdict.say(line)
    summary = [line for line in lines if "control outputs checked" in line]
    if not summary or not any(line.startswith("XCHECK") for line in lines):
        raise CannotRun(f"the simulation ended early (exit {status}), see {log_path}")
    verdict.check(status == 0 and "XCHECK PASS" in lines,
                  f"no control output unknown for {args.check_cycles} clk_core cycles after rst_core_n was held for "
                  f"{args.core_reset_cycles} clk_core and rst_reg_n for {args.reg_reset_cycles} clk_reg cycles")


run_check("reset_xcheck", reset_xcheck)
