#!/usr/bin/env python3
"""Summarize the capture interface reports of flow/capture_report.tcl, one column per layout."""

import argparse
import statistics
import sys
from pathlib import Path


def read_report(path):
    report = {"ports": [], "banks": [], "units": [], "regions": {}}
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or line[0].isspace():
            continue
        kind = fields[0]
        if kind == "port":
            pin, register = fields[1], fields[2]
            slack, distance, wire = float(fields[3]), float(fields[8]), float(fields[10])
            report["ports"].append(dict(pin=pin, register=register, slack=slack, distance=distance, wire=wire))
        elif kind == "bank":
            macro_x, _, worst, _, distance, _, wire, _, control = map(float, fields[2:11])
            report["banks"].append(dict(name=fields[1].split(".")[-1], macro_x=macro_x, worst=worst,
                                        distance=distance, wire=wire, control=control))
        elif kind == "unit":
            report["units"].append(dict(way=fields[1], unit=fields[2], paths=int(fields[3]),
                                        worst=float(fields[4]), endpoint=fields[5]))
        elif kind == "region":
            report["regions"][" ".join(fields[1:-1])] = int(fields[-1])
        elif kind == "registers":
            report["registers"] = int(fields[1].rstrip(","))
            report["centre"] = (float(fields[3]), float(fields[4].rstrip(",")))
        elif kind == "block":
            report["block"] = float(fields[2])
        elif kind == "bus":
            report["bus"] = (float(fields[4]), float(fields[9]), float(fields[11]))
        elif kind == "word":
            report["word"] = line.split("registers ", 1)[1]
    return report


def quartiles(values):
    values = sorted(values)
    if len(values) < 4:
        return " / ".join(f"{value:.1f}" for value in values)
    lower, middle, upper = statistics.quantiles(values, n=4)
    return f"{values[0]:.1f} / {lower:.1f} / {middle:.1f} / {upper:.1f} / {values[-1]:.1f}"


def worst_row(rows, key="slack"):
    return min(rows, key=lambda row: row[key]) if rows else None


def block_rows(setup, hold):
    rows = []
    for label, report in (("setup", setup), ("hold", hold)):
        if report and "block" in report:
            rows.append((f"block {label}, worst (ps)", f"{report['block']:.1f}"))
    return rows


def port_rows(setup, hold):
    rows = []
    if setup and setup["ports"]:
        ports = setup["ports"]
        worst = worst_row(ports)
        data = [row for row in ports if row["pin"].startswith("cap_tdata")]
        control = [row for row in ports if not row["pin"].startswith("cap_tdata")]
        rows += [
            ("cap_* setup, worst (ps)", f"{worst['slack']:.1f} ({worst['pin']})"),
            ("cap_* setup, min / quartiles / max (ps)", quartiles([row["slack"] for row in ports])),
            ("cap_tdata setup, worst (ps)", f"{worst_row(data)['slack']:.1f}" if data else "-"),
            ("cap_tvalid, cap_tuser setup, worst (ps)", f"{worst_row(control)['slack']:.1f}" if control else "-"),
            ("cap_tdata to sample_q, median distance / wire (um)",
             f"{statistics.median(row['distance'] for row in data):.1f} / "
             f"{statistics.median(row['wire'] for row in data):.1f}" if data else "-"),
            ("cap_tvalid, cap_tuser, farthest register distance / wire (um)",
             f"{max(row['distance'] for row in control):.1f} / {max(row['wire'] for row in control):.1f}"
             if control else "-"),
        ]
    if hold and hold["ports"]:
        worst = worst_row(hold["ports"])
        rows += [
            ("cap_* hold, worst (ps)", f"{worst['slack']:.1f} ({worst['pin']})"),
            ("cap_* hold, median (ps)", f"{statistics.median(row['slack'] for row in hold['ports']):.1f}"),
        ]
    return rows


def bank_rows(setup, hold):
    rows = []
    if setup and setup["banks"]:
        banks = sorted(setup["banks"], key=lambda bank: bank["macro_x"])
        worst = worst_row(banks, "worst")
        rows.append(("write data setup, worst (ps)", f"{worst['worst']:.1f} ({worst['name']})"))
        for label, bank in (("westmost", banks[0]), ("eastmost", banks[-1])):
            rows.append((f"write data, {label} bank: worst setup (ps), distance / wire (um)",
                         f"{bank['worst']:.1f}, {bank['distance']:.1f} / {bank['wire']:.1f} ({bank['name']})"))
        if "bus" in setup:
            length, low, high = setup["bus"]
            rows.append(("write bus wires, routed (um), y range (um)", f"{length:.0f}, {low:.1f} to {high:.1f}"))
        control = worst_row(banks, "control")
        rows.append(("write control setup, worst (ps)", f"{control['control']:.1f} ({control['name']})"))
    if hold and hold["banks"]:
        worst = worst_row(hold["banks"], "worst")
        rows.append(("write data hold, worst (ps)", f"{worst['worst']:.1f} ({worst['name']})"))
    return rows


def unit_rows(setup):
    rows = []
    if setup:
        for unit in setup["units"]:
            if unit["way"] == "within":
                rows.append(("within u_capture, setup worst (ps)", f"{unit['worst']:.1f}"))
            elif unit["way"] == "out":
                rows.append((f"u_capture to {unit['unit']}, setup worst (ps)", f"{unit['worst']:.1f}"))
    return rows


def placement_rows(report):
    if not report or "registers" not in report:
        return []
    rows = [
        ("u_capture registers", str(report["registers"])),
        ("u_capture centre (um)", f"{report['centre'][0]:.1f}, {report['centre'][1]:.1f}"),
        ("word register", report.get("word", "-").split(",")[0]),
    ]
    for region, count in report["regions"].items():
        rows.append((f"u_capture registers in {region}", str(count)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+",
                        help="report folders with capture_SS.rpt and capture_FF.rpt, as NAME=FOLDER or FOLDER")
    args = parser.parse_args()

    columns = []
    for entry in args.folders:
        name, _, folder = entry.rpartition("=")
        folder = Path(folder)
        setup = read_report(folder / "capture_SS.rpt")
        hold = read_report(folder / "capture_FF.rpt")
        if setup is None and hold is None:
            sys.exit(f"{folder}: no capture_SS.rpt or capture_FF.rpt")
        rows = (block_rows(setup, hold) + port_rows(setup, hold) + bank_rows(setup, hold) + unit_rows(setup)
                + placement_rows(setup or hold))
        columns.append((name or str(folder), dict(rows), [label for label, _ in rows]))

    labels = []
    for _, _, order in columns:
        labels += [label for label in order if label not in labels]
    width = max(len(label) for label in labels)
    widths = [max([len(name)] + [len(value) for value in values.values()]) for name, values, _ in columns]
    print(f"{'':{width}}  " + "  ".join(f"{name:{size}}" for (name, _, _), size in zip(columns, widths)).rstrip())
    for label in labels:
        cells = [f"{values.get(label, '-'):{size}}" for (_, values, _), size in zip(columns, widths)]
        print(f"{label:{width}}  " + "  ".join(cells).rstrip())


if __name__ == "__main__":
    main()
