#!/usr/bin/env python3
"""Late endpoints by class from flow/path_classes.tcl: count, worst slack, and where the worst
path's time goes (logic depth, cell and wire delay, largest fanout)."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import path_summary  # noqa: E402
from path_summary import OUTPUT_PINS, numbers, split_paths  # noqa: E402

# With the fanout column, output lines begin with a whole number.
POINT = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)+)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
path_summary.POINT = POINT


def path_figures(path):
    points = path["points"]
    start = next((i for i, point in enumerate(points) if point[0] == path["start"] or point[0].startswith(path["start"] + "/")), None)
    if start is None:
        raise SystemExit(f"start {path['start']} not among the points")
    data = points[start + 1:] if "/" in points[start][0] else points[start:]
    cells = wires = 0.0
    stages = 0
    for pin, cell, delay, time in data[1:]:
        name = pin.rsplit("/", 1)[-1]
        if "/" in pin and (name in OUTPUT_PINS or name.startswith("rd_out")):
            cells += delay
            stages += 1
        else:
            wires += delay
    return stages, cells, wires


def fanouts(text):
    """Largest fanout on each path, in report order, from the output lines' first column."""
    result = []
    for block in re.split(r"\n(?=Startpoint:)", text):
        if not block.startswith("Startpoint:"):
            continue
        largest = 0
        for line in block.splitlines():
            match = POINT.match(line)
            if match and len(numbers(match["numbers"])) == 3:
                largest = max(largest, int(numbers(match["numbers"])[0]))
        result.append(largest)
    return result


def main(stem):
    listing = Path(stem + ".list").read_text().splitlines()
    text = Path(stem + ".rpt").read_text()
    paths = split_paths(text, stem + ".rpt")
    largest = fanouts(text)
    by_end = {}
    for path, fanout in zip(paths, largest):
        if path["end"] not in by_end or path["slack"] < by_end[path["end"]][0]["slack"]:
            by_end[path["end"]] = (path, fanout)
    print(listing[0])
    print(f"{'failing':>7} {'< margin':>8} {'worst':>7} {'stages':>6} {'cells':>7} {'wires':>7} {'fanout':>6}  class (worst start)")
    rows = []
    for line in listing[1:]:
        words = line.split()
        if len(words) != 5:
            raise SystemExit(f"{stem}.list: unread line: {line}")
        name, failing, near, worst, end = words[0], int(words[1]), int(words[2]), float(words[3]), words[4]
        owner = [key for key in by_end if end == key or end.startswith(key + "/")]
        if len(owner) != 1:
            raise SystemExit(f"{stem}.rpt: no single path to {end}")
        path, fanout = by_end[owner[0]]
        if abs(path["slack"] - worst) > 0.06:
            raise SystemExit(f"{stem}.rpt: slack {path['slack']} to {end}, listed {worst}")
        stages, cells, wires = path_figures(path)
        rows.append((worst, f"{failing:7d} {near:8d} {worst:7.1f} {stages:6d} {cells:7.1f} {wires:7.1f} {fanout:6d}  {name} ({path['start']})"))
    for worst, row in sorted(rows):
        print(row)
    print(f"{sum(int(line.split()[1]) for line in listing[1:])} failing endpoints in {len(rows)} classes")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: path_classes.py STEM (STEM.list and STEM.rpt from flow/path_classes.tcl)")
    main(sys.argv[1])
