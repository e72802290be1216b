# Completion reports from sign-off and the back end

import argparse
import csv
import json
import os
import re
import sys

import klayout.lay as lay

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")
PATH_COUNT = 5
PIXELS_PER_UM = 4
COLOUR_STOPS = ((0.0, (0, 0, 160)), (0.25, (0, 160, 255)), (0.5, (0, 200, 0)), (0.75, (255, 220, 0)), (1.0, (220, 0, 0)))


def fail(message):
    sys.exit(f"REPORTS FAIL: {message}")


def colour(share):
    share = min(1.0, max(0.0, share))
    for (low, low_rgb), (high, high_rgb) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            red, green, blue = (round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
            return 0xff000000 | red << 16 | green << 8 | blue


def read(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as stream:
        return stream.read()


arguments = argparse.ArgumentParser()
arguments.add_argument("--signoff", required=True, help="sign-off output folder")
arguments.add_argument("--backend", required=True, help="back-end folder with idle_power")
arguments.add_argument("--out", required=True, help="folder for the reports")
options = arguments.parse_args()
os.makedirs(options.out, exist_ok=True)
summary = json.loads(read(os.path.join(options.signoff, "report.json")))
figures = summary.get("figures", {})
for name in ("die_width_um", "die_height_um"):
    if name not in figures:
        fail(f"report.json has no figure {name}")
written = []

# Sum up every mode and corner from sign-off's own endpoint slacks
lines = [
    "Celadon-FMT timing",
    "",
    f"Sign-off run {options.signoff}, verdict {summary.get('verdict')}. Figures come from each",
    "mode and corner's sta.tsv (one row per endpoint, SPEF from sign-off's own extraction,",
    "5% OCV). Times in ps. TNS sums the negative endpoint slacks.",
    "",
    f"{'Mode':<6} {'Corner':<6} {'WNS':>8} {'TNS':>8} {'Failing':>8} {'Worst hold':>11} {'Hold TNS':>9} {'Failing':>8} "
    f"{'Endpoints':>10}",
]
worst_paths = []
for mode in MODES:
    for corner in CORNERS:
        folder = os.path.join(options.signoff, "timing", mode, corner)
        rows = {"max": [], "min": []}
        worst = {}
        for fields in csv.reader(read(os.path.join(folder, "sta.tsv")).splitlines(), delimiter="\t"):
            if fields and fields[0] == "slack":
                rows[fields[1]].append((1000 * float(fields[4]), fields[6] if len(fields) > 6 else "", fields[5]))
            elif fields and fields[0] == "worst":
                worst[fields[1]] = 1000 * float(fields[2])
        if not rows["max"] or not rows["min"] or set(worst) != {"max", "min"}:
            fail(f"{folder}/sta.tsv has no endpoint slacks or no worst line")
        setup_tns = sum(min(0.0, row[0]) for row in rows["max"])
        hold_tns = sum(min(0.0, row[0]) for row in rows["min"])
        setup_failing = sum(1 for row in rows["max"] if row[0] < 0)
        hold_failing = sum(1 for row in rows["min"] if row[0] < 0)
        lines.append(f"{mode:<6} {corner:<6} {worst['max']:8.1f} {setup_tns:8.1f} {setup_failing:8d} {worst['min']:11.1f} "
                     f"{hold_tns:9.1f} {hold_failing:8d} {len(rows['max']):10d}")
        for side, check in (("max", "setup"), ("min", "hold")):
            worst_paths.append(f"{mode} {corner} {check}, from {folder}/{check}.rpt")
            for slack, start, end in sorted(rows[side])[:PATH_COUNT]:
                worst_paths.append(f"  {slack:8.1f}  {start} -> {end}")
lines += ["", f"Worst {PATH_COUNT} endpoints of each mode, corner and check (slack, startpoint -> endpoint):", ""]
lines += worst_paths

# Add the steering stage from the project's own session at SS
steering = read(os.path.join(options.out, "steering_SS.rpt"))
if "slack" not in steering:
    fail("steering_SS.rpt holds no path")
lines += ["", "Steering stage (stage 3), func at SS, on final.odb with final_SS.spef:", "", steering.rstrip()]
path = os.path.join(options.out, "timing.rpt")
with open(path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
written.append(path)
print(f"Reports: timing, {len(MODES) * len(CORNERS)} mode and corner pairs")

# Find the worst node of each rail and draw its drop
ir_lines = [
    "Celadon-FMT static IR drop",
    "",
    f"Sign-off run {options.signoff}, ir check. Node voltages come from <rail>.voltage.csv, one row",
    "per cell or macro supply pin, a macro's at its centre. Drops are in mV and in percent of",
    "the supply. The average is over every pin of the rail.",
    "",
]
macros = set(re.findall(r"^\s*fakeram\w*\s+\\?(\S+)\s", read(os.path.join(options.backend, "final.v")), re.M))
if not macros:
    fail("final.v places no SRAM macro")
match = re.search(r"Supply voltage\s*:\s*(\S+) V", read(os.path.join(options.signoff, "ir", "VDD.log")))
if not match or float(match.group(1)) <= 0:
    fail("no supply voltage in VDD.log")
supply = float(match.group(1))
rail_rows = []
for rail in RAILS:
    nodes = []
    for row in csv.DictReader(read(os.path.join(options.signoff, "ir", f"{rail}.voltage.csv")).splitlines()):
        voltage = float(row["Voltage"])
        drop = supply - voltage if rail == "VDD" else voltage
        nodes.append((1000 * drop, float(row["X location"]), float(row["Y location"]), row["Instance"], row["Terminal"]))
    if not nodes:
        fail(f"{rail}.voltage.csv holds no node")
    worst = max(nodes)
    average = sum(node[0] for node in nodes) / len(nodes)
    worst_cell = max(node for node in nodes if node[3] not in macros)
    for label, node in (("any pin", worst), ("cell pin", worst_cell)):
        rail_rows.append(f"{rail:<5} {label:<9} {node[0]:7.2f} {100 * node[0] / (1000 * supply):7.3f} {average:9.2f} "
                         f"{node[1]:8.2f} {node[2]:8.2f}  {node[3]}/{node[4]}")

    # Draw the map, one bin per micron, with the worst node marked
    width = int(figures["die_width_um"] + 1)
    height = int(figures["die_height_um"] + 1)
    bins = {}
    for drop, x, y, *_ in nodes:
        key = (int(x), int(y))
        bins[key] = max(drop, bins.get(key, 0.0))
    bar = 24
    image = lay.PixelBuffer(width * PIXELS_PER_UM + bar, height * PIXELS_PER_UM)
    image.fill(0xff808080)
    for (column, row), drop in bins.items():
        if 0 <= column < width and 0 <= row < height:
            for dx in range(PIXELS_PER_UM):
                for dy in range(PIXELS_PER_UM):
                    image.set_pixel(column * PIXELS_PER_UM + dx, (height - 1 - row) * PIXELS_PER_UM + dy, colour(drop / worst[0]))
    for y in range(height * PIXELS_PER_UM):
        for dx in range(4, bar):
            image.set_pixel(width * PIXELS_PER_UM + dx, y, colour(1 - y / (height * PIXELS_PER_UM - 1)))
    centre_x, centre_y = int(worst[1] * PIXELS_PER_UM), int((height - worst[2]) * PIXELS_PER_UM)
    for offset in range(-12, 13):
        for x, y in ((centre_x + offset, centre_y), (centre_x, centre_y + offset)):
            if 0 <= x < width * PIXELS_PER_UM and 0 <= y < height * PIXELS_PER_UM:
                image.set_pixel(x, y, 0xffffffff)
    path = os.path.join(options.out, f"ir_{rail}.png")
    image.write_png(path)
    written.append(path)
    rail_rows.append(f"      ir_{rail}.png: {PIXELS_PER_UM} pixels per um, worst drop of each 1 um bin, "
                     f"blue 0 to red {worst[0]:.2f} mV")
    print(f"Reports: IR {rail}, {len(nodes)} nodes")
ir_lines += [f"{'Rail':<5} {'Worst of':<9} {'Drop':>7} {'%':>7} {'Average':>9} {'X (um)':>8} {'Y (um)':>8}  Node"] + rail_rows
ir_lines += ["", "Bins without a node (macros and keep-outs) are grey. The white cross marks the worst node,",
             "and the bar on the right is the colour scale, low at the bottom."]
ir_items = [item["text"] for item in summary.get("checks", {}).get("ir", {}).get("items", [])]
if not ir_items:
    fail("report.json has no ir items")
ir_lines += ["", "Sign-off's own verdict:"] + [f"  {text}" for text in ir_items]
path = os.path.join(options.out, "ir.rpt")
with open(path, "w") as stream:
    stream.write("\n".join(ir_lines) + "\n")
written.append(path)

# Read the idle and full-load windows of check-backend's idle-power run
idle_folder = os.path.join(options.backend, "idle_power")
power_log = read(os.path.join(idle_folder, "power.log"))
windows = {"bursts": ("idle", "idle_start_ns", "idle_end_ns"), "workload": ("full load", "load_start_ns", "load_end_ns")}
power_lines = [
    "Celadon-FMT standard-cell power",
    "",
    f"Idle-power run {idle_folder} (make check-backend): the netlist simulated with the bench,",
    "one VCD window per test, report_power at TT on final.odb with final_TT.spef and the func",
    "constraints. Macros are left out. Power in mW, window times in bench ns.",
    "",
    f"{'Window':<10} {'Test':<9} {'From':>6} {'To':>6} {'Power':>9} {'Annotated':>10}  Sequential Combinational Clock",
]
power = {}
for test, (label, start, end) in windows.items():
    bench = read(os.path.join(idle_folder, f"{test}.log"))
    times = {name: value for name, value in re.findall(r"^FIGURE (\w+) (\S+)", bench, re.M)}
    match = re.search(rf"^POWER {test} cells (\S+) mW annotated (\S+)%", power_log, re.M)
    if start not in times or end not in times or not match:
        fail(f"the window or power of test={test} is missing from {idle_folder}")
    groups = {}
    for group in ("Sequential", "Combinational", "Clock"):
        found = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", read(os.path.join(idle_folder, f"{test}.power.rpt")), re.M)
        if not found:
            fail(f"no {group} row in {test}.power.rpt")
        groups[group] = 1000 * float(found.group(1))
    power[test] = float(match.group(1))
    power_lines.append(f"{label:<10} {test:<9} {times[start]:>6} {times[end]:>6} {power[test]:9.3f} {match.group(2):>9}%  "
                       f"{groups['Sequential']:10.3f} {groups['Combinational']:13.3f} {groups['Clock']:5.3f}")
if power["workload"] <= 0:
    fail("full-load power is zero")
power_lines += ["", f"Idle power is {100 * power['bursts'] / power['workload']:.1f}% of full load (the specification's limit is 15%)."]
if "power_mw" not in figures or "macro_power_mw" not in figures:
    fail("report.json has no power figures")
power_lines += [f"Sign-off's power check, for comparison: {figures['power_mw']:.2f} mW in all on test=workload "
                f"(func, TT), of which {figures['macro_power_mw']:.2f} mW in the macros."]
path = os.path.join(options.out, "power.rpt")
with open(path, "w") as stream:
    stream.write("\n".join(power_lines) + "\n")
written.append(path)

# Name the reports last
for path in written:
    print(path)
