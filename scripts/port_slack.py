#!/usr/bin/env python3
"""Worst setup and hold slack of each port group, from sign-off's func timing tables of a run."""

import argparse
import fnmatch
import sys
from pathlib import Path

GROUPS = [
    ("cap_* in", "in", ["cap_*"]),
    ("trig_valid, trig_data in", "in", ["trig_valid", "trig_data*"]),
    ("trig_ready out", "out", ["trig_ready"]),
    ("rep0_tready, rep1_tready in", "in", ["rep*_tready"]),
    ("rep0_*, rep1_* out", "out", ["rep*_tvalid", "rep*_tdata*", "rep*_tlast"]),
    ("ring_in_* in", "in", ["ring_in_*"]),
    ("ring_out_* out", "out", ["ring_out_*"]),
    ("scan_in in", "in", ["scan_in*"]),
    ("scan_out out", "out", ["scan_out*"]),
]


def worst(table, kind):
    """Worst slack of each group: a port is the startpoint of an input path, the endpoint of an output one."""
    result = {}
    rows = 0
    for line in Path(table).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] not in (kind, "output " + kind):
            continue
        rows += 1
        slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
        for name, direction, patterns in GROUPS:
            port = startpoint if direction == "in" else endpoint
            if any(fnmatch.fnmatchcase(port.split("/")[0], pattern) for pattern in patterns):
                result[name] = min(result.get(name, slack), slack)
    if not rows:
        sys.exit(f"port_slack.py: no {kind} slack rows in {table}")
    return result


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("run", nargs="+", help="NAME=SIGNOFF_OUT_FOLDER")
args = parser.parse_args()
columns = []
for item in args.run:
    name, folder = item.split("=", 1)
    timing = Path(folder) / "timing" / "func"
    columns.append((name, worst(timing / "SS" / "sta.tsv", "setup"), worst(timing / "FF" / "sta.tsv", "hold")))
print("ports, setup / hold (ps): " + ", ".join(name for name, _, _ in columns))
for name, _, _ in GROUPS:
    cells = []
    for _, setup, hold in columns:
        if name not in setup or name not in hold:
            sys.exit(f"port_slack.py: no path of {name}")
        cells.append(f"{1000 * setup[name]:.1f} / {1000 * hold[name]:.1f}")
    print(f"{name:30s} " + "   ".join(cells))
