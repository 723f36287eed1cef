# Placement picture: macros, pins and cells coloured by unit, from a placed DEF
# klayout -zz -r flow/placement_picture.py -rd platform=DIR -rd def_file=DEF -rd out_file=PNG
# With -rd spares=1 only the spare cells are coloured, the rest grey.

import glob
import re

import pya

UNITS = [
    ("u_capture", "#e6194b"),
    ("u_history", "#3cb44b"),
    ("u_trigger", "#f58231"),
    ("u_channel0.u_correction", "#ffe119"),
    ("u_channel1.u_correction", "#ffe119"),
    ("u_channel0", "#4363d8"),
    ("u_channel1", "#42d4f4"),
    ("u_ring", "#911eb4"),
]
OTHER_COLOR = "#a9a9a9"
SPARE_COLOR = "#ffff00"
SPARES_ONLY = globals().get("spares", "0") == "1"
MACRO_COLOR = "#ffffff"
PIN_COLOR = "#ff00ff"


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


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place and "USE SIGNAL" in entry or (place and "USE CLOCK" in entry):
            pins.append((int(place.group(1)), int(place.group(2))))
    if not cells:
        raise SystemExit("no placed components in " + path)
    return dbu, die, cells, pins


platform = globals()["platform"]
sizes = lef_sizes(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")
                  + [platform + "/lef/fakeram_256x128.lef", platform + "/lef/fakeram7_64x256.lef"])
dbu, die, cells, pins = read_def(globals()["def_file"])

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("placement")
layers = {}


def layer_of(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


outline = layer_of("outline")
layer_of("other")
top.shapes(outline).insert(pya.Box(*die))
for name, master, x, y, orient in cells:
    if master not in sizes:
        raise SystemExit("no LEF size for " + master)
    if master.startswith(("TAPCELL", "FILLER")):
        continue
    width, height = sizes[master]
    w, h = int(round(width * dbu)), int(round(height * dbu))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if master.startswith("fakeram"):
        key = "macro"
    elif name.startswith("spare"):
        key = "spare"
    else:
        key = "other"
        for unit, _ in UNITS:
            if not SPARES_ONLY and name.startswith(unit + "."):
                key = unit
                break
    top.shapes(layer_of(key)).insert(pya.Box(x, y, x + w, y + h))
pin_size = int(1.5 * dbu)
for x, y in pins:
    top.shapes(layer_of("pin")).insert(pya.Box(x - pin_size, y - pin_size, x + pin_size, y + pin_size))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
colors = dict(UNITS)
colors.update({"other": "#505050" if SPARES_ONLY else OTHER_COLOR, "macro": MACRO_COLOR, "pin": PIN_COLOR,
               "outline": "#ffffff", "spare": SPARE_COLOR if SPARES_ONLY else OTHER_COLOR})
for key, layer in layers.items():
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    props.fill_color = int(colors[key][1:], 16)
    props.frame_color = int(colors[key][1:], 16)
    props.dither_pattern = 1 if key in ("macro", "outline") else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.max_hier()
view.save_image(globals()["out_file"], 900, 660)
print("placement picture: %d cells, %d pins, %s" % (len(cells), len(pins), globals()["out_file"]))
