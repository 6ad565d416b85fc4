# ----------------------------------------------------------------------------
# handoff_ir.py : IR drop report and drop map of the die
# ----------------------------------------------------------------------------
import csv
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib

import numpy
import pya

level       = os.environ["LEVEL"]
block_level = os.environ["IR_BLOCK"]
flat_dir    = os.environ["FLAT_IR_DIR"]
report_file = os.environ["IR_REPORT"]
map_file    = os.environ["IR_PICTURE"]
top_lef     = os.environ["IR_TOP_LEF"]
block_lef   = os.environ["IR_BLOCK_LEF"]
source_note = os.environ.get("IR_SOURCE_NOTE") or flat_dir
runs        = {level: os.environ["IR_TOP_RUN"], block_level: os.environ["IR_BLOCK_RUN"]}
databases   = {level: os.environ["IR_TOP_DB"], block_level: os.environ["IR_BLOCK_DB"]}
nominal     = 1.2
rails       = ("VDD", "VSS")
taps_per_rail = 6


def fail(message):
    print("handoff_ir: " + message, file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(path + " does not exist")
    with open(path) as handle:
        return handle.read()


def digest(path):
    if not os.path.isfile(path):
        fail(path + " does not exist")
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def die_size(lef):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", read_text(lef), re.M)
    if not match:
        fail(lef + " gives no SIZE")
    return float(match.group(1)), float(match.group(2))


for path in (report_file, map_file):
    if os.path.exists(path):
        os.remove(path)
sums = {name: digest(path) for name, path in databases.items()}

# ----------------------------------------------------------------------------
# Flat run
# ----------------------------------------------------------------------------
# The flat die must have been built from the final databases of both levels,
# and the run must have used the power of both sign-off runs.
stamp = read_text(os.path.join(flat_dir, "stamps", "flat_die"))
for name, path in databases.items():
    if not re.search(r"^%s\s+%s$" % (sums[name], re.escape(path)), stamp, re.M):
        fail("the flat die of %s was not built from the current %s (run make check-flat-ir)" % (flat_dir, path))

flat_log_file = os.path.join(flat_dir, "logs", "flat_ir.log")
flat_log = read_text(flat_log_file)
verdict = re.search(r"FLW-0433\] flat IR drop VDD ([0-9.]+) mV, VSS ([0-9.]+) mV, within ([0-9.]+) mV at ([0-9.]+) mW",
                    flat_log)
if not verdict:
    fail(flat_log_file + " ends in no passing verdict (FLW-0433)")
limit_mv = float(verdict.group(3))
die_mw = float(verdict.group(4))

power = {}
for label, key in (("partition", block_level), ("top own", "top_own"), ("top run", level)):
    match = re.search(r"^%s\s+([0-9.]+)\s+(\S+)" % label, flat_log, re.M)
    if not match:
        fail("%s gives no '%s' power line" % (flat_log_file, label))
    power[key] = float(match.group(1))
target = re.search(r"^die target\s+([0-9.]+)\s+([0-9.]+) x", flat_log, re.M)
if not target:
    fail(flat_log_file + " gives no die target line")
load = float(target.group(2))

supplies = {}
worst_log = {}
for rail in rails:
    match = re.search(r"Net\s*:\s*%s\s*\n(?:.*\n)*?Supply voltage\s*:\s*(\S+) V" % rail, flat_log)
    if not match:
        fail("%s gives no supply voltage for %s" % (flat_log_file, rail))
    supplies[rail] = float(match.group(1))
    for part, drop, x, y, instance in re.findall(
            r"^%s\s+(die|top|u_chan\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)$" % rail, flat_log, re.M):
        worst_log[(rail, part)] = (float(drop), float(x), float(y), instance)
    if (rail, "die") not in worst_log:
        fail("%s gives no worst terminal of the die on %s" % (flat_log_file, rail))

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
reports = {}
for name, run in runs.items():
    report = json.loads(read_text(os.path.join(run, "report.json")))
    read = report.get("inputs", {}).get(databases[name])
    if read != sums[name]:
        fail("%s did not read the current %s" % (run, databases[name]))
    for check in ("power", "ir"):
        if report.get("checks", {}).get(check, {}).get("status") != "pass":
            fail("the %s check of %s did not pass" % (check, run))
    figure = report["checks"]["power"]["figures"].get("power_mw", {}).get("value")
    if not isinstance(figure, (int, float)):
        fail(run + " gives no power_mw")
    if abs(figure - power[name]) > 0.005:
        fail("%s used %.2f mW for %s, its sign-off run gives %.2f mW" % (flat_log_file, power[name], name, figure))
    reports[name] = report

shares = {}
for name, report in reports.items():
    with open("signoff/%s.limits.toml" % name, "rb") as handle:
        share_limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if share_limit is None:
        fail("signoff/%s.limits.toml gives no ir_drop_pct" % name)
    items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    for rail in rails:
        item = items.get("drop/" + rail)
        if item is None:
            fail("%s has no IR item for %s" % (runs[name], rail))
        match = re.fullmatch(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                             item["text"])
        if not match:
            fail("%s: unread IR item %s" % (runs[name], item["text"]))
        if abs(float(match.group(2)) - share_limit) > 1e-9:
            fail("%s judged %s at %s%%, the limits give %s%%" % (runs[name], rail, match.group(2), share_limit))
        shares[(name, rail)] = (float(match.group(1)), share_limit, float(match.group(3)), match.group(4),
                                float(match.group(5)), float(match.group(6)), item["status"])

# ----------------------------------------------------------------------------
# Tap currents
# ----------------------------------------------------------------------------
# The top's run feeds each rail at one source shape on each tap. The current
# of a tap is the sum over the grid resistors with one node on its shape, on
# TopMetal2, and the other off it.
with open("signoff/%s.power.toml" % level, "rb") as handle:
    points = tomllib.load(handle).get("power", {}).get("sources", {})
width, height = die_size(top_lef)
top_run = runs[level]
peak_mw = reports[level]["checks"]["power"]["figures"]["power_mw"]["value"]
taps = {}
currents = {}
for rail in rails:
    ir_dir = os.path.join(top_run, "ir")
    script = read_text(os.path.join(ir_dir, rail + ".tcl"))
    source_text = re.search(r"^set ::so::sources (.*)$", script, re.M)
    volts = re.search(r'^set ::so::volts "([0-9.]+)"$', script, re.M)
    if not source_text or not volts:
        fail("%s/%s.tcl names no sources or no supply voltage" % (ir_dir, rail))
    fields = re.findall(r'"([^"]+)"', source_text.group(1))
    if len(fields) % 5 or len(fields) // 5 != taps_per_rail:
        fail("%s/%s.tcl names %d fields of sources, not %d shapes" % (ir_dir, rail, len(fields), taps_per_rail))
    shapes = []
    for index in range(0, len(fields), 5):
        layer = fields[index]
        box = [float(value) / 1000.0 for value in fields[index + 1:index + 5]]
        inside = [point for point in points.get(rail, [])
                  if point[0] == layer and box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]]
        if layer != "TopMetal2" or len(inside) != 1:
            fail("%s source shape %s on %s holds %d of the configured tap points" % (rail, box, layer, len(inside)))
        shapes.append((box, inside[0][1], inside[0][2]))

    log = read_text(os.path.join(ir_dir, rail + ".log"))
    watts = re.search(r"Total power\s*:\s*(\S+) W", log)
    if not watts:
        fail("%s/%s.log gives no total power" % (ir_dir, rail))
    analysis_mw = 1000.0 * float(watts.group(1))
    scale = load * peak_mw / analysis_mw

    def on_shape(box, layer, x, y):
        return layer == "TopMetal2" and box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6

    leaving = [0.0] * len(shapes)
    current_file = os.path.join(ir_dir, rail + ".current.csv")
    with open(current_file) as handle:
        header = handle.readline().strip()
        if not header.startswith("Node0 Layer,") or not header.endswith(",Current"):
            fail("%s: unexpected header %s" % (current_file, header))
        for line in handle:
            row = line.rstrip("\n").split(",")
            if len(row) != 7:
                fail("%s: unread line %s" % (current_file, line.strip()))
            if row[0] != "TopMetal2" and row[3] != "TopMetal2":
                continue
            x0, y0, x1, y1, amps = (float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6]))
            for index, (box, _, _) in enumerate(shapes):
                if on_shape(box, row[0], x0, y0) != on_shape(box, row[3], x1, y1):
                    leaving[index] += abs(amps)

    # All the rail's current enters at its taps, so their sum must be the
    # analysis power over the supply, to the three digits of the log.
    expected = float(watts.group(1)) / float(volts.group(1))
    if abs(sum(leaving) / expected - 1.0) > 0.01:
        fail("%s taps carry %.2f mA in the run, the analysis draws %.2f mA" % (rail, 1000 * sum(leaving),
                                                                              1000 * expected))
    taps[rail] = []
    for (box, x, y), amps in zip(shapes, leaving):
        edge = "south" if y < height / 2 else "north"
        near = min(("W/6", width / 6), ("W/2", width / 2), ("5W/6", 5 * width / 6), key=lambda item: abs(item[1] - x))[0]
        taps[rail].append((edge, near, x, y, 1000.0 * amps * scale))
    taps[rail].sort(key=lambda tap: (tap[0] != "south", tap[2]))
    currents[rail] = (analysis_mw, scale, 1000.0 * expected, 1000.0 * sum(leaving) * scale)

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------
# Each bin shows the worst terminal drop inside it. Bins without a terminal
# (the SRAMs and the keep-out) stay grey.
columns = 300
rows = max(1, round(columns * height / width))
maps = {}
worst_csv = {}
for rail in rails:
    csv_file = os.path.join(flat_dir, "flat_ir_%s.csv" % rail)
    xs, ys, drops = [], [], []
    worst = None
    with open(csv_file) as handle:
        reader = csv.reader(handle)
        header = next(reader, [])
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail("%s: unexpected header %s" % (csv_file, ",".join(header)))
        for row in reader:
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail("%s: unread line %s" % (csv_file, ",".join(row)))
            drop = 1000.0 * (supplies[rail] - voltage if rail == "VDD" else voltage)
            xs.append(x)
            ys.append(y)
            drops.append(drop)
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, row[0])
    if worst is None:
        fail(csv_file + " lists no terminal")
    logged = worst_log[(rail, "die")]
    if abs(worst[0] - logged[0]) > 0.006:
        fail("%s gives a worst drop of %.3f mV, its log %.2f mV" % (csv_file, worst[0], logged[0]))
    worst_csv[rail] = worst
    column = numpy.clip((numpy.array(xs) / width * columns).astype(int), 0, columns - 1)
    row = numpy.clip((numpy.array(ys) / height * rows).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), numpy.nan)
    numpy.fmax.at(grid, (row, column), numpy.array(drops))
    maps[rail] = grid

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
results = []


