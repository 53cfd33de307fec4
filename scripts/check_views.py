#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

DESIGN = "isolation_unit"
CORNERS = ["ss", "ff"]
MODES = ["func", "shift"]

# pin edges and layers, from *Specification of the isolation unit*, Floorplan
EDGES = [
    ("west", ["cell_front_*", "cell_back_*", "seed_valid", "seed_data*", "seed_ready"]),
    ("east", ["result_valid", "result_data*"]),
    ("north", ["ring_*"]),
    ("south", ["clk", "rst_n", "scan_en", "scan_in*", "scan_out*"]),
]
EDGE_LAYERS = {"west": ["M4", "M6"], "east": ["M4", "M6"], "north": ["M5", "M7"], "south": ["M5", "M7"]}
CENTRED = ["clk", "rst_n"]
CENTRE_UM = 2.0

# the abstract keeps the top level off every layer that the block wires, and offers M9 for the supply
OBSTRUCTION_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# arcs by port group, from *Interface of the isolation unit*, Ports and Scan; the first match counts
ARCS = [
    ("cell streams", ["cell_front_*", "cell_back_*"], {"clk": ["setup", "hold"]}),
    ("seeds", ["seed_valid", "seed_data*"], {"clk": ["setup", "hold"]}),
    ("seed_ready", ["seed_ready"], {"clk": ["output"]}),
    ("results", ["result_valid", "result_data*"], {"clk": ["output"]}),
    ("ring ports", ["ring_in", "ring_shift", "ring_load"], {"ring_clk": ["setup", "hold"]}),
    ("ring ports", ["ring_out"], {"ring_clk": ["output"]}),
    ("resets", ["rst_n"], {"clk": ["setup"]}),
    ("resets", ["ring_rst_n"], {"ring_clk": ["setup"], "clk": ["setup"]}),
    ("scan ports", ["scan_in[8]"], {"ring_clk": ["setup", "hold"]}),
    ("scan ports", ["scan_out[8]"], {"ring_clk": ["output"]}),
    ("scan ports", ["scan_in*"], {"clk": ["setup", "hold"]}),
    ("scan ports", ["scan_out*"], {"clk": ["output"]}),
    ("scan enable", ["scan_en"], {"clk": ["setup", "hold"], "ring_clk": ["setup", "hold"]}),
    ("clocks", ["clk", "ring_clk"], {}),
]
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}
CLOCK_TREE_TYPES = ["min_clock_tree_path", "max_clock_tree_path"]

# tolerance of a Liberty figure: the rebuilt check's 1% or 0.5 ps, a load table's interpolation, and
# for an output the wire from its driver to the pin, which the model leaves out
TOLERANCE_PCT = 1.0
TOLERANCE_PS = 0.5

failures = 0


def result(passed, item, text):
    global failures
    print("%s %s: %s" % ("PASS" if passed else "FAIL", item, text))
    if not passed:
        failures += 1


def give_up(text):
    print("FAIL read: %s" % text)
    sys.exit(1)


# paths are printed from the project root, where make runs, so that a record
# holds no machine path
def shown(path):
    absolute = os.path.abspath(path)
    root = os.getcwd()
    if os.path.commonpath([absolute, root]) == root:
        return os.path.relpath(absolute, root)
    return path


def unreadable(path, error):
    give_up("%s: %s" % (shown(path), error.strerror or error))


def matches(name, patterns):
    for pattern in patterns:
        expression = re.escape(pattern).replace(r"\*", ".*")
        if re.fullmatch(expression, name):
            return True
    return False


def interface_ports(path):
    try:
        text = open(path).read()
    except OSError as error:
        unreadable(path, error)
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n[-=~]+\n", text, re.S | re.M)
    if not section:
        give_up("%s has no section Ports" % shown(path))
    rows = re.findall(r"^   \* - (.*)\n     - (.*)\n     - (.*)\n", section.group(1), re.M)
    ports = {}
    for names, direction, bits in rows[1:]:
        names = re.findall(r"``(\w+)``", names)
        widths = [int(bit) for bit in bits.split(",")]
        if len(widths) == 1:
            widths = widths * len(names)
        if len(widths) != len(names) or direction not in ("in", "out"):
            give_up("%s: row %s cannot be read" % (shown(path), names))
        for name, width in zip(names, widths):
            for bit in range(width):
                ports[name if width == 1 else "%s[%d]" % (name, bit)] = direction
    if not ports:
        give_up("%s: no ports in the table" % shown(path))
    return ports


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        unreadable(path, error)
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
    if size is None:
        give_up("%s has no SIZE" % shown(path))
    return size, pins, obstructions


