#!/usr/bin/env python3
"""Cell area of a flat netlist by unit, each gate counted with the registers that it feeds."""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
DEPTH = 2

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", type=Path)
parser.add_argument("--lef", type=Path, nargs="+", required=True)
parser.add_argument("--depth", type=int, default=DEPTH, help="hierarchy levels of a unit's name")
args = parser.parse_args()

# Cell sizes
size = {}
for lef in args.lef:
    master = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            size[master] = float(words[1]) * float(words[3])
            master = None

# Instances and their nets
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
pin_pattern = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
cells = {}
drivers = {}
inputs = defaultdict(list)
current = None
for line in args.netlist.read_text().splitlines():
    match = instance_pattern.match(line)
    if match:
        master, name = match.groups()
        if master not in size:
            sys.exit(f"unit_area: no size for {master} ({name})")
        current = name.lstrip("\\")
        cells[current] = master
        continue
    if current is None:
        continue
    match = pin_pattern.match(line)
    if match:
        pin, net = match.groups()
        net = net.strip()
        if pin in OUTPUT_PINS:
            drivers[net] = current
        else:
            inputs[current].append(net)
    elif line.strip() == ");":
        current = None

if not cells:
    sys.exit("unit_area: no instances read")


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    return ".".join(parts[:min(args.depth, len(parts) - 1)])


# Named cells (registers, clock gates, macros) belong to their own unit. Every other gate goes
# to the unit of the first named cell, in name order, whose input cone reaches it.
named = sorted(name for name in cells if "." in name or not name.startswith("_"))
owner = {name: unit_of(name) for name in named}
for start in named:
    queue = deque(inputs[start])
    while queue:
        driver = drivers.get(queue.popleft())
        if driver is None or driver in owner:
            continue
        owner[driver] = owner[start]
        queue.extend(inputs[driver])

area = defaultdict(float)
count = defaultdict(int)
for name, master in cells.items():
    if master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")):
        continue
    unit = owner.get(name, "unreached")
    area[unit] += size[master]
    count[unit] += 1

print(f"{'unit':28s} {'cells':>8s} {'area um2':>10s}")
for unit in sorted(area):
    print(f"{unit:28s} {count[unit]:8d} {area[unit]:10.1f}")
print(f"{'total':28s} {sum(count.values()):8d} {sum(area.values()):10.1f}")
