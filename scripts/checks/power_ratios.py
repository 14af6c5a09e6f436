#!/usr/bin/env python3
"""Standard-cell power of the idle and partial runs against full load"""

import argparse
import json
import os
import re
import shlex
import subprocess
import time
from pathlib import Path

from design import CannotRun, Session, need_file, read_verilog, run_check, run_sessions
from pin_activity import write_pin_activity

RUNS = ("workload", "partial", "idle")
LIMITS_PCT = {"idle": 15.0, "partial": 35.0}
MACRO_MODELS = sorted(Path("rtl/macros").glob("*.v"))
TESTBENCH_FILES = Path("tb/files.f")
WINDOW_TOP = "activity_window"
DESIGN_SCOPE = ("activity_window", "bench", "dut")

# Read the arguments
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--partition-parasitics", default="", help="folder of TT.spef, or empty for none")
parser.add_argument("--top-parasitics", default="")
parser.add_argument("--clock-tree", choices=("0", "1"), required=True, help="1 once the clock tree is built")
parser.add_argument("--cell-models", required=True, help="the cells' simulation models, one file")
parser.add_argument("--window", nargs=2, type=float, default=[1500.0, 2500.0], metavar=("FROM_NS", "TO_NS"))
parser.add_argument("--timer", required=True, help="timer command that takes a Tcl script")
parser.add_argument("--parallel", type=int, default=3)
parser.add_argument("--sim-timeout", type=int, default=1200, help="seconds for one simulation")
parser.add_argument("--timeout", type=int, default=1200, help="seconds for one power session")
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()


def simulator_command(files, plusargs, saif, from_ps):
    """The simulator's command from the tool layer's templates"""
    run = os.environ.get("CHECK_SIM", "")
    activity = os.environ.get("CHECK_SIM_ACTIVITY", "")
    if not all(key in run for key in ("{top}", "{files}", "{plusargs}")) or "{saif}" not in activity:
        raise CannotRun("CHECK_SIM and CHECK_SIM_ACTIVITY must give the simulator's command and activity options")
    words = []
    for part in shlex.split(run) + shlex.split(activity):
        if part == "{plusargs}":
            words += plusargs
        else:
            words.append(part.format(top=WINDOW_TOP, files=files, saif=saif, scope=".".join(DESIGN_SCOPE),
                                     from_ps=from_ps))
    return words


def simulate(run, verdict):
    """Run the testbench on the netlists and return the net activity file"""
    folder = args.out / run
    folder.mkdir(parents=True, exist_ok=True)
    testbench = [line.strip() for line in need_file(TESTBENCH_FILES, "testbench file list").read_text().splitlines()
                 if line.strip() and not line.startswith("//")]
    files = [f"-v {need_file(args.cell_models, 'cell models')}"] + [str(path) for path in MACRO_MODELS]
    files += [args.partition_netlist, args.top_netlist] + testbench + ["scripts/checks/activity_window.sv"]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    saif = folder / "nets.saif"
    saif.unlink(missing_ok=True)
    window_from, window_to = args.window
    plusargs = [f"+test={run}", f"+window_from_ns={window_from:g}", f"+window_to_ns={window_to:g}"]
    command = simulator_command(str(folder / "files.f"), plusargs, str(saif), int(window_from * 1000))
    log_path = folder / "sim.log"
    verdict.say(f"{run}: simulating to {window_to:g} ns, log {log_path}")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            (folder / "sim.cmd").write_text(shlex.join(command) + "\n")
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.sim_timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the {run} simulation timed out after {args.sim_timeout} s") from None
    except OSError as error:
        raise CannotRun(f"the simulator does not start: {error}") from None
    text = log_path.read_text(errors="replace")
    verdict.say(f"{run}: simulation took {time.time() - started:.0f} s")

    # Check that the window saw the run's traffic
    if status != 0 or "BENCH FAIL" in text:
        raise CannotRun(f"the {run} simulation failed (exit {status}), see {log_path}")
    if "activity window closes" not in text:
        raise CannotRun(f"the {run} run ended before the window closed at {window_to:g} ns, see {log_path}")
    running = re.search(rf"\[\s*([\d.]+) ns\] case {run} running", text)
    if not running or float(running.group(1)) > window_from:
        raise CannotRun(f"the {run} case was not running when the window opened at {window_from:g} ns")
    done = re.search(r"\[\s*([\d.]+) ns\] traffic done", text)
    if run != "idle" and done:
        raise CannotRun(f"the {run} traffic ended at {done.group(1)} ns, inside the window")
    return need_file(saif, f"{run} activity")


