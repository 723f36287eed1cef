# GDS of the final DEF, with the cells' own layout
#
# Run as: klayout -zz -r flow/stream_gds.py -rd platform=DIR -rd def_file=DEF -rd out_file=GDS

import os
import sys

import pya

tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_dir = os.path.join(platform, "lef")
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
macro_names = {"fakeram_256x128", "fakeram7_64x256"}

# DEF with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, so they are given here in
# full. Without the technology LEF the signal vias would be dropped with only a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(lef_dir, f"{name}.lef") for name in sorted(macro_names)]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Cell layouts in place of the LEF views
library_cells = {}
libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        library_cells.setdefault(cell.name, cell)

replaced = 0
missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.name in library_cells:
        cell.clear()
        cell.copy_tree(library_cells[cell.name])
        replaced += 1
    elif "_ASAP7_75t_" in cell.name:
        missing.append(cell.name)

if missing:
    print(f"no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)
# The macros have no layout in the kit and stay empty cells, which sign-off takes as black boxes
# with their LEF pins. Drawing those pins into the GDS put them under the M4 spacing rule.
print(f"{replaced} cells take their layout from {len(gds_files)} libraries; the macros stay empty")

layout.write(out_file)
print(f"wrote {out_file}")