def judge(passed, text):
    results.append("%-5s %s" % ("PASS" if passed else "FAIL", text))


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


percent = 100.0 * limit_mv / 1000.0 / nominal
partitions = len([part for (rail, part) in worst_log if rail == "VDD" and part.startswith("u_chan")])
lines = [
    "# generated by flow/scripts/handoff_ir.py from %s, %s and %s" % (flat_dir, runs[level], runs[block_level]),
    "IR drop of %s at peak workload" % level,
    "",
    "1. Assembled die at %.2f times peak power" % load,
    "",
]
lines += paragraph(
    "The flat run solves each rail of the assembled die, with the top's cells and the cells of the %d partitions, "
    "from the %d TopMetal2 taps of the rail. The die draws %.2f mW, %.2f times the peak workload (%.2f mW of the "
    "top's own cells and %d x %.2f mW of the partitions), at %.2f V. The limit is %.1f mV on each rail, %.0f%% of "
    "the %.1f V supply. The worst terminal of each part is listed below."
    % (partitions, taps_per_rail, die_mw, load, power["top_own"], partitions, power[block_level], supplies["VDD"],
       limit_mv, percent, nominal))
lines.append("%-5s %-9s %10s %9s %10s %10s   %s" % ("rail", "part", "drop (mV)", "of 1.2 V", "x (um)", "y (um)",
                                                   "instance"))
