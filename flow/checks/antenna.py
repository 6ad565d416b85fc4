# ----------------------------------------------------------------------------
# antenna.py : strict antenna markers, worst ratios and verdict
# ----------------------------------------------------------------------------
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
# A ratio up to 1.1 times the kit's limit may stand with a written reason,
# and one above it fails. The deck reports from a floor below the limit, so
# that a passing layout still shows its worst gates. Each ratio rule carries
# the cumulative ratio under the property name that the kit's deck gives it.
margin = 1.1
shown  = 10

metal_ratios = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
via_ratios = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
ratio_rules = {}
for layer, name in metal_ratios.items():
    ratio_rules["Ant.b_" + layer] = name
    ratio_rules["Ant.e_" + layer] = name
for layer, name in via_ratios.items():
    ratio_rules["Ant.d_" + layer] = name
    ratio_rules["Ant.f_" + layer] = name
plain_rules = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

level       = os.environ.get("LEVEL", "")
lyrdb_file  = os.environ.get("ANTENNA_LYRDB", "")
report_file = os.environ.get("ANTENNA_REPORT", "")
rules_file  = os.environ.get("ANTENNA_RULES", "")
db_file     = os.environ.get("ANTENNA_DB", "")
block_db    = os.environ.get("ANTENNA_BLOCK_DB", "build/BLOCK/6_final.odb")
fault       = os.environ.get("ANTENNA_FAULT", "")

# ----------------------------------------------------------------------------
# Fault databases
# ----------------------------------------------------------------------------
# With ANTENNA_FAULT set, the script writes a small broken database in
# ANTENNA_LYRDB instead of judging one.
if fault:
    categories = "".join(
        "<category><name>%s</name><description>%s = %s.</description></category>"
        % (name, name, "20000.0" if name[:5] in ("Ant.e", "Ant.f") else
           "20.0" if name.startswith("Ant.d") else "200.0")
        for name in sorted(ratio_rules) + plain_rules if not (fault == "cut_short" and name > "Ant.e"))
    gate = "<value>polygon: (100,200;100,200.5;100.2,200.5;100.2,200)</value>"
    items = {
        "over_limit":    ("Ant.b_Metal3", gate, "sum_m1_m3", 250.0, 0),
        "within_margin": ("Ant.b_Metal3", gate, "sum_m1_m3", 210.0, 0),
        "unparsed":      ("Ant.b_Metal3", "<value>edge-pair: (100,200;100,201)/(101,200;101,201)</value>",
                          "sum_m1_m3", 250.0, 0),
        "kit_deck":      ("Ant.e_Metal3", gate, "sum_m1_m3", 20500.0, 1),
    }
    text = ""
    if fault in items:
        category, geometry, name, ratio, diode = items[fault]
        text = ("<item><category>'%s'</category><cell>%s</cell><values>%s"
                "<value>[#%s] float: %g</value><value>[#has_diode] float: %d</value></values></item>"
                % (category, level, geometry, name, ratio, diode))
    elif fault not in ("cut_short", "empty"):
        sys.exit("antenna: no fault named %s" % fault)
    with open(lyrdb_file, "w") as database:
        if fault != "empty":
            database.write('<?xml version="1.0" encoding="utf-8"?>\n<report-database>'
                           "<top-cell>%s</top-cell><categories>%s</categories>"
                           "<cells><cell><name>%s</name><variant/><references/></cell></cells>"
                           "<items>%s</items></report-database>\n" % (level, categories, level, text))
    sys.exit(0)

lines = []


def note(text):
    lines.append(text)
    print(text)


