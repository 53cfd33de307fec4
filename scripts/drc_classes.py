import argparse
import collections
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Sort sign-off's DRC markers by rule and by the layout that they touch.")
parser.add_argument("--signoff", required=True, help="sign-off output folder of the design (report.json, drc/)")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every placed cell, for the cell outlines")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"drc-classes: FAIL, {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# deck section of the report
report_file = os.path.join(arguments.signoff, "report.json")
try:
    with open(report_file) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    fail(f"cannot read {report_file}: {error}")
drc = report.get("checks", {}).get("drc")
if not isinstance(drc, dict) or not any(item.get("name") == "deck" for item in drc.get("items", [])):
    fail(f"{report_file} has no drc deck section")
if drc.get("status") == "not run" or "figures" not in drc:
    fail(f"the drc deck did not run in {report_file}")
judged_rules = {item["name"][len("rule/"):] for item in drc["items"] if item["name"].startswith("rule/")}
try:
    stock_figure = drc["figures"]["drc_stock_markers"]["value"]
    judged_figure = drc["figures"]["drc_violations"]["value"]
except (KeyError, TypeError):
    fail(f"{report_file} lacks the figures drc_stock_markers and drc_violations")

# windows that the deck ran on
folder = os.path.join(arguments.signoff, "drc")
windows = set()
for name in os.listdir(folder) if os.path.isdir(folder) else []:
    match = re.fullmatch(r"window(\d+)\.(gds|lyrdb|log)", name)
    if match:
        windows.add(int(match.group(1)))
for note in drc.get("notes", []):
    match = re.search(r"deck ran on (\d+) of", note)
    if match:
        windows.update(range(int(match.group(1))))
if not windows:
    fail(f"no window of the deck in {folder}")


# the deck names two rules wrongly: "  " carries M1.S.2 in its description, and a
# missing comma glues rule and description together (LIG.LISD.S.7LIG.LISD.S.7 : ...)
def rule_of(name, description):
    if not name.strip():
        name = description
    if " : " not in name:
        return name.strip(), description.partition(" : ")[2].strip()
    head, _, meaning = name.partition(" : ")
    head = head.strip()
    half = len(head) // 2
    if len(head) % 2 == 0 and head[:half] == head[half:]:
        head = head[:half]
    return head, meaning.strip()


def marker_shape(text, dbu):
    kind, _, shape = text.partition(": ")
    try:
        if kind == "polygon":
            polygon = db.DPolygon.from_s(shape).to_itype(dbu)
            if polygon.num_points() >= 3:
                return polygon, polygon.bbox()
        elif kind == "box":
            box = db.DBox.from_s(shape).to_itype(dbu)
            if not box.empty() and box.area() > 0:
                return db.Polygon(box), box
        elif kind == "edge":
            edge = db.DEdge.from_s(shape).to_itype(dbu)
            if edge.length() > 0:
                return db.Polygon(edge.bbox().enlarged(1, 1)), edge.bbox()
        elif kind == "edge-pair":
            pair = db.DEdgePair.from_s(shape).to_itype(dbu)
            polygon = pair.polygon(0)
            if polygon.area() > 0:
                return polygon.sized(1), pair.bbox()
            if not pair.bbox().empty():
                return db.Polygon(pair.bbox().enlarged(1, 1)), pair.bbox()
    except RuntimeError:
        pass
    return None


dbu = 0.00025
markers = {}
meanings = {}
reported = collections.Counter()
for window in sorted(windows):
    path = os.path.join(folder, f"window{window}.lyrdb")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = {}
    for category in root.findall("categories/category"):
        name = category.findtext("name", "")
        rule, meaning = rule_of(name, category.findtext("description", ""))
        if not rule:
            fail(f"{path}: category without a rule name")
        categories[name] = rule
        meanings.setdefault(rule, meaning)
    items = root.find("items")
    if items is None:
        fail(f"{path} has no item list")
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            fail(f"{path}: marker of unknown category {category!r}")
        rule = categories[category]
        values = [value.text or "" for value in item.iter("value")]
        if not values:
            fail(f"{path}: marker of {rule} without a shape")
        for value in values:
            parsed = marker_shape(value, dbu)
            if parsed is None:
                fail(f"{path}: cannot parse marker of {rule}: {value!r}")
            polygon, box = parsed
            markers.setdefault((rule, box.left, box.bottom, box.right, box.top), polygon)
            reported[rule] += 1

# sign-off counts each marker once and only those of its list. The rest lie in the
# margin around each window
counted = set()
listing = os.path.join(folder, "violations.txt")
for number, line in enumerate(read_lines(listing), 1):
    fields = line.split()
    try:
        rule = fields[0]
        left, bottom, right, top = (round(float(value) / dbu) for value in fields[1:])
    except (IndexError, ValueError):
        fail(f"{listing} line {number}: cannot parse {line!r}")
    key = (rule, left, bottom, right, top)
    if key not in markers:
        fail(f"{listing} line {number}: no window reports {line!r}")
    counted.add(key)
stock_count = sum(1 for key in counted if key[0] not in judged_rules)
if stock_count != stock_figure or len(counted) - stock_count != judged_figure:
    fail(f"{len(counted) - stock_count} judged and {stock_count} stock markers here, "
         f"{judged_figure} and {stock_figure} in {report_file}")

# deck layers by name
deck_layers = {}
for line in read_lines(os.path.join(folder, "deck.drc")):
    match = re.match(r"\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", line)
    if match:
        deck_layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
if "nwell" not in deck_layers:
    fail(f"{folder}/deck.drc defines no layers")
deck_layers["well"] = deck_layers["nwell"]


def layers_of(rule):
    found = [deck_layers[token.lower()] for token in rule.split(".") if deck_layers.get(token.lower())]
    if not found:
        fail(f"rule {rule} names no layer of the deck")
    return found


# cell outlines from the LEFs
sizes = {}
for lef in arguments.lef:
    macro = None
    for line in read_lines(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = db.DBox(0, 0, float(words[1]), float(words[3]))
        elif words[:1] == ["ORIGIN"] and macro and (float(words[1]), float(words[2])) != (0.0, 0.0):
            fail(f"{lef}: macro {macro} has its origin off (0, 0)")

# the GDS gives vias no net name, so the DEF's special nets tell grid vias apart
grid_vias = set()
units = None
inside = False
for line in read_lines(arguments.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("SPECIALNETS"):
        inside = True
    elif line.startswith("END SPECIALNETS"):
        break
    elif inside:
        point = None
        for match in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_]\w*)", line):
            if match.group(1):
                if point is None and "*" in match.group(0):
                    fail(f"{arguments.def_file}: cannot parse {line.strip()!r}")
                x = point[0] if match.group(1) == "*" else int(match.group(1))
                y = point[1] if match.group(2) == "*" else int(match.group(2))
                point = (x, y)
            elif point and match.group(3) not in ("NEW", "SHAPE", "ROUTED", "STRIPE", "FOLLOWPIN", "DRCFILL"):
                grid_vias.add((match.group(3), point))
if units is None or not grid_vias:
    fail(f"{arguments.def_file} has no grid vias in its special nets")
scale = 1 / (units * dbu)

# final layout, wires sorted by net and vias by the DEF
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
if abs(layout.dbu - dbu) > 1e-9:
    fail(f"{arguments.gds} has a database unit of {layout.dbu} um, the deck's is {dbu} um")
top = layout.top_cell()
holders = {label: layout.create_cell(f"drc_classes_{label}") for label in ("grid", "signal", "cells")}
outlines = db.Region()
for instance in list(top.each_inst()):
    name = instance.cell.name
    if name.startswith("VIA_"):
        position = instance.trans.disp
        on_grid = (name[4:], (round(position.x / scale), round(position.y / scale))) in grid_vias
        holders["grid" if on_grid else "signal"].insert(instance.cell_inst)
        continue
    if name not in sizes:
        fail(f"cell {name} has no SIZE in the LEFs given")
    outlines.insert(db.Polygon(sizes[name].to_itype(dbu)).transformed(instance.cplx_trans))
    holders["cells"].insert(instance.cell_inst)
outlines.merge()

wanted = {layer for rule in {key[0] for key in counted} for layer in layers_of(rule)}
shapes = {label: {} for label in holders}
for layer in wanted:
    index = layout.find_layer(*layer)
    for label, holder in holders.items():
        shapes[label][layer] = db.Region(holder.begin_shapes_rec(index)) if index is not None else db.Region()
    if index is None:
        continue
    for shape in top.shapes(index).each():
        label = "grid" if shape.property(1) in ("VDD", "VSS") else "signal"
        shapes[label][layer].insert(shape.polygon)

# a marker counts as grid if it touches the grid, else as signal if it touches a
# routed wire, and as cells only within the cell outlines
sources = ("cells", "grid", "signal", "other")
table = collections.defaultdict(collections.Counter)
mixed = collections.Counter()
others = collections.Counter()
by_rule = collections.defaultdict(list)
for key in counted:
    by_rule[key[0]].append(key)
for rule, keys in by_rule.items():
    region = db.Region()
    region.merged_semantics = False
    for key in keys:
        region.insert(markers[key])
    touched = {}
    for label in ("grid", "signal", "cells"):
        hits = db.Region()
        for layer in layers_of(rule):
            hits += region.interacting(shapes[label][layer])
        touched[label] = {polygon.bbox() for polygon in hits.each()}
    inside = {polygon.bbox() for polygon in region.inside(outlines).each()}
    for key in keys:
        box = markers[key].bbox()
        kinds = [label for label in ("grid", "signal", "cells") if box in touched[label]]
        if "grid" in kinds:
            source = "grid"
        elif "signal" in kinds:
            source = "signal"
        elif kinds and box in inside:
            source = "cells"
        else:
            source = "other"
            others[(rule, "cell shapes outside the cell outlines" if kinds else "no shape of the final layout")] += 1
        if len(kinds) > 1:
            mixed[(rule, "+".join(kinds))] += 1
        table[rule][source] += 1

rows = sorted(table, key=lambda rule: (-sum(table[rule].values()), rule))
lines = ["rule            judged  markers   cells    grid  signal   other  meaning"]
for rule in rows:
    counts = table[rule]
    lines.append(f"{rule:<16}{'yes' if rule in judged_rules else 'no':<6}{sum(counts.values()):>9}"
                 + "".join(f"{counts[source]:>8}" for source in sources) + f"  {meanings.get(rule, '')}")
lines.append(f"{'total':<22}{len(counted):>9}"
             + "".join(f"{sum(table[rule][source] for rule in rows):>8}" for source in sources))
lines.append("")
for (rule, kinds), count in sorted(mixed.items()):
    lines.append(f"touches {kinds}: {rule} {count}")
for (rule, reason), count in sorted(others.items()):
    lines.append(f"other, {reason}: {rule} {count}")
dropped = collections.Counter(key[0] for key in markers if key not in counted)
for rule, count in sorted(dropped.items()):
    lines.append(f"reported by a window, not in sign-off's list: {rule} {count}")
lines.append(f"{len(counted)} markers of sign-off's list in {len(rows)} rules from {len(windows)} windows "
             f"({sum(reported.values())} reported, {len(markers)} after merging the windows)")
with open(arguments.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"drc-classes: table in {arguments.output}")
