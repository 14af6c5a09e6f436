#!/usr/bin/env python3
"""Flat timing across both levels"""

import argparse
import os
from pathlib import Path

from design import CannotRun, Session, need_file, run_check, run_sessions

# Read the arguments
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--partition-parasitics", default="", help="folder of CORNER.spef, or empty for none")
parser.add_argument("--top-parasitics", default="")
parser.add_argument("--clock-tree", choices=("0", "1"), required=True, help="1 once the clock tree is built")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist", "capture"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--sdc-folder", default="constraints/vaduz_prs")
parser.add_argument("--timer", required=True, help="timer command that takes a Tcl script")
parser.add_argument("--parallel", type=int, default=3)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()


def spef(folder, corner):
    if not folder:
        return ""
    return str(need_file(Path(folder) / f"{corner}.spef", f"{corner} parasitics"))


def flat_timing(verdict):
    # Check the inputs before any session starts
    need_file(args.partition_netlist, "partition netlist")
    need_file(args.top_netlist, "top netlist")
    if bool(args.partition_parasitics) != bool(args.top_parasitics):
        raise CannotRun("parasitics are given for one level only")
    if not args.partition_parasitics:
        verdict.say("NO PARASITICS: the netlists are timed without wires, so slack is optimistic")
    if args.clock_tree == "0":
        verdict.say("NO CLOCK TREE: clocks are ideal")
    sessions = []
    for mode in args.modes:
        sdc = need_file(Path(args.sdc_folder) / f"{mode}.sdc", f"{mode} constraints")
        for corner in args.corners:
            libraries = os.environ.get(f"LIB_{corner}", "")
            if not libraries:
                raise CannotRun(f"LIB_{corner} names no Liberty files")
            environment = {
                "CHECK_LIBS": libraries,
                "CHECK_PARTITION_NETLIST": args.partition_netlist,
                "CHECK_TOP_NETLIST": args.top_netlist,
                "CHECK_PARTITION_SPEF": spef(args.partition_parasitics, corner),
                "CHECK_TOP_SPEF": spef(args.top_parasitics, corner),
                "CHECK_CLOCK_TREE": args.clock_tree,
                "CHECK_SDC": str(sdc),
                "CHECK_REPORT": str(args.out / f"{mode}_{corner}.rpt"),
            }
            sessions.append(Session(f"{mode} {corner}", args.timer, "scripts/checks/flat_timing.tcl", environment,
                                    args.out / f"{mode}_{corner}.log"))

    # Time every mode at every corner
    verdict.say(f"timing {len(sessions)} mode and corner pairs, {args.parallel} at a time")
    run_sessions(sessions, args.parallel, args.timeout, verdict.say)

    # Judge setup and hold
    verdict.line(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    for session in sessions:
        figures = session.figures
        names = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
        if session.error or not all(name in figures for name in names):
            verdict.check(False, f"{session.label}: no slack figures, the session {session.error or 'printed none'}")
            continue
        mode, corner = session.label.split()
        verdict.line(f"{mode:6} {corner:6} {figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:12.1f} "
              f"{figures['hold_wns_ps']:10.1f} {figures['hold_tns_ps']:12.1f}")
        unannotated = figures.get("unannotated_drivers", 0)
        if args.partition_parasitics:
            verdict.check(unannotated == 0 and figures["spef_warnings"] == 0,
                          f"{session.label}: every driver has parasitics ({unannotated:.0f} without, "
                          f"{figures['spef_warnings']:.0f} SPEF lines that match nothing)")
        unclocked = figures.get("unclocked_registers")
        untimed = figures.get("untimed_registers", 0)
        verdict.check(unclocked == 0, f"{session.label}: a clock edge reaches every register "
                      f"({'no count' if unclocked is None else f'{unclocked:.0f} unclocked'}, "
                      f"{untimed - (unclocked or 0):.0f} more untimed by constants or exceptions)")
        verdict.check(figures["setup_wns_ps"] >= 0, f"{session.label}: setup WNS {figures['setup_wns_ps']:.1f} ps")
        verdict.check(figures["hold_wns_ps"] >= 0, f"{session.label}: hold WNS {figures['hold_wns_ps']:.1f} ps")


run_check("flat_timing", flat_timing)
