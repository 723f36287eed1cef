#!/usr/bin/env python3
"""Power of one sign-off run by group, by unit and by register, with each macro's access rate."""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("run", type=pathlib.Path, help="a sign-off run's output folder")
parser.add_argument("--registers", type=int, default=12, help="register groups to list")
args = parser.parse_args()

report = json.loads((args.run / "report.json").read_text())
figures = report.get("figures", {})
instances = args.run / "power" / "instances.tsv"
activity = args.run / "activity" / "activity.tcl"
for path in (instances, activity):
    if not path.is_file():
        sys.exit(f"power_summary: {path} is missing")
if "power_mw" not in figures:
    sys.exit("power_summary: the run has no power figure")

# groups as sign-off gives them
print(f"run {args.run}, {report.get('name')}, workload {figures['workload_ns']:.0f} ns")
for key in ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
            "combinational_power_mw", "leakage_power_mw"):
    print(f"  {key:24s} {figures[key]:8.2f}")


def kind(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    return "other"


# units and registers from the per-instance table
units = collections.defaultdict(lambda: collections.Counter())
registers = collections.defaultdict(lambda: [0, 0.0])
total = 0.0
with instances.open() as file:
    for row in csv.DictReader(file, delimiter="\t"):
        try:
            watts = float(row["total_w"])
        except (KeyError, ValueError):
            sys.exit(f"power_summary: unreadable row in {instances}: {row}")
        total += watts
        name = row["instance"]
        cell_kind = kind(row["cell"])
        parts = name.split(".")
        if len(parts) > 1:
            unit = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
        else:
            # flattened logic, clock tree and repair cells, by the prefix of their names
            prefix = re.match(r"[A-Za-z]+", name)
            unit = f"(top) {prefix.group(0) if prefix else 'logic'}"
        units[unit][cell_kind] += watts
        if cell_kind == "flop":
            group = registers[re.sub(r"\[\d+\]", "", name)]
            group[0] += 1
            group[1] += watts

print(f"\nper-instance table: {total * 1e3:.2f} mW (sign-off adds the macros' stated power to it)")
print(f"  {'unit':34s} {'total':>7s} {'macro':>7s} {'flops':>7s} {'gates':>7s} {'other':>7s}")
for unit, counts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
    cells = [counts[k] * 1e3 for k in ("macro", "flop", "gate", "other")]
    print(f"  {unit:34s} {sum(cells):7.3f} " + " ".join(f"{value:7.3f}" for value in cells))

print(f"\nregister groups (flops, mW)")
for name, (count, watts) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]:
    print(f"  {name:60s} {count:5d} {watts * 1e3:7.3f}")

# access rate: share of the window with ce_in set, from the activity of the macro pin
print("\nmacro access rate (ce_in set)")
rates = 0
for line in activity.read_text().splitlines():
    match = re.match(r'set "::so::activity\((\S+)\.ce_in\)" \{(\S+) (\S+)\}', line)
    if match:
        rates += 1
        print(f"  {match.group(1):50s} {float(match.group(3)) * 100:6.2f} %")
if rates != 12:
    sys.exit(f"power_summary: {rates} macro ce_in pins in the activity, expected 12")
