#!/usr/bin/env python3
"""Write the hand-off manifest: every file with its size, SHA-256 and origin.

The origin names the run that made the file: the commit of the checkout,
whether it had changes, and the step of make signoff that wrote the file.
"""
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ORIGINS = (
    ("test/", "chain reports of the flow and the interface page (scripts/handoff/scan_chains.py)"),
    ("power/", "power_ratios check of make signoff (scripts/handoff/power_groups.py)"),
    ("ir/", "ir_rule check, sign-off reports and bump sites (scripts/handoff/ir_results.py)"),
    ("vaduz_prs/checks/", "project check of make signoff (make checks)"),
    ("final.gds", "GDS merge of the routed layout (make gds)"),
    ("final.v", "final netlist of the routed layout (make flow)"),
    (".lef", "abstract of the routed layout (make flow / make handoff)"),
    (".lib", "timing model of the routed layout, one corner a session (make flow / make handoff)"),
    (".spef", "parasitics that the sign-off run extracted for that corner (make signoff)"),
    (".sdc", "constraints of one mode written by the timer (make handoff)"),
    ("_signoff.json", "report of the whole sign-off run (make signoff)"),
)


def origin(relative):
    for key, text in ORIGINS:
        if relative.startswith(key) if key.endswith("/") else key in relative:
            return text
    return None


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder", type=Path)
parser.add_argument("--run", required=True, help="name of the run, such as make signoff")
args = parser.parse_args()

if not args.folder.is_dir():
    print(f"manifest: missing folder {args.folder}")
    sys.exit(1)
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True).stdout.strip()
if not commit:
    print("manifest: no git commit")
    sys.exit(1)
lines = [f"# Vaduz-PRS hand-off manifest, written by scripts/handoff/manifest.py",
         f"# run: {args.run}, commit {commit}{' with uncommitted changes' if changes else ''}",
         "# path\tbytes\tsha256\torigin"]
unknown = []
count = 0
for path in sorted(args.folder.rglob("*")):
    relative = path.relative_to(args.folder).as_posix()
    if not path.is_file() or relative == "MANIFEST" or relative.startswith("logs/"):
        continue
    source = origin(relative)
    if source is None:
        unknown.append(relative)
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{relative}\t{path.stat().st_size}\t{digest.hexdigest()}\t{source}")
    count += 1
if unknown:
    print(f"manifest: no origin known for {', '.join(unknown[:5])}")
    sys.exit(1)
if count == 0:
    print(f"manifest: no file in {args.folder}")
    sys.exit(1)
(args.folder / "MANIFEST").write_text("\n".join(lines) + "\n")
print(f"manifest: {count} files in {args.folder / 'MANIFEST'}")
