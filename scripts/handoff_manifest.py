#!/usr/bin/env python3
"""Manifest of one revision's hand-off views: checksums, revision, commit and sign-off verdict."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--revision", required=True)
parser.add_argument("--report", required=True, help="report.json of the sign-off run of this layout")
parser.add_argument("--layout", nargs="+", required=True, help="final DEF and GDS that the views came from")
parser.add_argument("--folder", required=True)
args = parser.parse_args()


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


report = json.loads(Path(args.report).read_text())
inputs = report.get("inputs", {})
problems = []

# The views must come from the layout that sign-off judged.
for path in args.layout:
    if path not in inputs:
        problems.append(f"{path} is not among the inputs of {args.report}")
    elif inputs[path] != sha256(path):
        problems.append(f"{path} differs from the one that {args.report} judged")

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
# A recording sign-off run rewrites runs/signoff.csv, which is no change of the design.
clean = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", ".", ":!runs/signoff.csv"]).returncode == 0
views = sorted(p for p in Path(args.folder).iterdir() if p.is_file() and p.name != "manifest.txt")
for view in views:
    if view.stat().st_size == 0:
        problems.append(f"{view} is empty")

lines = [
    f"design lewisia_zre, {args.revision} revision",
    f"commit {commit or 'unknown'}{'' if clean else ' with local changes'}",
    f"sign-off {report.get('name')}: {report.get('verdict')}, from {args.report}",
    "layout " + ", ".join(f"{path} {sha256(path)}" for path in args.layout),
    "",
]
lines += [f"{sha256(view)}  {view.name}" for view in views]
Path(args.folder, "manifest.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

if problems:
    print("\n".join("FAIL " + problem for problem in problems))
    sys.exit(1)
