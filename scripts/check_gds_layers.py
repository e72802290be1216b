# Layer check of the final GDS

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the kit's layer numbers
# The layers above M7 are taken from the kit's own DRC deck, so the check
# does not lean on the seven-metal platform that it guards.
if len(sys.argv) != 2:
    fail("usage: check_gds_layers.py FINAL.gds")
gds_path = sys.argv[1]
kit_deck = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "drc", "asap7.lydrc")
if not os.path.isfile(kit_deck):
    fail(f"cannot read the kit's DRC deck {kit_deck}")
with open(kit_deck) as stream:
    numbers = {name.upper(): int(number) for name, number in re.findall(r"^(\w+) = input\((\d+), 0\)", stream.read(), re.M)}
above_names = ("V7", "M8", "V8", "M9", "V9", "PAD")
missing = [name for name in above_names + ("M7",) if name not in numbers]
if missing:
    fail(f"the kit's deck gives no layer number for {', '.join(missing)}")
forbidden = {name: numbers[name] for name in above_names}
top_metal = numbers["M7"]
print(f"Layers: forbidden {', '.join(f'{name} {number}' for name, number in forbidden.items())}")

# Read the GDS
if not os.path.isfile(gds_path):
    fail(f"cannot read {gds_path}")
layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_path} has {len(tops)} top cells")
top = tops[0]
print(f"Layers: {gds_path}, top cell {top.name}")

# Count the shapes on every layer, in the whole hierarchy
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    iterator = top.begin_shapes_rec(index)
    count = 0
    while not iterator.at_end():
        count += 1
        iterator.next()
    if count:
        counts[(info.layer, info.datatype)] = count
if not any(layer == top_metal for layer, _ in counts):
    fail(f"no shape on M7 ({top_metal}), so this is not a routed block")

# Look for shapes above M7
above = sorted((layer, datatype, count) for (layer, datatype), count in counts.items() if layer in forbidden.values())
for layer, datatype, count in above:
    name = next(name for name, number in forbidden.items() if number == layer)
    print(f"Layers: {count} shapes on {layer}/{datatype} ({name})")
if above:
    fail(f"{sum(count for *_, count in above)} shapes above M7 in {gds_path}")
print(f"PASS: no shape above M7 in {gds_path} ({sum(counts.values())} shapes on {len(counts)} layers)")