for rail in rails:
    parts = ["die"] + sorted(part for (name, part) in worst_log if name == rail and part != "die")
    for part in parts:
        drop, x, y, instance = worst_log[(rail, part)]
        lines.append("%-5s %-9s %10.2f %8.2f%% %10.2f %10.2f   %s" % (rail, part, drop, 100 * drop / 1000 / nominal,
                                                                   x, y, instance))
    judge(worst_log[(rail, "die")][0] <= limit_mv,
          "%s drop of the die %.2f mV, limit %.1f mV" % (rail, worst_log[(rail, "die")][0], limit_mv))

lines += ["", "2. Share of each level at peak power", ""]
lines += paragraph(
    "Each level's sign-off run solves its own grid at the peak workload's power from ideal sources at %.1f V, the "
    "partition at the crossings of the top's TopMetal2 straps with its TopMetal1 pins and the top at its taps, with "
    "each partition's power drawn at its supply pins. The drops of the two levels add at a partition's cells, and "
    "the %.1f%% that the limit leaves at peak power is shared as listed below." % (nominal, percent / load))
lines.append("%-12s %-5s %9s %8s %10s   %s" % ("level", "rail", "drop", "share", "drop (mV)", "worst terminal (um)"))
for name in (block_level, level):
    for rail in rails:
        pct, share_limit, mv, where, x, y, status = shares[(name, rail)]
        lines.append("%-12s %-5s %8.3f%% %7.1f%% %10.2f   %s (%.2f, %.2f)" % (name, rail, pct, share_limit, mv,
                                                                           where, x, y))
        judge(status == "pass" and pct <= share_limit,
              "%s %s share %.3f%%, limit %.1f%%" % (name, rail, pct, share_limit))