def check_lef(path, ports):
    (width, height), pins, obstructions = read_lef(path)
    name = os.path.basename(path)

    signals = {pin: data for pin, data in pins.items() if pin not in SUPPLIES}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    wrong = sorted(pin for pin in set(ports) & set(signals)
                   if signals[pin]["direction"] != {"in": "INPUT", "out": "OUTPUT"}[ports[pin]])
    for pin in missing:
        result(False, "lef ports", "%s has no pin %s" % (name, pin))
    for pin in extra:
        result(False, "lef ports", "%s has pin %s, which the interface does not list" % (name, pin))
    for pin in wrong:
        result(False, "lef ports", "%s: %s is %s, the interface says %s" % (name, pin, signals[pin]["direction"], ports[pin]))
    if not missing and not extra and not wrong:
        result(True, "lef ports", "%s has the %d ports of the interface with their directions" % (name, len(ports)))

    problems = 0
    for pin in sorted(set(ports) & set(signals)):
        expected = next((edge for edge, patterns in EDGES if matches(pin, patterns)), None)
        edges = set()
        layers = set()
        for layer, (x0, y0, x1, y1) in signals[pin]["shapes"]:
            layers.add(layer)
            if x0 <= 0:
                edges.add("west")
            if x1 >= width:
                edges.add("east")
            if y0 <= 0:
                edges.add("south")
            if y1 >= height:
                edges.add("north")
        found = "%s %s" % ("/".join(sorted(edges)) or "no edge", "/".join(sorted(layers)) or "no layer")
        if expected is None:
            result(False, "lef pin", "%s has no edge in the floorplan" % pin)
            problems += 1
        elif edges != {expected} or not layers <= set(EDGE_LAYERS[expected]):
            result(False, "lef pin", "%s is on %s, not %s on %s" % (pin, found, expected, " or ".join(EDGE_LAYERS[expected])))
            problems += 1
    for pin in CENTRED:
        boxes = [box for layer, box in signals.get(pin, {"shapes": []})["shapes"]]
        offset = max((abs((box[0] + box[2]) / 2 - width / 2) for box in boxes), default=None)
        if offset is None or offset > CENTRE_UM:
            result(False, "lef pin", "%s is not within %.1f um of the centre of the south edge" % (pin, CENTRE_UM))
            problems += 1
    if problems == 0:
        result(True, "lef pin", "streams and seeds west, results east, ring north, clk, rst_n and scan south, "
               "on M4 or M6 west and east and M5 or M7 north and south; clk and rst_n within %.1f um of the centre" % CENTRE_UM)

    problems = 0
    for pin, use in SUPPLIES.items():
        data = pins.get(pin)
        if data is None:
            result(False, "lef supply", "%s has no pin %s" % (name, pin))
            problems += 1
            continue
        layers = sorted({layer for layer, box in data["shapes"]})
        if data["use"] != use or layers != [SUPPLY_LAYER]:
            result(False, "lef supply", "%s is USE %s on %s, not USE %s on %s alone" % (pin, data["use"], "/".join(layers) or "no layer", use, SUPPLY_LAYER))
            problems += 1
    full = (0.0, 0.0, width, height)
    for layer in OBSTRUCTION_LAYERS:
        if full not in obstructions.get(layer, []):
            result(False, "lef obstructions", "%s does not cover the block on %s" % (name, layer))
            problems += 1
    for layer in sorted(set(obstructions) - set(OBSTRUCTION_LAYERS)):
        result(False, "lef obstructions", "%s has an obstruction on %s" % (name, layer))
        problems += 1
    if problems == 0:
        result(True, "lef supply", "VDD and VSS on %s alone, obstructions over the whole block on %s to %s and on no other layer"
               % (SUPPLY_LAYER, OBSTRUCTION_LAYERS[0], OBSTRUCTION_LAYERS[-1]))


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        unreadable(path, error)
    pins = {}
    stack = []
    for line in text.splitlines():
        line = line.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            stack.append((group.group(1), group.group(2), {}))
            continue
        if line.startswith("}"):
            if not stack:
                give_up("%s: unbalanced braces" % shown(path))
            kind, name, attributes = stack.pop()
            if kind == "pin":
                pins.setdefault(name, {"timing": []}).update(attributes)
            elif kind == "timing":
                pin = [entry[1] for entry in stack if entry[0] == "pin"]
                if pin:
                    pins.setdefault(pin[-1], {"timing": []})["timing"].append(attributes)
            elif stack and stack[-1][0] == "timing":
                stack[-1][2][kind] = attributes
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        table = re.match(r'(index_1|values)\s*\(\s*"([^"]*)"\s*\)', line)
        if stack and attribute:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        elif stack and table:
            stack[-1][2][table.group(1)] = [float(value) for value in table.group(2).split(",")]
    return pins


