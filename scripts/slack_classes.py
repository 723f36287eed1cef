#!/usr/bin/env python3
"""Setup or hold slack by class from a sign-off timing table (timing/MODE/CORNER/sta.tsv): for each
unit register or port group, with bit indexes taken off, the endpoints below a margin and the worst
slack with its start."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("table", help="sta.tsv of one mode and corner")
parser.add_argument("--check", default="setup", choices=["setup", "hold"])
parser.add_argument("--margin", type=float, default=20.0, help="ps; classes with an endpoint below it are listed")
parser.add_argument("--match", default="", help="only classes that contain this text")
args = parser.parse_args()


def class_of(pin):
    name = re.sub(r"/[A-Za-z0-9_]+$", "", pin)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]", "", name)


side = {"setup": "max", "hold": "min"}[args.check]
classes = {}
rows = 0
for line in Path(args.table).read_text().splitlines():
    fields = line.split("\t")
    if fields[0] != "slack" or fields[1] != side or fields[2] != args.check:
        continue
    if len(fields) != 7:
        raise SystemExit(f"{args.table}: unread slack line: {line}")
    rows += 1
    slack = float(fields[4]) * 1000.0
    name = class_of(fields[5])
    if args.match not in name:
        continue
    count, worst, start = classes.get(name, (0, None, ""))
    if slack < args.margin:
        count += 1
    if worst is None or slack < worst:
        worst, start = slack, fields[6]
    classes[name] = (count, worst, start)
if rows == 0:
    raise SystemExit(f"{args.table}: no {args.check} slack lines")

print(f"{args.check} slack by class, {rows} endpoints, margin {args.margin:g} ps")
print(f"{'below':>6} {'worst':>7}  class (worst start)")
listed = sorted((worst, name, count, start) for name, (count, worst, start) in classes.items() if count or args.match)
for worst, name, count, start in listed:
    print(f"{count:6d} {worst:7.1f}  {name} ({start})")
