# Picture of a metal fix: the cells dim, the spares that the fix took, and the wires of every
# net that it routed again, coloured by layer
# klayout -zz -r flow/fix_picture.py -rd platform=DIR -rd def_file=DEF -rd nets_file=LIST -rd out_file=PNG

import glob
import re

import pya

LAYER_COLORS = {
    "M1": "#808080", "M2": "#4363d8", "M3": "#3cb44b", "M4": "#ffe119",
    "M5": "#f58231", "M6": "#e6194b", "M7": "#f032e6",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


platform = globals()["platform"]
sizes = lef_sizes(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")
                  + [platform + "/lef/fakeram_256x128.lef", platform + "/lef/fakeram7_64x256.lef"])
text = open(globals()["def_file"]).read()
touched = set(open(globals()["nets_file"]).read().split())
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("fix")
layers = {}


def layer_of(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


top.shapes(layer_of("outline")).insert(pya.Box(*die))
layer_of("cell")
layer_of("macro")

# Cells, with the spares on the touched nets picked out
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
used = set()
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
wires = {}
for entry in nets.split(";\n"):
    match = re.match(r"\s*-\s+(\S+)", entry)
    if not match or match.group(1).replace("\\", "") not in touched:
        continue
    # Every gate that the fix takes drives a net of its own (fix1_*), and each flip-flop's D is one
    if match.group(1).startswith("fix1_"):
        for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if inst.startswith("spare") and "_tie_" not in inst:
                used.add(inst)
    wires[match.group(1)] = entry
for entry in components.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master.startswith(("TAPCELL", "FILLER")) or master not in sizes:
        continue
    width, height = sizes[master]
    w, h = int(round(width * dbu)), int(round(height * dbu))
    key = "macro" if master.startswith("fakeram") else "spare" if name in used else "cell"
    top.shapes(layer_of(key)).insert(pya.Box(int(x), int(y), int(x) + w, int(y) + h))

# Wires of the touched nets, each segment a box of its layer
half = int(0.12 * dbu)
for entry in wires.values():
    for path in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
        words = path.split()
        if not words or words[0] not in LAYER_COLORS:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            box = pya.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            top.shapes(layer_of(words[0])).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
colors = {"outline": "#ffffff", "cell": "#383838", "macro": "#606060", "spare": "#00ffff"}
colors.update(LAYER_COLORS)
for key, layer in layers.items():
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    props.fill_color = int(colors[key][1:], 16)
    props.frame_color = int(colors[key][1:], 16)
    props.dither_pattern = 1 if key == "outline" else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.max_hier()
view.save_image(globals()["out_file"], 900, 660)
print(f"fix picture: {len(wires)} nets, {len(used)} spares")
