#!/usr/bin/env python3
"""The patched DEF of a metal fix with the named nets' entries taken from the DEF in which they
were routed. Both DEFs come from the same patched layout, so each named net must be in both, with
the same connections; every other line of the patched DEF is kept as it is."""

import argparse
import re
import sys


def net_entries(text, path):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"splice_nets.py: no NETS section in {path}")
    entries = {}
    for entry in re.findall(r"^ *- .*?;\n", match.group(1), re.S | re.M):
        entries[entry.split()[1]] = entry
    return match, entries


def connections(entry):
    return re.findall(r"\( *(\S+) +(\S+) *\)", entry.split("+")[0])


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True, help="one net name a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

patched = open(args.patched).read()
routed = open(args.routed).read()
names = [line.strip() for line in open(args.nets) if line.strip()]
if not names:
    sys.exit("splice_nets.py: no nets named")
section, patched_nets = net_entries(patched, args.patched)
_, routed_nets = net_entries(routed, args.routed)

body = section.group(1)
unrouted = []
for name in names:
    # DEF escapes the brackets of a bus bit
    key = name if name in patched_nets else name.replace("[", "\\[").replace("]", "\\]")
    if key not in patched_nets or key not in routed_nets:
        sys.exit(f"splice_nets.py: net {name} is not in both DEFs")
    old, new = patched_nets[key], routed_nets[key]
    if connections(old) != connections(new):
        sys.exit(f"splice_nets.py: net {name} has other connections in {args.routed}")
    if "ROUTED" not in new and len(connections(new)) > 1:
        unrouted.append(name)
    body = body.replace(old, new, 1)
if unrouted:
    sys.exit(f"splice_nets.py: {len(unrouted)} nets left unrouted, first {unrouted[0]}")
with open(args.out, "w") as out:
    out.write(patched[: section.start(1)] + body + patched[section.end(1):])
print(f"spliced {len(names)} nets into {args.out}")