def expected_arcs(port):
    for group, patterns, arcs in ARCS:
        if matches(port, patterns):
            return group, arcs
    return None, {}


def check_liberty_arcs(path, ports):
    pins = read_liberty(path)
    name = os.path.basename(path)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    for port in missing:
        result(False, "liberty ports", "%s has no pin %s" % (name, port))
    for port in extra:
        result(False, "liberty ports", "%s has pin %s, which the interface does not list" % (name, port))
    problems = len(missing) + len(extra)
    for port in sorted(set(ports) & set(pins)):
        pin = pins[port]
        direction = {"in": "input", "out": "output"}[ports[port]]
        if pin.get("direction") != direction:
            result(False, "liberty ports", "%s: %s is %s, not %s" % (name, port, pin.get("direction"), direction))
            problems += 1
        group, arcs = expected_arcs(port)
        if group == "clocks" and pin.get("clock") != "true":
            result(False, "liberty arcs", "%s: clock %s is not marked as a clock" % (name, port))
            problems += 1
        found = {}
        for timing in pin["timing"]:
            key = (timing.get("related_pin"), timing.get("timing_type"))
            found[key] = timing
        wanted = {(clock, TIMING_TYPES[kind]) for clock, kinds in arcs.items() for kind in kinds}
        if group == "clocks":
            wanted = {(None, kind) for kind in CLOCK_TREE_TYPES}
        for clock, kind in sorted(wanted - set(found), key=str):
            result(False, "liberty arcs", "%s: %s has no %s arc %s %s" % (name, port, kind, "to" if kind != "rising_edge" else "from", clock))
            problems += 1
        for clock, kind in sorted(set(found) - wanted, key=str):
            result(False, "liberty arcs", "%s: %s has a %s arc with %s, which its group (%s) does not have" % (name, port, kind, clock, group))
            problems += 1
    if problems == 0:
        result(True, "liberty arcs", "%s has every port with the arcs of its group: setup and hold for inputs, "
               "clock-to-output for outputs, setup alone for the resets" % name)
    return pins


def interpolation(index, values, load):
    # bound of the linear interpolation's error, from the table's own second differences
    for segment in range(len(index) - 1):
        if index[segment] <= load <= index[segment + 1]:
            break
    else:
        return None, None
    low, high = index[segment], index[segment + 1]
    value = values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)
    curvature = 0.0
    for first in (segment - 1, segment):
        if first < 0 or first + 2 >= len(index):
            continue
        slopes = [(values[first + step + 1] - values[first + step]) / (index[first + step + 1] - index[first + step]) for step in (0, 1)]
        curvature = max(curvature, abs(slopes[1] - slopes[0]) / (index[first + 2] - index[first]))
    return value, curvature * (load - low) * (high - load)


def sdc_loads(path):
    loads = {}
    for line in open(path):
        load = re.match(r"set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]", line)
        if load:
            loads[load.group(2)] = float(load.group(1))
    return loads


def check_sdc(path, run):
    text = open(path).read()
    name = os.path.basename(path)
    problems = []
    first = text.splitlines()[0] if text else ""
    if not re.match(r"# written by make views for mode \w+ at \w+, from \S+6_final\.odb of finish key %s " % re.escape(run), first):
        problems.append("its first line does not name the database of finish key %s" % run)
    for pattern, what in ((r"^\s*source\s", "sources a file"), (r"-reference_pin", "has a reference pin"),
                          (r"^\s*set_driving_cell\s", "sets a driving cell")):
        if re.search(pattern, text, re.M):
            problems.append(what)
    figures = re.search(r"^# mean clock arrival at the registers.*: (.*)$", text, re.M)
    means = {}
    if figures:
        for clock, figure in re.findall(r"(\w+) ([-0-9.]+) ps", figures.group(1)):
            means[clock] = float(figure)
    if not means:
        problems.append("it states no mean clock arrival")
    result(not problems, "sdc", "%s %s" % (name, "; ".join(problems) if problems else "stands alone and names its run"))
    return means


