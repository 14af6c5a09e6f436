#!/usr/bin/env python3
"""Fail a layout stage on antenna or router violations that signoff/pending does not list."""

import argparse
import re
import sys

# Each count has its own line in the stage's log, with the number before or
# after the words.
KINDS = {
    "antenna": (r"antenna violations", "antenna"),
    "router": (r"(?:router|DRC) violations", "routing"),
}


def read_counts(log, stage):
    counts = {}
    with open(log, errors="replace") as handle:
        for line in handle:
            if stage not in line:
                continue
            for kind, (words, _) in KINDS.items():
                match = (re.search(rf"\b{stage}:? (\d+) {words}\s*$", line)
                         or re.search(rf"\b{stage}:? {words} (\d+)\s*$", line))
                if match:
                    counts[kind] = int(match.group(1))
    return counts


def read_pending(path):
    items = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                items.add(words[0])
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    counts = read_counts(args.log, args.stage)
    pending = read_pending(args.pending)
    status = 0
    for kind, (_, check) in KINDS.items():
        if kind not in counts:
            print(f"{args.level} {args.stage}: FAIL no {kind} violation count in {args.log}")
            status = 1
            continue
        count = counts[kind]
        item = f"{args.level}:{check}"
        if count == 0:
            print(f"{args.level} {args.stage}: {kind} violations 0")
        elif item in pending:
            print(f"{args.level} {args.stage}: {kind} violations {count}, listed as {item} in {args.pending}")
        else:
            print(f"{args.level} {args.stage}: FAIL {kind} violations {count}, and {args.pending} lists no {item}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