lines.append("")
lines += paragraph("The shares of the two levels add up to %.3f%% on VDD and %.3f%% on VSS." % tuple(
    sum(shares[(name, rail)][0] for name in (block_level, level)) for rail in rails))

lines += ["3. Tap currents at %.2f times peak power" % load, ""]
lines += paragraph(
    "The current of a tap is the sum over the grid resistors that leave its source shape in the top's sign-off IR "
    "run (%s/ir), scaled from the run's %.2f mW to %.2f times the peak power of %.2f mW, as the electromigration "
    "check scales it. Before scaling, the taps of each rail carry the %.1f mA that the run draws at %.1f V."
    % (top_run, currents["VDD"][0], load, peak_mw, currents["VDD"][2], nominal))
lines.append("%-5s %-6s %-5s %-22s %13s %7s" % ("rail", "edge", "near", "point (um)", "current (mA)", "share"))
for rail in rails:
    total = currents[rail][3]
    for edge, near, x, y, milliamps in taps[rail]:
        lines.append("%-5s %-6s %-5s %-22s %13.2f %6.1f%%" % (rail, edge, near, "(%.2f, %.2f)" % (x, y),
                                                              milliamps, 100 * milliamps / total))
    lines.append("%-5s %-34s %13.2f %6.1f%%" % (rail, "all taps, scaled by %.4f" % currents[rail][1], total, 100.0))
    judge(len(taps[rail]) == taps_per_rail, "%s %d taps carry %.2f mA" % (rail, len(taps[rail]), total))

failed = any(result.startswith("FAIL") for result in results)
lines += ["", "4. Verdict", ""] + results
lines.append("%-5s IR drop of %s at peak workload" % ("FAIL" if failed else "PASS", level))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# One colour scale for both rails
scale_low = min(numpy.nanmin(maps[rail]) for rail in rails)
scale_top = max(worst_csv[rail][0] for rail in rails)
ramp = numpy.array([[0x30, 0x12, 0x3b], [0x46, 0x6b, 0xe3], [0x28, 0xbb, 0xec], [0x32, 0xf1, 0x97],
                    [0xa4, 0xfc, 0x3c], [0xee, 0xcf, 0x3a], [0xfb, 0x80, 0x22], [0xd2, 0x30, 0x05],
                    [0x7a, 0x04, 0x03]], dtype=float)


def colours(values):
    position = numpy.clip((numpy.nan_to_num(values, nan=scale_low) - scale_low) / max(scale_top - scale_low, 1e-9), 0.0, 1.0)
    position *= len(ramp) - 1
    low = numpy.floor(position).astype(int).clip(0, len(ramp) - 2)
    weight = (position - low)[..., None]
    rgb = ramp[low] * (1 - weight) + ramp[low + 1] * weight
    rgb[numpy.isnan(values)] = [0xd8, 0xd8, 0xd8]
    return rgb