def run_timing(corner, sdc, arcs, arguments):
    output = os.path.join(arguments.work, "timing_%s.tsv" % corner)
    log = os.path.join(arguments.work, "timing_%s.log" % corner)
    environment = dict(os.environ, CORNER=corner, SDC=sdc, DB=arguments.database, SPEF=arguments.spef,
                       ARCS=arcs, WORK=arguments.work, OUTPUT=output, THREADS=str(arguments.threads))
    with open(log, "w") as file:
        code = subprocess.run([arguments.openroad, "-no_init", "-no_splash", "-exit", "scripts/view_timing.tcl"],
                              stdout=file, stderr=subprocess.STDOUT, env=environment).returncode
    if code != 0 or not os.path.exists(output):
        give_up("timing at %s ended with code %d, see %s" % (corner, code, shown(log)))
    figures = {}
    means = {}
    for line in open(output):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "mean":
            means[fields[1]] = float(fields[2])
            continue
        timing, port, clock, kind, edge, figure, endpoint = fields
        figures[(timing, port, clock, kind, edge)] = (float(figure), endpoint)
    return means, figures


def sdc_early_derate(path):
    for line in open(path):
        derate = re.match(r"set_timing_derate -early ([0-9.]+)\s*$", line)
        if derate:
            return float(derate.group(1))
    return 1.0


