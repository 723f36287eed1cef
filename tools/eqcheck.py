#!/usr/bin/env python3
"""Prove a gate netlist of lewisia_zre equal to the RTL with eqcheck."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# Physical cells without Liberty views that a layout netlist may hold
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|FILLERxp|DECAP)\w*\s+\S+\s*\([^;]*\);\s*$", re.M)


def strip_ports(text, top, ports):
    """The netlist's top without the given output ports, which become plain wires."""
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        sys.exit(f"eqcheck.py: no module {top} in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";")
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header = re.sub(rf",\s*\\?{port}\b\s*(?=[,)])|\\?{port}\b\s*,\s*", "", header, count=1)
        rest = re.sub(rf"\boutput\b([^;]*)\b{port}\s*;", rf"wire\1{port};", rest, count=1)
    return text[:start.start()] + header + rest + text[end:]


def rename_registers(text, map_file, synthesized):
    """The netlist with each spare flip-flop of a metal fix under its register's synthesized name.

    eqcheck pairs registers by the names of the synthesis stages, and a spare keeps the name that
    the layout gave it, so the map from the fix's own records is applied before the proof.
    """
    if not synthesized:
        sys.exit("eqcheck.py: --rename needs --rename-in")
    names = re.findall(r"^\s*\w+\s+\\(\S+)\s*\(", Path(synthesized).read_text(), re.M)
    for line in Path(map_file).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        instance, register = line.split()
        targets = [name for name in names if name.startswith(register + "$")]
        if len(targets) != 1:
            sys.exit(f"eqcheck.py: {register} matches {len(targets)} registers of {synthesized}")
        text, count = re.subn(rf"(?<=\s){re.escape(instance)}(?=\s*\()", lambda _: f"\\{targets[0]} ", text)
        if count != 1:
            sys.exit(f"eqcheck.py: {instance} found {count} times in the netlist")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--dir", required=True, help="run folder, made and emptied here")
    parser.add_argument("--stages", help="the synthesis stages of this RTL, as hints")
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the proof")
    parser.add_argument("--remove-port", action="append", default=[], help="an output that scan insertion rewires")
    parser.add_argument("--rename", help="register map of a metal fix: netlist instance, RTL register, a pair a line")
    parser.add_argument("--rename-in", help="the synthesized netlist, whose register names the map resolves to")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600", help="time budget in seconds")
    parser.add_argument("--synth", default="gatesyn", help="command that runs gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck", help="command that runs eqcheck")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder, so it runs in the
    # resolved folder with its inputs one level down.
    run = Path(args.dir).resolve()
    if run.exists():
        shutil.rmtree(run)
    inputs = run / "in"
    inputs.mkdir(parents=True)
    root = Path.cwd()

    # Reference
    reference = [*shlex.split(args.synth), "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
                 "--findings", str(run / "ref.findings"), "--threads", args.threads]
    for lib in args.lib:
        reference += ["--lib", lib]
    for param in args.param:
        reference += ["-G", param]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    reference += args.rtl
    with open(run / "ref.log", "w") as log:
        if subprocess.run(reference, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"eqcheck.py: the reference failed, see {run / 'ref.log'}")

    # Candidate
    text = Path(args.netlist).read_text()
    text = PHYSICAL.sub("", text)
    text = strip_ports(text, args.top, args.remove_port)
    if args.rename:
        text = rename_registers(text, args.rename, args.rename_in)
    (inputs / "net.v").write_text(text)

    hints = []
    if args.stages:
        shutil.copytree(Path(args.stages).resolve(), inputs / "stages")
        hints = ["in/stages"]

    # An x that the findings name lets the netlist take any value there.
    kinds = {line.split()[0] for line in (run / "ref.findings").read_text().splitlines() if line.strip()}
    open_values = {"x", "undriven", "full_case", "parallel_case"} & kinds
    golden_x = "dont_care" if open_values else "free"

    held = dict(item.split("=", 1) for item in args.hold)
    job = [
        f"input_paths:",
        f"  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(str(Path(lib).resolve()) for lib in args.lib)}",
        f"mode: replace",
        f"golden_x: {golden_x}",
        f"coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
        f"hints: {yaml_list(hints)}",
        f"report_json: report.json",
        f"log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    # With two clocks the glitch and crossing rules can't hold, so they are left to sign-off.
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if held:
        job.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in held.items()) + "}")
    (run / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run([*shlex.split(args.eqcheck), "--config", "job.yaml"], cwd=run)
    verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
    print(f"eqcheck {args.netlist}: {verdict}")
    (run / "verdict").write_text(verdict + "\n")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