# The pixel sizes are set before the placement, because a later size
# change scales the image about its centre.
def picture(rgb, x, y, box_width, box_height):
    rows, columns = rgb.shape[:2]
    image = pya.Image(columns, rows, rgb[..., 0].ravel().tolist(), rgb[..., 1].ravel().tolist(),
                      rgb[..., 2].ravel().tolist())
    image.pixel_width = box_width / columns
    image.pixel_height = box_height / rows
    image.trans = pya.DCplxTrans(1, 0, False, x, y)
    image.min_value = 0
    image.max_value = 255
    return image


layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ir_drop")
layer_frames = layout.layer(pya.LayerInfo(1, 0))
layer_marks = layout.layer(pya.LayerInfo(2, 0))
layer_texts = layout.layer(pya.LayerInfo(3, 0))

gap = 0.16 * height
bar_height = 0.06 * height
panel_y = {"VDD": 2 * gap + bar_height + height + gap, "VSS": 2 * gap + bar_height}
block_width, block_height = die_size(block_lef)
block_origins = re.findall(r"FLW-0409\] (u_chan\d+): \d+ cells at \(([0-9.]+), ([0-9.]+)\)",
                           read_text(os.path.join(flat_dir, "logs", "flat_die.log")))
images = []
for rail in rails:
    base = panel_y[rail]
    rgb = colours(maps[rail])
    images.append(picture(rgb, 0, base, width, height))
    cell.shapes(layer_frames).insert(pya.DBox(0, base, width, base + height))
    for name, x, y in block_origins:
        cell.shapes(layer_frames).insert(pya.DBox(float(x), base + float(y), float(x) + block_width,
                                                  base + float(y) + block_height))
    for edge, near, x, y, milliamps in taps[rail]:
        cell.shapes(layer_marks).insert(pya.DBox(x - 25, base + y - 25, x + 25, base + y + 25))
    drop, x, y, instance = worst_csv[rail]
    cell.shapes(layer_marks).insert(pya.DBox(x - 30, base + y - 4, x + 30, base + y + 4))
    cell.shapes(layer_marks).insert(pya.DBox(x - 4, base + y - 30, x + 4, base + y + 30))
    cell.shapes(layer_texts).insert(pya.DText("%s drop at %.2f x peak power, worst %.2f mV (+), taps as squares"
                                              % (rail, load, drop), pya.DTrans(pya.DVector(0, base + height + 0.04 * height))))

steps = 100
bar = colours(numpy.repeat(numpy.linspace(scale_low, scale_top, steps)[None, :], 4, axis=0))
images.append(picture(bar, width / 4, gap, width / 2, bar_height))
cell.shapes(layer_frames).insert(pya.DBox(width / 4, gap, 3 * width / 4, gap + bar_height))
cell.shapes(layer_texts).insert(pya.DText("%.2f mV" % scale_low, pya.DTrans(pya.DVector(width / 4 - 0.11 * width, gap))))
cell.shapes(layer_texts).insert(pya.DText("%.2f mV" % scale_top, pya.DTrans(pya.DVector(3 * width / 4 + 0.02 * width, gap))))
cell.shapes(layer_texts).insert(pya.DText("flow/scripts/handoff_ir.py, " + source_note,
                                          pya.DTrans(pya.DVector(0, 0.1 * gap))))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
for image in images:
    view.insert_image(image)
for number, colour, fill in ((1, 0x000000, False), (2, 0x000000, True), (3, 0xffffff, False)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if fill else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
extent = pya.DBox(-0.03 * width, 0, 1.03 * width, panel_y["VDD"] + height + gap)
view.zoom_box(extent)
picture_width = 600
view.save_image(map_file, picture_width, round(picture_width * extent.height() / extent.width()))

with open(report_file + ".partial", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(report_file + ".partial", report_file)
print("\n".join(lines[-len(results) - 1:]))
print("handoff_ir: %s and %s written" % (report_file, map_file))
sys.exit(1 if failed else 0)
