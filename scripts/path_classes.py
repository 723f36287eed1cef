#!/usr/bin/env python3
"""Late endpoints by class from flow/path_classes.tcl: count, worst slack, and where the worst
path's time goes (logic depth, cell and wire delay, largest fanout)."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from path_summary import POINT, breakdown, numbers, split_paths  # noqa: E402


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
        parts = breakdown(path, f"{stem}.rpt")
        rows.append((worst, f"{failing:7d} {near:8d} {worst:7.1f} {parts['stages']:6d} {parts['cells']:7.1f} "
                            f"{parts['wires']:7.1f} {fanout:6d}  {name} ({path['start']})"))
    for worst, row in sorted(rows):
        print(row)
    print(f"{sum(int(line.split()[1]) for line in listing[1:])} failing endpoints in {len(rows)} classes")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: path_classes.py STEM (STEM.list and STEM.rpt from flow/path_classes.tcl)")
    main(sys.argv[1])