def finish(status, item, text):
    note("%-5s %-10s %s" % (status, item, text))
    note("antenna: " + status)
    if report_file:
        os.makedirs(os.path.dirname(report_file) or ".", exist_ok=True)
        with open(report_file, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(0 if status == "PASS" else 1)


if report_file and os.path.exists(report_file):
    os.remove(report_file)
note("antenna: %s, %s, reason up to %.1f times the limit" % (level, lyrdb_file, margin))
if not report_file:
    finish("FAIL", "inputs", "ANTENNA_REPORT is not given")

# ----------------------------------------------------------------------------
# Report database
# ----------------------------------------------------------------------------
if not lyrdb_file or not os.path.isfile(lyrdb_file):
    finish("FAIL", "inputs", "%s does not exist" % (lyrdb_file or "ANTENNA_LYRDB"))
if os.path.getsize(lyrdb_file) == 0:
    finish("FAIL", "inputs", "%s is empty" % lyrdb_file)
try:
    root = ElementTree.parse(lyrdb_file).getroot()
except ElementTree.ParseError as error:
    finish("FAIL", "inputs", "%s cannot be read: %s" % (lyrdb_file, error))
if root.tag != "report-database":
    finish("FAIL", "inputs", "%s is no report database" % lyrdb_file)
for section in ("top-cell", "categories", "cells", "items"):
    if root.find(section) is None:
        finish("FAIL", "inputs", "%s has no %s section" % (lyrdb_file, section))
top_cell = (root.findtext("top-cell") or "").strip()
if level and top_cell != level:
    finish("FAIL", "inputs", "%s checks cell %s, not %s" % (lyrdb_file, top_cell, level))

# A deck that stops early leaves rules out, and its silence is no pass.
floors = {}
for category in root.iter("category"):
    name = (category.findtext("name") or "").strip()
    description = category.findtext("description") or ""
    found = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
    if name in ratio_rules and not found:
        finish("FAIL", "inputs", "rule %s gives no floor in '%s'" % (name, description))
    floors[name] = float(found.group(1)) if found else None
missing = [name for name in sorted(ratio_rules) + plain_rules if name not in floors]
if missing:
    finish("FAIL", "inputs", "%d rules missing from the categories, first %s"
           % (len(missing), missing[0]))

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
if not rules_file or not os.path.isfile(rules_file):
    finish("FAIL", "inputs", "the kit's rule values %s do not exist" % (rules_file or "ANTENNA_RULES"))
try:
    with open(rules_file) as values:
        kit_rules = json.load(values)["drc_rules"]
    limits = {family: float(kit_rules[family.replace(".", "_")])
              for family in ("Ant.b", "Ant.d", "Ant.e", "Ant.f")}
except (ValueError, KeyError, TypeError) as error:
    finish("FAIL", "inputs", "the kit's rule values %s give no antenna limit: %s" % (rules_file, error))
note("limits     %s from %s" % (", ".join("%s %g" % item for item in sorted(limits.items())), rules_file))

# ----------------------------------------------------------------------------
# Cell placements
# ----------------------------------------------------------------------------
# Markers of a deep run can sit in a child cell, and then stand for every
# placement of it. The database lists one placement of such a cell, not
# every one, so its markers are shown there.
def transform(text):
    found = re.match(r"^\s*([rm])(\d+)\s+\*([0-9.]+)\s+(-?[0-9.e+-]+),(-?[0-9.e+-]+)\s*$", text or "")
    if not found:
        return None
    kind, angle, scale, dx, dy = found.groups()
    return (kind == "m", int(angle), float(scale), float(dx), float(dy))


def apply(trans, point):
    mirror, angle, scale, dx, dy = trans
    x, y = point
    # m<angle> mirrors at an axis at that angle, which is a mirror at the x
    # axis followed by a turn of twice the angle
    if mirror:
        y = -y
        angle *= 2
    radians = math.radians(angle)
    x, y = x * math.cos(radians) - y * math.sin(radians), x * math.sin(radians) + y * math.cos(radians)
    return (round(x * scale + dx, 4), round(y * scale + dy, 4))


parents = {}
for cell in root.find("cells").iter("cell"):
    name = (cell.findtext("name") or "").strip()
    variant = (cell.findtext("variant") or "").strip()
    qualified = name + (":" + variant if variant else "")
    parents[qualified] = []
    for reference in cell.iter("ref"):
        trans = transform(reference.findtext("trans"))
        if trans is None:
            finish("FAIL", "inputs", "cannot parse the placement '%s' of cell %s"
                   % (reference.findtext("trans"), qualified))
        parents[qualified].append(((reference.findtext("parent") or "").strip(), trans))


def placements(cell, depth=0):
    if cell == top_cell:
        return [[]]
    if depth > 64 or cell not in parents or not parents[cell]:
        return None
    result = []
    for parent, trans in parents[cell]:
        above = placements(parent, depth + 1)
        if above is None:
            return None
        result += [[trans] + chain for chain in above]
    return result

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
number = r"(-?[0-9]+(?:\.[0-9]*)?(?:e[-+]?[0-9]+)?)"
point_pattern = re.compile(number + "," + number)
markers = []
for index, item in enumerate(root.find("items").iter("item"), 1):
    category = (item.findtext("category") or "").strip().strip("'")
    cell = (item.findtext("cell") or "").strip()
    if category not in floors:
        finish("FAIL", "inputs", "item %d has the unknown rule '%s'" % (index, category))
    geometry = None
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        tagged = re.match(r"^\[#([A-Za-z0-9_]+)\]\s+float:\s+(\S+)$", text)
        shape = re.match(r"^(polygon|box):\s+\((.*)\)$", text)
        if tagged:
            try:
                values[tagged.group(1)] = float(tagged.group(2))
            except ValueError:
                finish("FAIL", "inputs", "cannot parse item %d value '%s'" % (index, text))
            if not math.isfinite(values[tagged.group(1)]):
                finish("FAIL", "inputs", "cannot parse item %d value '%s'" % (index, text))
        elif shape and geometry is None:
            points = [(float(x), float(y)) for x, y in point_pattern.findall(shape.group(2).split("/")[0])]
            if len(points) < 2:
                finish("FAIL", "inputs", "cannot parse item %d shape '%s'" % (index, text[:80]))
            geometry = points
        else:
            finish("FAIL", "inputs", "cannot parse item %d value '%s'" % (index, text[:80]))
    if geometry is None:
        finish("FAIL", "inputs", "item %d of %s has no shape" % (index, category))

    chains = placements(cell)
    if chains is None:
        finish("FAIL", "inputs", "item %d lies in cell %s, which is not placed under %s"
               % (index, cell, top_cell))
    ratio = None
    if category in ratio_rules:
        if ratio_rules[category] not in values:
            finish("FAIL", "inputs", "item %d of %s carries no %s"
                   % (index, category, ratio_rules[category]))
        if values.get("has_diode") != 0:
            finish("FAIL", "inputs", "item %d of %s counts a diode, so %s is not from the strict deck"
                   % (index, category, lyrdb_file))
        ratio = values[ratio_rules[category]]
    for chain in chains:
        points = geometry
        for trans in chain:
            points = [apply(trans, point) for point in points]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        centre = (round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
        markers.append({"rule": category, "ratio": ratio, "limit": limits.get(category.split("_")[0]),
                        "at": centre, "cell": cell})

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# A gate is named by the input pin of the cell over it whose pin shape lies
# closest, and a gate inside a hardened block by the block's own database.
# The name is a guess from the layout, so several gates of one cell can be
# put on one pin.
def read_block(path):
    import odb
    if not os.path.isfile(path):
        raise OSError("%s does not exist" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        raise RuntimeError("%s holds no design" % path)
    return database.getChip().getBlock()


def index_block(block):
    buckets = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        for bx in range(box.xMin() // 50000, box.xMax() // 50000 + 1):
            for by in range(box.yMin() // 50000, box.yMax() // 50000 + 1):
                buckets.setdefault((bx, by), []).append(inst)
    return buckets


# Gate poly runs vertically in the kit's cells, so a pin shape beside the
# gate's column counts ten times its height above it.
def pin_distance(iterm, x, y):
    distances = []
    for layer, box in iterm.getGeometries():
        dx = max(box.xMin() - x, 0, x - box.xMax())
        dy = max(box.yMin() - y, 0, y - box.yMax())
        distances.append(10 * dx + dy)
    return min(distances) if distances else math.inf


def gate_net(design, x, y):
    import odb
    block, buckets, blocks = design
    best = None
    for inst in buckets.get((x // 50000, y // 50000), []):
        box = inst.getBBox()
        if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
            continue
        master = inst.getMaster().getName()
        if master in blocks:
            point = odb.Point(x, y)
            inverse = inst.getTransform()
            inverse.invert()
            inverse.apply(point)
            inner = gate_net(blocks[master], point.x(), point.y())
            if inner is None:
                return None
            name, port = inner
            outer = inst.findITerm(port) if port else None
            if outer is not None and outer.getNet() is not None:
                return ("%s/%s (top net %s)" % (inst.getName(), name, outer.getNet().getName()), None)
            return ("%s/%s" % (inst.getName(), name), None)
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            distance = pin_distance(iterm, x, y)
            if best is None or distance < best[0]:
                best = (distance, iterm)
    if best is None:
        return None
    net = best[1].getNet()
    port = None
    for bterm in net.getBTerms():
        port = bterm.getName()
    return ("%s (%s/%s)" % (net.getName(), best[1].getInst().getName(),
                            best[1].getMTerm().getName()), port)


if db_file and markers:
    try:
        top = read_block(db_file)
        blocks = {}
        for inst in top.getInsts():
            master = inst.getMaster()
            path = block_db.replace("BLOCK", master.getName())
            if master.isBlock() and master.getName() not in blocks and os.path.isfile(path):
                inner = read_block(path)
                blocks[master.getName()] = (inner, index_block(inner), {})
        design = (top, index_block(top), blocks)
    except (ImportError, RuntimeError, OSError) as error:
        finish("FAIL", "inputs", "net names from %s: %s" % (db_file, error))
    note("names      gates named from %s and %s"
         % (db_file, ", ".join(sorted(blocks)) if blocks else "no block database"))
    units = top.getDbUnitsPerMicron()
    for marker in markers:
        named = gate_net(design, int(round(marker["at"][0] * units)), int(round(marker["at"][1] * units)))
        marker["net"] = named[0] if named else "no cell"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A gate counts once in each ratio rule, at the worst of its layers, and the
# first layer on which it reached the floor is kept beside it.
gates = {}
broken = []
for marker in markers:
    family = marker["rule"].split("_")[0]
    if marker["ratio"] is None:
        broken.append(marker)
        continue
    key = (family, marker["at"])
    if key not in gates:
        gates[key] = dict(marker, first=marker["rule"])
    elif marker["ratio"] > gates[key]["ratio"]:
        gates[key].update(rule=marker["rule"], ratio=marker["ratio"])


def status(gate):
    if gate["ratio"] > margin * gate["limit"]:
        return "over"
    return "reason" if gate["ratio"] >= gate["limit"] else "below"


ranked = sorted(gates.values(), key=lambda gate: -gate["ratio"] / gate["limit"])
listed = [gate for index, gate in enumerate(ranked) if index < shown or status(gate) != "below"]
note("markers    %d markers on %d gates from the floor, %d markers of rules without a ratio"
     % (len(markers), len(ranked), len(broken)))
if listed:
    note("")
    note("%-8s %9s %9s  %-16s %-16s %11s %11s  %s"
         % ("status", "ratio", "limit", "worst rule", "first rule", "x um", "y um", "net"))
    for gate in listed:
        where = "" if gate["cell"] == top_cell else "  in every %s" % gate["cell"]
        note("%-8s %9.1f %9.1f  %-16s %-16s %11.3f %11.3f  %s%s"
             % (status(gate), gate["ratio"], gate["limit"], gate["rule"], gate["first"], gate["at"][0],
                gate["at"][1], gate.get("net", ""), where))
    note("")
for marker in broken:
    note("broken     %-16s at (%.3f, %.3f)  %s"
         % (marker["rule"], marker["at"][0], marker["at"][1], marker.get("net", "")))


def nets(group):
    return len(set(gate.get("net", gate["at"]) for gate in group))


failures = []
reasons = []
for family in sorted(set(gate["rule"].split("_")[0] for gate in ranked)):
    members = [gate for gate in ranked if gate["rule"].startswith(family + "_")]
    limit = members[0]["limit"]
    floor = min(floors[gate["rule"]] for gate in members)
    above = [gate for gate in members if status(gate) != "below"]
    over = [gate for gate in members if status(gate) == "over"]
    note("count      %s: %d gates on %d nets from %.1f, %d on %d nets over %.1f, %d on %d nets over %.1f,"
         " worst %.1f" % (family, len(members), nets(members), floor, len(above), nets(above), limit,
                          len(over), nets(over), margin * limit, members[0]["ratio"]))
    reasons += [gate for gate in above if gate not in over]
    if over:
        failures.append("%s %d gates over %.1f, worst %.1f" % (family, len(over), margin * limit,
                                                               members[0]["ratio"]))
if broken:
    failures.append("%d markers of %s" % (len(broken), ", ".join(sorted(set(marker["rule"] for marker in broken)))))
if failures:
    finish("FAIL", failures[0].split()[0], "; ".join(failures))
worst = ("worst %.1f against %.1f" % (ranked[0]["ratio"], ranked[0]["limit"])) if ranked else "no gate at the floor"
finish("PASS", "antenna", "no gate over %.1f times its limit, %d gates need a written reason, %s"
       % (margin, len(reasons), worst))
