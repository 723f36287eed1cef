#!/usr/bin/env python3
"""Wires and vias that differ between two routed DEFs of one design, by layer and by net."""

import argparse
import re
import sys
from collections import Counter

VIA_LAYERS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6",
              "VIA78": "V7", "VIA89": "V8"}


def statements(path):
    """Each net's wiring as a Counter of (layer, statement), for regular and special nets."""
    text = open(path).read()
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            sys.exit(f"layer_diff.py: no {section} in {path}")
        for entry in match.group(1).split(";\n"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            wiring = Counter()
            for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", entry)[1:]:
                words = statement.split()
                if not words:
                    continue
                layer = words[0]
                text_form = " ".join(words)
                wiring[(layer, text_form)] += 1
                via = words[-1] if words[-1] != ";" else words[-2]
                if via in VIA_LAYERS:
                    wiring[(VIA_LAYERS[via], text_form)] += 1
                elif re.match(r"via(\d)_", via):
                    cut = re.match(r"via(\d)_", via).group(1)
                    wiring[("V" + cut, text_form)] += 1
            nets[(section, head.group(1))] = wiring
    return nets


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--nets", help="write the names of the nets whose wiring differs here")
args = parser.parse_args()

before, after = statements(args.before), statements(args.after)
layers = Counter()
changed = []
for key in sorted(set(before) | set(after)):
    old, new = before.get(key, Counter()), after.get(key, Counter())
    if old == new:
        continue
    changed.append(key)
    for layer, _ in (old - new) + (new - old):
        layers[layer] += 1
order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
print(f"nets with changed wiring: {len(changed)} "
      f"({sum(1 for section, _ in changed if section == 'SPECIALNETS')} special)")
print("layer  statements changed")
for layer in order + sorted(set(layers) - set(order)):
    print(f"{layer:6s} {layers.get(layer, 0):8d}")
print("unchanged layers: " + " ".join(layer for layer in order if not layers.get(layer)))
if args.nets:
    with open(args.nets, "w") as out:
        out.write("\n".join(name for _, name in changed) + "\n")