def power_ratios(verdict):
    need_file(args.partition_netlist, "partition netlist")
    need_file(args.top_netlist, "top netlist")
    if bool(args.partition_parasitics) != bool(args.top_parasitics):
        raise CannotRun("parasitics are given for one level only")
    spefs = {}
    for level, folder in (("PARTITION", args.partition_parasitics), ("TOP", args.top_parasitics)):
        spefs[f"CHECK_{level}_SPEF"] = str(need_file(Path(folder) / "TT.spef", "TT parasitics")) if folder else ""
    if not args.partition_parasitics:
        verdict.say("NO PARASITICS: wire capacitance is left out, so switching power is low")
    libraries = os.environ.get("LIB_TT", "")
    if not libraries:
        raise CannotRun("LIB_TT names no Liberty files")
    modules = read_verilog([args.partition_netlist, args.top_netlist])

    # Simulate each run and give every cell pin its net's activity
    sessions = []
    pins = {}
    for run in RUNS:
        saif = simulate(run, verdict)
        pin_saif = args.out / run / "pins.saif"
        written, total = write_pin_activity(saif, "/".join(DESIGN_SCOPE), modules, "vaduz_prs", pin_saif)
        pins[run] = (written, total)
        verdict.say(f"{run}: activity of {written} of {total} cell pins")
        environment = {
            "CHECK_LIBS": libraries,
            "CHECK_PARTITION_NETLIST": args.partition_netlist,
            "CHECK_TOP_NETLIST": args.top_netlist,
            "CHECK_CLOCK_TREE": args.clock_tree,
            "CHECK_SDC": "constraints/vaduz_prs/func.sdc",
            "CHECK_ACTIVITY": str(pin_saif),
            "CHECK_POWER_JSON": str(args.out / run / "power.json"),
            "CHECK_POWER_CELLS_JSON": str(args.out / run / "power_cells.json"),
            **spefs,
        }
        sessions.append(Session(run, args.timer, "scripts/checks/power.tcl", environment, args.out / run / "power.log"))

    # Report power at TT for every run
    verdict.say(f"reporting power of {len(sessions)} runs at TT, {args.parallel} at a time")
    run_sessions(sessions, args.parallel, args.timeout, verdict.say)
    cell_power = {}
    verdict.line(f"{'run':10} {'cells mW':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'macros mW':>9}")
    for session in sessions:
        if session.error:
            verdict.check(False, f"{session.label}: no power, the session {session.error}")
            continue
        written, total = pins[session.label]
        annotated = session.figures.get("annotated_pins", 0)
        if args.partition_parasitics:
            unannotated = session.figures.get("unannotated_drivers", -1)
            verdict.check(unannotated == 0 and session.figures["spef_warnings"] == 0,
                          f"{session.label}: every driver has parasitics ({unannotated:.0f} without, "
                          f"{session.figures['spef_warnings']:.0f} SPEF lines that match nothing)")
        verdict.check(annotated >= 0.95 * total, f"{session.label}: the timer took the activity of {annotated:.0f} "
                      f"pins and ports, for {total} cell pins")
        groups = json.loads(need_file(args.out / session.label / "power.json", "power report").read_text())
        sums = {kind: sum(values[kind] for name, values in groups.items() if name not in ("Total", "Macro", "Pad"))
                for kind in ("internal", "switching", "leakage", "total")}
        if abs(sums["total"] + groups["Macro"]["total"] + groups["Pad"]["total"] - groups["Total"]["total"]) > \
                1e-3 * groups["Total"]["total"]:
            raise CannotRun(f"{session.label}: the power groups do not add up to the total")
        cell_power[session.label] = sums["total"]
        verdict.line(f"{session.label:10} {1e3 * sums['total']:9.3f} {1e3 * sums['internal']:9.3f} "
              f"{1e3 * sums['switching']:9.3f} {1e3 * sums['leakage']:9.3f} {1e3 * groups['Macro']['total']:9.3f}")

    # Compare idle and partial load with full load
    if "workload" not in cell_power or cell_power["workload"] <= 0:
        raise CannotRun("no full-load power to compare with")
    for run, limit in LIMITS_PCT.items():
        if run not in cell_power:
            continue
        share = 100.0 * cell_power[run] / cell_power["workload"]
        verdict.check(share <= limit, f"{run}: {1e3 * cell_power[run]:.3f} mW is {share:.1f}% of full load "
                      f"({1e3 * cell_power['workload']:.3f} mW, at most {limit:.0f}%)")


run_check("power_ratios", power_ratios)
