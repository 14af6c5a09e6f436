#!/usr/bin/env python3
"""Share of the flops behind a clock gate, at each level and in total"""

import argparse
import os
import re
from collections import Counter

from design import CannotRun, Connectivity, read_liberty, read_verilog, run_check

GATED_LIMIT_PCT = 90.0
PARTITION = "prs_antenna"
TOP = "vaduz_prs"
CLOCK_PORT = "clk_core"

# Read the arguments
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
args = parser.parse_args()


class Tracer:
    """Follows clock nets of one module back through buffers and inverters"""

    def __init__(self, module, modules, cells):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.connectivity = Connectivity(module, modules)
        self.inputs = {bit for bit, direction in module.port_bits().items() if direction == "input"}
        self.drivers = {}
        for net, pins in self.connectivity.pins.items():
            for instance, pin in pins:
                if self.is_output(instance, pin):
                    self.drivers[net] = (instance, pin)
        self.found = {}

    def is_output(self, instance, pin):
        if instance.master in self.modules:
            child = self.modules[instance.master]
            return child.ports.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
        cell = self.cells.get(instance.master)
        if cell is None:
            raise CannotRun(f"{instance.master} ({instance.name}) is in no Liberty file")
        return cell.pins.get(pin, {}).get("direction") == "output"

    def always_on(self, instance, pin):
        net = self.connectivity.pin_net.get((instance.name, pin))
        if net == "1'b1":
            return True
        driver = self.drivers.get(net)
        return driver is not None and driver[0].master.startswith("TIEHI")

    def trace(self, net):
        """(kind, name) where a clock net starts: gate, open_gate, port, other or undriven"""
        path = []
        while True:
            if net in self.found:
                result = self.found[net]
                break
            path.append(net)
            if net in self.inputs:
                result = ("port", net)
                break
            if net.startswith("1'b"):
                result = ("undriven", net)
                break
            if net not in self.drivers:
                result = ("undriven", net)
                break
            instance, pin = self.drivers[net]
            cell = self.cells.get(instance.master)
            if cell and cell.clock_gate:
                enable = [name for name, values in cell.pins.items() if values["role"] == "clock_gate_enable"]
                open_gate = bool(enable) and self.always_on(instance, enable[0])
                result = ("open_gate" if open_gate else "gate", instance.name)
                break
            kind = cell.function_kind() if cell else None
            if kind in ("buffer", "inverter"):
                net = self.connectivity.pin_net.get((instance.name, cell.inputs()[0]), "")
                if len(path) > 1000:
                    raise CannotRun(f"a clock loop through {instance.name}")
                continue
            result = ("other", f"{instance.master} {instance.name}")
            break
        for each in path:
            self.found[each] = result
        return result

    def flops(self):
        """(flop name, start of its clock) for each flop of the module"""
        for instance in self.module.instances:
            cell = self.cells.get(instance.master)
            if cell is None or not cell.flop:
                continue
            clock_pin = cell.clock_pin()
            net = self.connectivity.pin_net.get((instance.name, clock_pin))
            if net is None:
                yield instance.name, ("undriven", f"{instance.name}/{clock_pin}")
            else:
                yield instance.name, self.trace(net)


def group_of(name):
    return re.split(r"[./]", name)[0]


def gated_flops(verdict):
    libraries = os.environ.get("LIB_SS", "").split()
    if not libraries:
        raise CannotRun("LIB_SS names no Liberty files")
    cells = read_liberty(libraries)
    verdict.say(f"reading {args.partition_netlist} and {args.top_netlist}")
    modules = read_verilog([args.partition_netlist, args.top_netlist])
    for name in (PARTITION, TOP):
        if name not in modules:
            raise CannotRun(f"no module {name} in the netlists")

    # Trace each level on its own
    levels = {}
    for name in (PARTITION, TOP):
        tracer = Tracer(modules[name], modules, cells)
        levels[name] = (tracer, list(tracer.flops()))
        if not levels[name][1]:
            raise CannotRun(f"{name} has no flops")

    # Follow each partition copy's clock pin into the top
    top_tracer = levels[TOP][0]
    copies = {}
    for instance in modules[TOP].instances:
        if instance.master == PARTITION:
            net = top_tracer.connectivity.pin_net.get((instance.name, CLOCK_PORT))
            copies[instance.name] = top_tracer.trace(net) if net else ("undriven", f"{instance.name}/{CLOCK_PORT}")
    if len(copies) != 4:
        raise CannotRun(f"the top holds {len(copies)} instances of {PARTITION}, expected 4")
    for name, start in sorted(copies.items()):
        verdict.say(f"{name}/{CLOCK_PORT} is clocked from {start[0]} {start[1]}")

    # Count the gated flops
    rows = []
    ungated = Counter()
    for name in (PARTITION, TOP):
        starts = [start for _, start in levels[name][1]]
        gated = sum(1 for kind, _ in starts if kind == "gate")
        rows.append((f"{name} alone", len(starts), gated))
        for flop, (kind, where) in levels[name][1]:
            if kind != "gate":
                ungated[(name, kind, group_of(flop))] += 1
    together_flops = len(levels[TOP][1])
    together_gated = rows[1][2]
    for copy, start in copies.items():
        for flop, (kind, _) in levels[PARTITION][1]:
            together_flops += 1
            if kind == "gate" or (kind == "port" and start[0] == "gate"):
                together_gated += 1
    rows.append((f"both levels ({len(copies)} copies)", together_flops, together_gated))

    verdict.line(f"{'level':26} {'flops':>8} {'gated':>8} {'gated %':>8}")
    for label, flops, gated in rows:
        verdict.line(f"{label:26} {flops:8} {gated:8} {100.0 * gated / flops:8.2f}")
    verdict.line("flops not behind a gate, by level, clock start and unit:")
    for (level, kind, group), count in ungated.most_common(12):
        verdict.line(f"  {level:12} {kind:10} {group:28} {count:6}")
    for kind in ("other", "undriven", "open_gate"):
        examples = [f"{flop} ({where})" for level in levels.values() for flop, (found, where) in level[1] if found == kind]
        if examples:
            verdict.say(f"{len(examples)} flops clocked from {kind}, such as {examples[0]}")
    for label, flops, gated in rows:
        share = 100.0 * gated / flops
        verdict.check(share >= GATED_LIMIT_PCT, f"{label}: {share:.2f}% of {flops} flops behind a clock gate "
                      f"(at least {GATED_LIMIT_PCT:.0f}%)")


run_check("gated_flops", gated_flops)
