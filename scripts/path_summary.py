#!/usr/bin/env python3
"""Summarize path reports of flow/paths.tcl: where each path's time goes."""

import re
import sys
from pathlib import Path

# A fanout column, where a report has one, is a whole number.
POINT = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)+)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
MACROS = ("fakeram",)


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def is_output(pin, cell):
    name = pin.rsplit("/", 1)[-1]
    if "/" not in pin:
        return cell == "in"
    return name in OUTPUT_PINS or (cell.startswith(MACROS) and name.startswith("rd_out"))


def numbers(text):
    return [float(value) for value in text.split()]


def parse_path(lines, name):
    path = {"start": None, "end": None, "points": [], "clock_points": [], "required": []}
    section = "arrival"
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif "data arrival time" in line and section == "arrival":
            section = "required"
        elif "slack (" in line:
            path["slack"] = numbers(line.split("slack")[0])[-1]
        elif section == "required":
            path["required"].append(line)
        else:
            match = POINT.match(line)
            if match:
                values = numbers(match["numbers"])
                path["points"].append((match["pin"], match["cell"], values[-2], values[-1]))
    if path["start"] is None or path["end"] is None or "slack" not in path:
        raise SystemExit(f"{name}: a path without start, end or slack")
    return path


def split_paths(text, name):
    blocks = re.split(r"\n(?=Startpoint:)", text)
    return [parse_path(block.splitlines(), name) for block in blocks if block.startswith("Startpoint:")]


def required_value(path, label):
    for line in path["required"]:
        if label in line:
            return numbers(line.split(label)[0])[0]
    return 0.0


def breakdown(path, name):
    points = path["points"]
    # The launch clock ends at the start's clock pin; a port starts its path at once.
    start = 0
    for index, (pin, cell, delay, time) in enumerate(points):
        if pin.startswith(path["start"] + "/") or pin == path["start"]:
            start = index
            break
    else:
        raise SystemExit(f"{name}: start {path['start']} not among the points")
    launch = points[start][3] if "/" in points[start][0] else 0.0
    data = points[start + 1:] if "/" in points[start][0] else points[start:]
    if not data or not (data[-1][0].startswith(path["end"] + "/") or data[-1][0] == path["end"]):
        raise SystemExit(f"{name}: end {path['end']} is not the last point")
    arc = data[0]
    cells = wires = 0.0
    # With input pins shown, an output point carries its cell's arc and an input point or an
    # output port the wire before it.
    for pin, cell, delay, time in data[1:]:
        if is_output(pin, cell):
            cells += delay
        else:
            wires += delay
    # The capture clock ends at the end's clock pin, or for a port at the register pin that its
    # budget refers to: the last point of the required time.
    capture = 0.0
    for line in path["required"]:
        match = POINT.match(line)
        if match:
            capture = numbers(match["numbers"])[-1]
    period = 0.0
    for line in path["required"]:
        if re.search(r"clock \S+ \((rise|fall) edge\)", line):
            period = numbers(line.split("clock")[0])[-1] if numbers(line.split("clock")[0]) else 0.0
            break
    return {
        "launch": launch,
        "arc": arc,
        "macro": any(arc[1].startswith(prefix) for prefix in MACROS),
        "cells": cells,
        "wires": wires,
        "stages": sum(1 for pin, cell, delay, time in data[1:] if is_output(pin, cell) and "/" in pin),
        "capture": capture - period if capture else 0.0,
        "check": required_value(path, "library setup time") or required_value(path, "library hold time"),
        "uncertainty": required_value(path, "clock uncertainty"),
    }


def derates(report):
    file = Path(report).with_suffix(".derate")
    slack = {}
    plain = {}
    for line in file.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[2] == "no_derate":
            plain[words[0]] = float(words[1])
        elif len(words) == 2:
            slack[words[0]] = float(words[1])
        else:
            raise SystemExit(f"{file}: unread line: {line}")
    return slack, plain


def main(reports):
    for report in reports:
        text = Path(report).read_text()
        title = text.splitlines()[0]
        slack, plain = derates(report)
        # A report to one end lists a path for each path group: keep the one that find_timing_paths
        # took, whose slack the derate file holds.
        paths = []
        for path in split_paths(text, report):
            keys = [key for key in slack if key == path["end"] or key.startswith(path["end"] + "/")]
            if len(keys) == 1 and abs(slack[keys[0]] - path["slack"]) < 0.06:
                paths.append(path)
        if len(paths) != len(slack):
            raise SystemExit(f"{report}: {len(paths)} reported paths match the {len(slack)} worst ends")
        print(title)
        print(f"{'slack':>7} {'launch':>7} {'capture':>7} {'clk>out':>7} {'cells':>7} {'wires':>7} {'stages':>6} {'derate':>7}  endpoint (start)")
        for path in paths:
            parts = breakdown(path, report)
            end = path["end"]
            keys = [key for key in slack if key == end or key.startswith(end + "/")]
            if len(keys) != 1 or keys[0] not in plain:
                raise SystemExit(f"{report}: no derate figures for {end}")
            cost = plain[keys[0]] - slack[keys[0]]
            arc = f"{parts['arc'][2]:.1f}" + ("m" if parts["macro"] else "")
            print(f"{path['slack']:7.1f} {parts['launch']:7.1f} {parts['capture']:7.1f} {arc:>7} {parts['cells']:7.1f} "
                  f"{parts['wires']:7.1f} {parts['stages']:6d} {cost:7.1f}  {end} ({path['start']})")
        worst = paths[0]
        print(f"worst path, {breakdown(worst, report)['stages']} stages: point, cell, delay, time")
        for pin, cell, delay, time in worst["points"]:
            print(f"  {pin:60s} {cell:28s} {delay:7.1f} {time:7.1f}")
        gates(report)
        print()


def gates(report):
    """Worst enable check of the macro clock gates and of the register clock gates."""
    file = Path(report).with_suffix(".gates")
    kinds = {"macro": [], "register": []}
    for line in file.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f"{file}: unread line: {line}")
        if words[1] == "unconstrained":
            raise SystemExit(f"{file}: the enable of {words[0]} is unconstrained")
        kind = "macro" if ".u_sram." in words[0] or "_mem." in words[0] else "register"
        kinds[kind].append((float(words[1]), words[0]))
    for kind, values in kinds.items():
        if not values:
            raise SystemExit(f"{file}: no {kind} clock gates")
        slack, name = min(values)
        print(f"clock gate enables, {len(values)} {kind} gates: worst {slack:.1f} at {name}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: path_summary.py REPORT.rpt ...")
    main(sys.argv[1:])
