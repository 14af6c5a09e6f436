#!/usr/bin/env python3
"""Write the scan chains and memory BIST controls of the final netlists for a test tool.

Reads the chain reports that the flow writes when it stitches the chains
(one for the top, one for the partition), follows each top segment into the
partition chain that it feeds, and writes every chain of the top from its
scan_in port to its scan_out port as JSON and CSV. The partition's own
chains are written as well, for a test of the partition alone.

Each chain runs from scan_in[i] to scan_out[i]. The shift simulation of the
final netlists (make shift-final) checks that order and length on the
gates; this script only lists them.

The memory BIST controls are the mode pin and the registers that the
interface page gives; the script checks that the top's final netlist has
every test port that it names.
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"scan_chains: {message}", flush=True)
    sys.exit(1)


def read_report(path):
    """Chains of one chain report: header fields, lockups and flops in order"""
    if not path.is_file():
        fail(f"missing chain report {path}")
    chains = {}
    lockups = []
    ports = None
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("level ") or line.startswith("unscanned "):
            current = None
            continue
        match = re.match(r"ports scan_in\[(\d+):0\] scan_out\[(\d+):0\]$", line)
        if match:
            ports = (int(match.group(1)) + 1, int(match.group(2)) + 1)
            continue
        match = re.match(r"lockup (\S+) (\S+) to (\S+) after (\S+)$", line)
        if match:
            lockups.append(dict(zip(("instance", "from_clock", "to_clock", "after"),
                                    (value.replace("\\", "") for value in match.groups()))))
            current = None
            continue
        match = re.match(r"chain (\d+) length (\d+) inverting ([01]) lockups (\d+) .*?"
                         r"first (\S+) last (\S+)(?: into (\S+)/scan_in\[(\d+)\])?$", line)
        if match:
            index = int(match.group(1))
            chains[index] = {
                "length": int(match.group(2)),
                "inverting": int(match.group(3)),
                "lockups": int(match.group(4)),
                "into": (match.group(7), int(match.group(8))) if match.group(7) else None,
                "flops": [],
            }
            current = chains[index]
            continue
        match = re.match(r"  (\S+) (\S+)$", line)
        if match and current is not None:
            current["flops"].append((match.group(1).replace("\\", ""), match.group(2)))
            continue
        fail(f"{path}:{number}: unread line: {line[:80]}")
    if ports is None or not chains:
        fail(f"{path} has no port line or no chain")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
    return ports, chains, lockups


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True, type=Path, help="chain report of the top")
parser.add_argument("--partition", required=True, type=Path, help="chain report of the partition")
parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the top")
parser.add_argument("--out", required=True, type=Path, help="folder for the chain files")
args = parser.parse_args()

# Ports of the top
if not args.netlist.is_file():
    fail(f"missing netlist {args.netlist}")
top_port_names = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:0\]\s+)?(\w+);", args.netlist.read_text(), re.M))
for port in ("scan_en", "test_mode", "mbist_en", "scan_in", "scan_out", "clk_core", "clk_reg", "rst_core_n", "rst_reg_n"):
    if port not in top_port_names:
        fail(f"{args.netlist} has no port {port}")

top_ports, top_chains, top_lockups = read_report(args.top)
part_ports, part_chains, _ = read_report(args.partition)
if sorted(top_chains) != list(range(top_ports[0])):
    fail(f"the top has chains {sorted(top_chains)} for {top_ports[0]} scan inputs")
if sorted(part_chains) != list(range(part_ports[0])):
    fail(f"the partition has chains {sorted(part_chains)} for {part_ports[0]} scan inputs")

# The scan flops capture on SI with scan_en at 1 and give QN, so every flop
# inverts; 'inverting' is the parity of the whole chain.
common = {
    "scan_enable": {"port": "scan_en", "shift": 1, "capture": 0},
    "test_mode": {"port": "test_mode", "value": 1},
    "mbist_en": {"port": "mbist_en", "value": 0},
    "shift_clock_period_ns": 10.0,
    "scan_cell": {"data_in": "SI", "enable": "SE", "output": "QN"},
}


def partition_doc():
    chains = []
    for index, chain in sorted(part_chains.items()):
        chains.append({
            "name": f"chain{index}", "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
            "length": chain["length"], "inverting": chain["inverting"], "lockups": chain["lockups"],
            "cells": [{"instance": flop, "clock": clock} for flop, clock in chain["flops"]],
        })
    return {"design": "prs_antenna", **common, "chains": chains}


def top_doc():
    chains = []
    fed = set()
    for index, chain in sorted(top_chains.items()):
        cells = [{"instance": flop, "clock": clock} for flop, clock in chain["flops"]]
        length, inverting, lockups = chain["length"], chain["inverting"], chain["lockups"]
        segments = [{"level": "vaduz_prs", "length": chain["length"]}]
        if chain["into"]:
            name, bit = chain["into"]
            if bit not in part_chains:
                fail(f"top chain {index} feeds {name}/scan_in[{bit}], which starts no chain")
            if (name, bit) in fed:
                fail(f"two top chains feed {name}/scan_in[{bit}]")
            fed.add((name, bit))
            inner = part_chains[bit]
            cells += [{"instance": f"{name}/{flop}", "clock": clock} for flop, clock in inner["flops"]]
            length += inner["length"]
            inverting ^= inner["inverting"]
            lockups += inner["lockups"]
            segments.append({"level": "prs_antenna", "instance": name, "chain": bit, "length": inner["length"]})
        chains.append({
            "name": f"chain{index}", "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
            "length": length, "inverting": inverting, "lockups": lockups,
            "segments": segments, "cells": cells,
        })
    copies = sorted({name for name, _ in fed})
    missing = [f"{name}/scan_in[{bit}]" for name in copies for bit in part_chains if (name, bit) not in fed]
    if missing:
        fail(f"no top chain feeds {', '.join(missing)}")
    return {"design": "vaduz_prs", **common, "lockup_latches": top_lockups, "chains": chains}


def write_bist(path):
    """Memory BIST controls, as the interface page gives them"""
    doc = {
        "design": "vaduz_prs",
        "generated_by": "scripts/handoff/scan_chains.py, from the register map of the interface page",
        "mode": {"mbist_en": 1, "test_mode": 0, "scan_en": 0,
                 "rule": "mbist_en changes only while rst_core_n and rst_reg_n are both asserted"},
        "clocks": {"clk_core": "at speed, 709 ps", "clk_reg": "register access, 5 ns"},
        "algorithm": "March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0, "
                     "with all-zero and all-one words, then a zero sweep of the banks",
        "memories": {"per_partition": 12, "partitions": ["u_ant0", "u_ant1", "u_ant2", "u_ant3"],
                     "top": ["u_cfg_ram", "u_rec_ram"], "total": 50},
        "registers": [
            {"name": "BIST_CTRL", "offset": "0x0020", "access": "WO",
             "fields": {"0": "start: begins memory BIST when mbist_en is 1 and run is 0"}},
            {"name": "BIST_STATUS", "offset": "0x0024", "access": "RO",
             "fields": {"0": "done", "1": "running", "5:2": "partition fail, one bit per partition",
                        "6": "cfg_ram fail", "7": "rec_ram fail"}},
            {"name": "BIST_BANKN", "offset": "0x0028 + 4*N", "access": "RO",
             "fields": {"11:0": "failing banks of u_antN"}},
        ],
        "timing_mode": "bist (constraints vaduz_prs_bist.sdc)",
        "note": "BIST overwrites the resource table and the records; reload the table before run",
    }
    path.write_text(json.dumps(doc, indent=1) + "\n")


args.out.mkdir(parents=True, exist_ok=True)
for level, doc in (("prs_antenna", partition_doc()), ("vaduz_prs", top_doc())):
    doc["generated_by"] = "scripts/handoff/scan_chains.py from the flow's chain reports"
    (args.out / f"{level}_scan_chains.json").write_text(json.dumps(doc, indent=1) + "\n")
    with open(args.out / f"{level}_scan_chains.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "position", "instance", "clock"])
        for chain in doc["chains"]:
            for position, cell in enumerate(chain["cells"]):
                writer.writerow([chain["name"], chain["scan_in"], chain["scan_out"], position,
                                 cell["instance"], cell["clock"]])
    lengths = [chain["length"] for chain in doc["chains"]]
    if level == "vaduz_prs":
        write_bist(args.out / "vaduz_prs_mbist_controls.json")
    print(f"scan_chains: {level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all", flush=True)
