#!/usr/bin/env python3
"""Port timing of a revision's Liberty view in a small top against the flat sign-off timing."""

# Each port's worst setup slack in the top must lie within the tolerance of the sign-off's
# slack for that port (integration notes, Hand-off views). The top takes the sign-off's own port
# delays, loads and driving cells from its timing table, with the delays moved from the register
# clock pin that they refer to onto the ideal clock at the port.

import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, help="the block's Liberty view at the corner")
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--netlist", required=True, help="the block's netlist, for its port list")
parser.add_argument("--table", required=True, help="sta.tsv of the sign-off's timing at the corner, func mode")
parser.add_argument("--kit-lib", required=True, help="kit library that holds the driving cell")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ns")
parser.add_argument("--work", required=True)
parser.add_argument("--openroad", default="openroad")
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def stop(text):
    print("FAIL " + text)
    print("views timing check: failed")
    sys.exit(1)


# Sign-off's table: clocks, the reference latency of each clock, port constraints, port slacks
clocks, reference, sdc, flat = {}, {}, [], {}
for line in Path(args.table).read_text().splitlines():
    field = line.split("\t")
    if field[0] == "clock":
        clocks[field[1]] = float(field[2])
    elif field[0] == "reference":
        reference[field[1]] = float(field[3])
    elif field[0] == "sdc":
        sdc.append(field[1:])
    elif field[0] == "slack" and field[1] == "max" and field[2] in ("setup", "output setup"):
        port = field[6] if field[2] == "setup" else field[5]
        slack = float(field[4])
        if "/" not in port:
            flat[port] = min(slack, flat.get(port, slack))
if not clocks or not reference or not flat:
    stop(f"no clocks, reference latencies or port slacks in {args.table}")


def objects(word):
    kinds = {name.split(":", 1)[0] for name in word.split()}
    if len(kinds) != 1 or not kinds <= {"ports", "clocks"}:
        stop(f"constraint on {word} in {args.table}, which the top cannot carry")
    return kinds.pop(), [name.split(":", 1)[1] for name in word.split()]


# Constraints of the top, in the views' units (ps and fF), from the table's ns and fF
PS = 1000.0
lines = []
for field in sdc:
    command = field[0]
    if command == "create_clock":
        lines.append(f"create_clock -name {field[2]} -period {float(field[4]) * PS:.3f} [get_ports {field[5].split(':')[1]}]")
    elif command == "set_clock_uncertainty":
        lines.append(f"set_clock_uncertainty {field[1]} {float(field[2]) * PS:.3f} [get_clocks {field[3]}]")
    elif command in ("set_input_delay", "set_output_delay"):
        value = float(field[1])
        options = field[2:-1]
        clock = objects(options[options.index("-clock") + 1])[1][0]
        if "-reference_pin" in options:
            at = options.index("-reference_pin")
            del options[at:at + 2]
            # Delays that count from a register's clock arrival count from the ideal edge here.
            value += reference[clock] if command == "set_input_delay" else -reference[clock]
        options[options.index("-clock") + 1] = clock
        ports = " ".join(objects(field[-1])[1])
        lines.append(f"{command} {value * PS:.3f} {' '.join(options)} [get_ports {{{ports}}}]")
    elif command == "set_load":
        lines.append(f"set_load {' '.join(field[1:-1])} [get_ports {{{' '.join(objects(field[-1])[1])}}}]")
    elif command == "set_driving_cell":
        options = field[1:-1]
        for flag in ("-input_transition_rise", "-input_transition_fall"):
            if flag in options:
                at = options.index(flag) + 1
                options[at] = f"{float(options[at]) * PS:.3f}"
        lines.append(f"set_driving_cell {' '.join(options)} [get_ports {{{' '.join(objects(field[-1])[1])}}}]")
    elif command == "set_case_analysis":
        lines.append(f"set_case_analysis {field[1]} [get_ports {{{' '.join(objects(field[-1])[1])}}}]")
    elif command in ("set_max_delay", "set_false_path"):
        words = []
        for word in field[1:]:
            if re.fullmatch(r"-?\d+\.\d+", word):
                words.append(f"{float(word) * PS:.3f}")
            elif ":" in word:
                kind, names = objects(word)
                words.append(f"[get_{kind} {{{' '.join(names)}}}]")
            else:
                words.append(word)
        lines.append(f"{command} {' '.join(words)}")
    elif command in ("set_propagated_clock", "set_timing_derate"):
        continue
    else:
        stop(f"constraint {command} in {args.table} is not carried to the top")
