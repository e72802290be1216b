# Read-back of the GDS

import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: readback_gds.py FINAL.gds KLAYOUT_DIR")
gds_path, klayout_dir = sys.argv[1:]

# Name the layers from the platform's layer properties and layer map
names = {}
with open(os.path.join(klayout_dir, "asap7.lyp")) as stream:
    for name, source in re.findall(r"<name>\d+\s*/\s*\d+\s+([^<]*)</name>\s*<source>(\d+/\d+)@", stream.read()):
        names[source] = name.strip()
with open(os.path.join(klayout_dir, "asap7.lyt")) as stream:
    for name, source in re.findall(r"'([\w.]+) : (\d+/\d+)'", stream.read()):
        names.setdefault(source, name)
if not names:
    sys.exit(f"Read-back: no layer names in {klayout_dir}")

# Read the stream and find its top cell
layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"Read-back: {gds_path} has {len(tops)} top cells")
top = tops[0]
box = top.dbbox()
print(f"Read-back: GDS {gds_path}, top cell {top.name}, {layout.cells()} cells, dbu {layout.dbu} um")
print(f"Read-back: GDS extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
if top.name != "celadon_fmt":
    sys.exit(f"Read-back: the top cell is {top.name}, not celadon_fmt")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"Read-back: GDS cells without layout: {', '.join(empty) or 'none'}")

# Count the shapes on every layer through the hierarchy
print(f"{'layer':>8}  {'name':<18} {'shapes':>10}")
rows = 0
for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
    info = layout.get_info(index)
    count = sum(1 for _ in top.begin_shapes_rec(index).each())
    if count:
        source = f"{info.layer}/{info.datatype}"
        print(f"{source:>8}  {names.get(source, 'unnamed'):<18} {count:>10}")
        rows += 1
if rows == 0:
    sys.exit(f"Read-back: {gds_path} holds no shape")