def compare(corner, pins, figures, loads, early_derate, derated=False):
    # worst difference and tolerance by group, each failing arc printed
    worst = {}
    gaps = {}
    problems = 0
    for port in sorted(pins):
        group, arcs = expected_arcs(port)
        for timing in pins[port]["timing"]:
            clock = timing.get("related_pin")
            kind = {value: key for key, value in TIMING_TYPES.items()}.get(timing.get("timing_type"))
            if kind is None or clock not in arcs or kind not in arcs[clock]:
                continue
            for edge in ("rise", "fall"):
                if kind == "output":
                    table = timing.get("cell_%s" % edge, {})
                    if port not in loads:
                        result(False, "timing %s" % corner, "%s has no load in the constraints" % port)
                        problems += 1
                        continue
                    figure, bound = interpolation(table.get("index_1", []), table.get("values", []), loads[port])
                    routed = figures.get(("nominal", port, clock, "late", edge))
                    wire = figures.get(("nominal", port, clock, "wire", edge), (0.0, ""))[0]
                    early = figures.get(("ocv", port, clock, "early", edge))
                    late = figures.get(("ocv", port, clock, "late", edge))
                    label = "clock-to-output"
                else:
                    values = timing.get("%s_constraint" % edge, {}).get("values", [])
                    figure, bound = (values[0], 0.0) if len(values) == 1 else (None, None)
                    routed = figures.get(("ocv" if derated else "nominal", port, clock, kind, edge))
                    early = late = figures.get(("nominal" if derated else "ocv", port, clock, kind, edge))
                    wire = 0.0
                    label = kind
                if figure is None:
                    result(False, "timing %s" % corner, "%s %s %s: the Liberty table cannot be read" % (port, label, edge))
                    problems += 1
                    continue
                if routed is None:
                    result(False, "timing %s" % corner, "%s %s %s: the routed database has no such path" % (port, label, edge))
                    problems += 1
                    continue
                tolerance = max(TOLERANCE_PS, TOLERANCE_PCT / 100 * abs(routed[0])) + bound + max(wire, 0.0)
                difference = figure - routed[0]
                key = (group, label)
                if key not in worst or abs(difference) - tolerance > worst[key][0] - worst[key][1]:
                    worst[key] = (abs(difference), tolerance, port, edge, wire)
                against = "the routed database with the derates" if derated and label in ("setup", "hold") else "the routed database"
                if abs(difference) > tolerance:
                    result(False, "timing %s" % corner, "%s %s %s %s differs from %s: %.2f ps in the Liberty, %.2f ps routed (%s), tolerance %.2f ps"
                           % (port, label, edge, clock, against, figure, routed[0], routed[1], tolerance))
                    problems += 1
                if early and late:
                    if label not in ("setup", "hold"):
                        gap = early_derate * figure - early[0]
                    else:
                        gap = figure - late[0] if derated else late[0] - figure
                    if key not in gaps or gap > gaps[key][0]:
                        gaps[key] = (gap, port, edge)
    for (group, label), (difference, tolerance, port, edge, wire) in sorted(worst.items()):
        if difference <= tolerance:
            allowance = ", %.2f ps of it the pin's wire" % wire if label == "clock-to-output" else ""
            against = "the routed database with the derates" if derated and label in ("setup", "hold") else "the routed database"
            result(True, "timing %s" % corner, "%s %s agrees with %s, worst %.2f ps at %s %s (tolerance %.2f ps%s)"
                   % (group, label, against, difference, port, edge, tolerance, allowance))
    # the model is written without the derates, which a top level applies to its delay arcs alone
    for (group, label), (gap, port, edge) in sorted(gaps.items()):
        if label == "clock-to-output":
            print("note: timing %s: with the derates, %s change up to %.1f ps before the Liberty's clock-to-output derated by %.2f (%s %s)"
                  % (corner, group, gap, early_derate, port, edge))
        elif derated:
            print("note: timing %s: the derates add up to %.1f ps to the %s of %s over the routed figure without them (%s %s)"
                  % (corner, gap, label, group, port, edge))
        else:
            print("note: timing %s: with the derates, %s need up to %.1f ps more %s than the Liberty states (%s %s)"
                  % (corner, group, gap, label, port, edge))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="views")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--database", default="build/%s/6_final.odb" % DESIGN)
    parser.add_argument("--spef", default="build/%s/views/%s.spef" % (DESIGN, DESIGN))
    parser.add_argument("--run-key", default="build/%s/finish.key" % DESIGN)
    parser.add_argument("--work", default="build/verify/views")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    # setup and hold arcs against the routed figures with the constraints' derates, clock-to-output without
    parser.add_argument("--derated", action="store_true")
    arguments = parser.parse_args()

    for path in (arguments.database, arguments.spef, arguments.run_key):
        if not os.path.exists(path):
            give_up("no %s" % shown(path))
    os.makedirs(arguments.work, exist_ok=True)
    run = open(arguments.run_key).read().split()[0][:12]
    ports = interface_ports(arguments.interface)

    check_lef(os.path.join(arguments.views, "%s.lef" % DESIGN), ports)

    libraries = {}
    for corner in CORNERS:
        libraries[corner] = check_liberty_arcs(os.path.join(arguments.views, "%s_%s.lib" % (DESIGN, corner)), ports)

    stated = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.views, "%s_%s_%s.sdc" % (DESIGN, mode, corner))
            if not os.path.exists(path):
                result(False, "sdc", "no %s" % shown(path))
                continue
            stated[(mode, corner)] = check_sdc(path, run)

    # every arc that a port's group has, timed whether or not the Liberty has it
    arcs = os.path.join(arguments.work, "arcs.txt")
    with open(arcs, "w") as file:
        for port in sorted(ports):
            group, expected = expected_arcs(port)
            for clock, kinds in expected.items():
                file.write("%s %s %s\n" % ("output" if kinds == ["output"] else "input", port, clock))

    sdcs = {corner: os.path.join(arguments.views, "%s_func_%s.sdc" % (DESIGN, corner)) for corner in CORNERS}
    if not all(os.path.exists(path) for path in sdcs.values()):
        give_up("no functional constraints to time the views with")
    with ThreadPoolExecutor(len(CORNERS)) as pool:
        timing = dict(zip(CORNERS, pool.map(lambda corner: run_timing(corner, sdcs[corner], arcs, arguments), CORNERS)))

    for corner in CORNERS:
        means, figures = timing[corner]
        figure = stated.get(("func", corner), {})
        off = {clock: figure.get(clock, float("nan")) - mean for clock, mean in means.items()}
        result(all(abs(value) <= TOLERANCE_PS for value in off.values()), "sdc mean %s" % corner,
               "the functional constraints state %s; the routed database gives %s"
               % (", ".join("%s %.2f ps" % (clock, figure.get(clock, float("nan"))) for clock in sorted(means)),
                  ", ".join("%s %.2f ps" % (clock, mean) for clock, mean in sorted(means.items()))))
        if arguments.derated and not any(line.startswith("set_timing_derate ") for line in open(sdcs[corner])):
            result(False, "timing %s" % corner, "%s sets no derate, so a derated view cannot be told from an un-derated one"
                   % os.path.basename(sdcs[corner]))
        compare(corner, libraries[corner], figures, sdc_loads(sdcs[corner]), sdc_early_derate(sdcs[corner]), arguments.derated)

    if failures:
        print("view check: %d failures in %s" % (failures, shown(arguments.views)))
        sys.exit(1)
    print("view check: every item passed in %s" % shown(arguments.views))


if __name__ == "__main__":
    main()