(work / "top.sdc").write_text("\n".join(lines) + "\n")

# The top: the block's ports straight through to one instance
netlist = Path(args.netlist).read_text()
header = re.search(r"module lewisia_zre \((.*?)\);(.*?)\n\s*(wire|[A-Z])", netlist, re.S)
if not header:
    stop(f"no module header in {args.netlist}")
declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", header.group(2), re.M)
if not declarations:
    stop(f"no port declarations in {args.netlist}")
names = [name for _, _, name in declarations]
top = ["module lewisia_zre_top (" + ", ".join(names) + ");"]
top += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
top.append("  lewisia_zre u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
top.append("endmodule")
(work / "top.v").write_text("\n".join(top) + "\n")

# Ports under a delay limit (the asynchronous resets) have no arc to a clock in the view, so
# the top cannot time them as sign-off does. They are named and left out.
limited = set()
for field in sdc:
    if field[0] == "set_max_delay" and "-from" in field:
        word = field[field.index("-from") + 1]
        limited.update(name.split(":", 1)[1] for name in word.split() if name.startswith("ports:"))
for port in sorted(limited & set(flat)):
    print(f"skip {port}: under a delay limit, which the view does not carry")

# Slack of each port in the top
ports = sorted(set(flat) - limited)
script = f"""
read_lef {args.tech_lef}
read_lef {args.lef}
read_liberty {args.kit_lib}
read_liberty {args.lib}
read_verilog {work / 'top.v'}
link_design lewisia_zre_top
read_sdc {work / 'top.sdc'}
set_propagated_clock [all_clocks]
set out [open {work / 'top_slack.txt'} w]
foreach name {{{' '.join('{' + port + '}' for port in ports)}}} {{
  set port [get_ports $name]
  set direction [get_property $port direction]
  set option [expr {{$direction eq "input" ? "-from" : "-to"}}]
  set path [lindex [find_timing_paths -path_delay max $option $port] 0]
  puts $out "$name [expr {{$path eq "" ? "none" : [get_property $path slack]}}]"
}}
close $out
"""
(work / "top.tcl").write_text(script)
run = subprocess.run([args.openroad, "-no_splash", "-exit", str(work / "top.tcl")], capture_output=True, text=True)
(work / "top.log").write_text(run.stdout + run.stderr)
if run.returncode != 0 or not (work / "top_slack.txt").exists():
    stop(f"the top did not time (see {work / 'top.log'})")

model = {}
for line in (work / "top_slack.txt").read_text().splitlines():
    name, value = line.split()
    model[name] = None if value == "none" else float(value) / PS

failures = []
worst = 0.0
differences = []
for port in ports:
    if model.get(port) is None:
        failures.append(f"{port}: no path in the top, {flat[port]:.4f} ns in sign-off")
        continue
    difference = model[port] - flat[port]
    differences.append((difference, port))
    worst = max(worst, abs(difference))
    if abs(difference) > args.tolerance:
        failures.append(f"{port}: {model[port]:.4f} ns in the top, {flat[port]:.4f} ns in sign-off")
if differences:
    low, high = min(differences), max(differences)
    print(f"     top minus sign-off: {low[0] * 1000:+.1f} ps ({low[1]}) to {high[0] * 1000:+.1f} ps ({high[1]})")
for text in failures[:10]:
    print("FAIL " + text)
if len(failures) > 10:
    print(f"FAIL and {len(failures) - 10} more ports")
print(f"{'ok  ' if not failures else 'FAIL'} {len(ports) - len(failures)} of {len(ports)} ports within "
      f"{args.tolerance * 1000:.0f} ps of sign-off, largest difference {worst * 1000:.1f} ps")
print("views timing check: " + ("passed" if not failures else "failed"))
sys.exit(1 if failures else 0)
