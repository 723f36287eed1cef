#!/usr/bin/env python3
"""Read-back of a revision's abstract and GDS against its final layout and the other revision."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--other", help="the other revision's abstract")
parser.add_argument("--pins", help="the pin assignment table")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"FAIL no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, tuple(round(float(v) * 1000) for v in words[1:5])))
        if not shapes:
            sys.exit(f"FAIL pin {name} of {path} has no shape")
        pins[name] = shapes
    if not pins:
        sys.exit(f"FAIL no pins in {path}")
    return tuple(round(float(v) * 1000) for v in size.groups()), pins


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if units != 1000:
        sys.exit(f"FAIL {path} has {units} units a micron, 1000 expected")
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    unfixed = []
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$",
                          entry.strip())
        if not shape:
            sys.exit(f"FAIL unread pin entry in {path}: {entry.strip()[:80]}")
        layer, x0, y0, x1, y1, status, x, y = shape.groups()
        if status != "FIXED":
            unfixed.append(name.group(1))
        x0, y0, x1, y1, x, y = (int(v) for v in (x0, y0, x1, y1, x, y))
        pins[name.group(1)] = {(layer, (x + x0 - die[0], y + y0 - die[1], x + x1 - die[0], y + y1 - die[1]))}
    return die, pins, unfixed


def edge(box, width, height):
    x0, y0, x1, y1 = box
    sides = {"west": x0 <= 0, "east": x1 >= width, "south": y0 <= 0, "north": y1 >= height}
    on = [side for side, hit in sides.items() if hit]
    return on[0] if len(on) == 1 else None


size, lef_pins = read_lef(args.lef)
die, def_pins, unfixed = read_def(args.def_file)
width, height = die[2] - die[0], die[3] - die[1]

# The floorplan fixes every pin, so no stage may leave one movable
if unfixed:
    fail(f"{len(unfixed)} pins of the final layout are not FIXED, such as {unfixed[:3]}")
else:
    print(f"ok   all {len(def_pins)} signal pins of the final layout are FIXED")

# Abstract against the final layout
if size != (width, height):
    fail(f"abstract size {size} nm, die {width} x {height} nm")
else:
    print(f"ok   abstract {size[0] / 1000:g} x {size[1] / 1000:g} um, the die of the final DEF")
signal_pins = {name: shapes for name, shapes in lef_pins.items() if name not in ("VDD", "VSS")}
for name in sorted(set(def_pins) | set(signal_pins)):
    if name not in signal_pins:
        fail(f"pin {name} of the final DEF is not in the abstract")
    elif name not in def_pins:
        fail(f"pin {name} of the abstract is not in the final DEF")
    elif signal_pins[name] != def_pins[name]:
        fail(f"pin {name}: abstract {sorted(signal_pins[name])}, final DEF {sorted(def_pins[name])}")
    else:
        (layer, box), = def_pins[name]
        if edge(box, width, height) is None:
            fail(f"pin {name} on {layer} at {box} is on no single edge of the die")
if not any(text.startswith("pin ") for text in failures):
    sides = {}
    for name, shapes in def_pins.items():
        (layer, box), = shapes
        sides[edge(box, width, height)] = sides.get(edge(box, width, height), 0) + 1
    print(f"ok   {len(def_pins)} signal pins in the abstract with the edge, layer and shape of the final DEF "
          f"({', '.join(f'{count} {side}' for side, count in sorted(sides.items()))})")
for rail in ("VDD", "VSS"):
    if rail not in lef_pins:
        fail(f"no {rail} pin in the abstract")

# GDS top cell against the die
layout = kdb.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {args.gds}")
else:
    box = tops[0].bbox()
    scale = layout.dbu * 1000
    gds_box = [round(v * scale) for v in (box.left, box.bottom, box.right, box.top)]
    if gds_box != die:
        fail(f"GDS top cell {tops[0].name} spans {gds_box} nm, die {die} nm")
    else:
        print(f"ok   GDS top cell {tops[0].name} spans the die")

# The two revisions' abstracts
if args.other:
    other_size, other_pins = read_lef(args.other)
    if other_size != size:
        fail(f"abstract size {size} nm, {args.other} {other_size} nm")
    changed = sorted(name for name in set(other_pins) | set(lef_pins) if other_pins.get(name) != lef_pins.get(name))
    if changed:
        shown = ", ".join(changed[:8]) + (f" and {len(changed) - 8} more" if len(changed) > 8 else "")
        fail(f"{len(changed)} pins differ from {args.other}: {shown}")
    if other_size == size and not changed:
        print(f"ok   outline and all {len(lef_pins)} pins equal to {args.other}")

# Every pin against the pin assignment table
if args.pins:
    table = {}
    table_die = None
    for line in Path(args.pins).read_text().splitlines():
        if line.startswith("# die "):
            table_die = [round(float(value) * 1000) for value in line.split()[2:]]
        if line.startswith("#") or line.startswith("pin,"):
            continue
        fields = line.split(",")
        if len(fields) != 8:
            sys.exit(f"FAIL unread line of {args.pins}: {line}")
        name, direction, side, layer = fields[:4]
        table[name] = (side, {(layer, tuple(round(float(value) * 1000) for value in fields[4:]))})
    if not table or table_die is None:
        sys.exit(f"FAIL no pins or no die line in {args.pins}")
    if table_die != [0, 0, *size]:
        fail(f"abstract size {size} nm, die of {args.pins} {table_die} nm")
    moved = []
    for name in sorted(set(table) | set(signal_pins)):
        if name not in signal_pins or name not in table:
            moved.append(f"{name} ({'not in the abstract' if name in table else 'not in the table'})")
        elif signal_pins[name] != table[name][1]:
            moved.append(f"{name} (abstract {sorted(signal_pins[name])}, table {sorted(table[name][1])})")
        elif edge(next(iter(table[name][1]))[1], *size) != table[name][0]:
            moved.append(f"{name} (table gives the {table[name][0]} edge)")
    if moved:
        fail(f"{len(moved)} pins differ from {args.pins}: " + ", ".join(moved[:4])
             + (f" and {len(moved) - 4} more" if len(moved) > 4 else ""))
    else:
        print(f"ok   all {len(table)} signal pins of the abstract where {args.pins} puts them")

print("views check: " + ("passed" if not failures else f"{len(failures)} failures"))
sys.exit(1 if failures else 0)
