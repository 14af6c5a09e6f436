#!/usr/bin/env python3
"""Bench runs of design.json at another build of the design."""

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys


def run_one(index, plusargs, command, defines, out, timeout):
    log = os.path.join(out, f"run{index:02d}.log")
    words = command.format(defines=" ".join(defines)) + " " + plusargs
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(words), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return index, plusargs, "FAIL", f"no end after {timeout} s", log
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    passed = "BENCH PASS" in lines
    failed = any(line.startswith("BENCH FAIL") for line in lines)
    if code == 0 and passed and not failed:
        return index, plusargs, "PASS", "", log
    first = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    reason = first or (lines[-1] if lines else "no output")
    return index, plusargs, "FAIL", f"exit {code}: {reason}", log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--command", required=True,
                        help="simulator command line, with {defines} where the defines go")
    parser.add_argument("--define", action="append", default=[],
                        help="a define of the build, as the simulator takes it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    # Read the runs
    with open(args.design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    if not runs:
        print("bench runs: design.json lists no run")
        return 1
    os.makedirs(args.out, exist_ok=True)
    print(f"bench runs: {len(runs)} runs with {' '.join(args.define) or 'no define'}", flush=True)

    # Run them side by side
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, index, plusargs, args.command, args.define, args.out, args.timeout)
                for index, plusargs in enumerate(runs, 1)]
        for job in concurrent.futures.as_completed(jobs):
            index, plusargs, verdict, reason, log = job.result()
            print(f"  {verdict} run {index:2d} {plusargs} {reason}".rstrip(), flush=True)
            results.append(verdict)

    failed = results.count("FAIL")
    print(f"bench runs: {len(results) - failed} of {len(runs)} passed")
    return 1 if failed or len(results) != len(runs) else 0


if __name__ == "__main__":
    sys.exit(main())
