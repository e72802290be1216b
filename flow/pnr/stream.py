# GDS stream of the routed block

import os
import re
import sys

import klayout.db as db

platform = os.path.abspath(os.environ["PLATFORM_DIR"])
results = os.path.abspath(os.environ["RESULTS_DIR"])
top_name = "celadon_fmt"
lef_dir = os.path.join(platform, "lef")
lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_128x64.lef",
]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
metal_layers = {19, 20, 30, 40, 50, 60, 70}
drawn, pin = 0, 251

# Write a run-time copy of the layer map with absolute LEF paths
# KLayout counts a .lyt's LEF paths from the DEF's folder, and a DEF read
# from elsewhere loses its vias with only a warning.
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as stream:
    text = stream.read()
lef_entries = "".join(f"<lef-files>{os.path.join(lef_dir, name)}</lef-files>" for name in lef_files)
text, count = re.subn(r"<lef-files>[^<]*</lef-files>", lambda match: "", text)
if count == 0:
    sys.exit("Stream: the platform's .lyt names no LEF file")
text = text.replace("</lefdef>", lef_entries + "</lefdef>", 1)
text = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{os.path.join(platform, 'KLayout')}</base-path>", text)
technology_file = os.path.join(results, "asap7_7m.lyt")
with open(technology_file, "w") as stream:
    stream.write(text)
print(f"Stream: layer map copy {technology_file}")

# Read the DEF through the technology
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# Leave out placement blockages and regions
# The map gives them no layer, and the reader would invent one.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.read(os.path.join(results, "final.def"), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"Stream: the DEF holds no cell {top_name}")

# Empty the cells read from LEF, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the cells from the platform's GDS
for path in cell_gds:
    print(f"Stream: reading {path}")
    layout.read(path)

# Copy the top cell and what it places
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

# Report cells left empty
# The SRAMs have no layout and stay empty, as sign-off takes them for
# black boxes. Any other empty cell is an error.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.cell_index() != final_top.cell_index():
        if cell.name.startswith("fakeram"):
            print(f"Stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"Stream: error, {cell.name} has no layout")
            errors += 1

# Copy the top-level pins onto the drawn metal
# The DEF reader puts the block's pins on datatype 251 only, and the DRC
# deck reads metal from datatype 0.
for info in list(final.layer_infos()):
    if info.layer in metal_layers and info.datatype == pin:
        source = final.layer(info)
        target = final.layer(info.layer, drawn)
        final_top.shapes(target).insert(final_top.shapes(source))

output = os.path.join(results, "final.gds")
final.write(output)
print(f"Stream: wrote {output}")
sys.exit(1 if errors else 0)
