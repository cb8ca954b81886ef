import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["DESIGN_NAME"]
def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]

lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    os.environ.get("LATTICE_MACRO", "fakeram_256x64") + ".lef")]
cell_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# The LEF paths of the platform's .lyt count from the folder of the DEF, so
# they are given here in full. Without the technology LEF the routed vias
# would be lost with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: the DEF holds no cell {design}")

# only the design and what it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# checks
# every standard cell must come from the kit's GDS. The lattice macro has
# no layout in the kit, so it keeps the pins of its LEF.
library = pya.Layout()
for path in cell_files:
    library.read(path)
active = layout.find_layer(1, 0)
failures = []
used = set()
for index in top.called_cells():
    name = layout.cell(index).name
    if "_ASAP7_75t_" in name:
        used.add(name)
        if library.cell(name) is None:
            failures.append(f"{name} is in no cell GDS")
        elif active is None or layout.cell(index).bbox_per_layer(active).empty():
            failures.append(f"{name} has no drawn layout")

# routed vias: each cut layer must hold at least the vias that the DEF's
# signal nets name, the grid's own coming on top
named = {}
with open(def_file) as text:
    in_nets = False
    for line in text:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for lower in re.findall(r"\bVIA([1-8])[2-9]\b", line):
                named[f"V{lower}"] = named.get(f"V{lower}", 0) + 1

cut_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
cuts = {}
for level in range(1, 9):
    name = f"V{level}"
    index = layout.find_layer(cut_layers[name], 0)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells([layout.cell_by_name(cell) for cell in used])
        while not shapes.at_end():
            count += 1
            shapes.next()
    cuts[name] = count
    if count < named.get(name, 0):
        failures.append(f"{name}: {count} cuts in the GDS for {named[name]} routed vias")
print("stream: routed vias " + ", ".join(f"{name} {named.get(name, 0)}" for name in cuts))
print("stream: cuts outside the cells " + ", ".join(f"{name} {count}" for name, count in cuts.items()))

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(f"stream: {len(failures)} checks failed")

layout.write(gds_file)
print(f"stream: {len(used)} cell masters, written to {gds_file}")
