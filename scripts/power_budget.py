#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

MACRO = "fakeregfile_128x64"
SRAM_CLOCK_PINS = ("rclk", "wclk")
CLOCK_PORTS = ("clk", "ring_clk")
UNITS = (
    ("engine[", "engine[*]"),
    ("u_density_table", "u_density_table"),
    ("u_crossbar", "u_crossbar"),
    ("u_median_front", "u_median_front"),
    ("u_median_back", "u_median_back"),
    ("u_cell_input_front", "u_cell_input_front"),
    ("u_cell_input_back", "u_cell_input_back"),
    ("u_seed_buffer", "u_seed_buffer"),
    ("u_result_stage", "u_result_stage"),
    ("u_frame_control", "u_frame_control"),
    ("u_config_", "u_config_*"),
    ("layer_group[", "layer_group[*]"),
)
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUTS = ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L")
CLOCK_TREE_NAMES = ("clkbuf", "clkload", "delaybuf")
SPARE_NAMES = ("spare_", "tie_spare_")


class Failure(Exception):
    pass


def read_instances(path):
    rows = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path} has no known header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number} has {len(fields)} fields, 6 expected")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number} cannot be read: {line}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path}:{number} total differs from its parts")
        rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        raise Failure(f"{path} lists no instances")
    return rows


def read_activity(path):
    # pin names as sign-off writes them, with the Tcl escapes and '.' before the pin
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("set \"::so::activity("):
            continue
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}:{number} cannot be read: {line}")
        try:
            rate, probability = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise Failure(f"{path}:{number} cannot be read: {line}")
        activity[match.group(1).replace("\\", "")] = (rate, probability)
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Failure("unbalanced braces in the Liberty file")


def flat_value(body, kind, where):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{", body)
    if not match:
        raise Failure(f"{where} has no {kind}")
    table = body[match.end() - 1:group_end(body, match.end() - 1) + 1]
    values = re.search(r"values\s*\(([^)]*)\)", table)
    if not values:
        raise Failure(f"{where} {kind} has no values")
    numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", values.group(1))]
    if not numbers:
        raise Failure(f"{where} {kind} has no values")
    # a slew-dependent table would need the slew at each pin, which is not read here
    if max(numbers) - min(numbers) > 1e-12:
        raise Failure(f"{where} {kind} depends on slew ({values.group(1).strip()})")
    return numbers[0]


def read_macro_liberty(path):
    try:
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")

    voltage = re.search(r'voltage_unit\s*:\s*"?([0-9.]+)\s*(m?V)"?', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(pf|ff)\s*\)", text, flags=re.I)
    if not voltage or not capacitance:
        raise Failure(f"{path} gives no voltage or capacitance unit")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    farads = float(capacitance.group(1)) * (1e-12 if capacitance.group(2).lower() == "pf" else 1e-15)
    energy_unit = farads * volts * volts

    cell = re.search(r"cell\s*\(\s*\"?" + MACRO + r"\"?\s*\)\s*\{", text)
    if not cell:
        raise Failure(f"{path} has no cell {MACRO}")
    body = text[cell.end() - 1:group_end(text, cell.end() - 1) + 1]

    pins = {}
    position = 0
    pin_pattern = re.compile(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{")
    while True:
        match = pin_pattern.search(body, position)
        if not match:
            break
        end = group_end(body, match.end() - 1)
        pin_body = body[match.end():end]
        position = end + 1
        energies = []
        for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body):
            group = pin_body[power.end() - 1:group_end(pin_body, power.end() - 1) + 1]
            where = f"{path} {match.group(2)}"
            if "related_pin" in group:
                raise Failure(f"{where} has internal power on an arc, which is not read here")
            rise = flat_value(group, "rise_power", where)
            fall = flat_value(group, "fall_power", where)
            energies.append((rise, fall))
        if not energies:
            pins[match.group(2)] = (match.group(1), None)
            continue
        if len(set(energies)) != 1:
            raise Failure(f"{path} {match.group(2)} has internal power that depends on its 'when' condition")
        rise, fall = energies[0]
        pins[match.group(2)] = (match.group(1), (rise * energy_unit, fall * energy_unit))
    for name in SRAM_CLOCK_PINS:
        if name not in pins or pins[name][1] is None:
            raise Failure(f"{path} gives no internal power for pin {name}")
    return pins


def read_netlist(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    connections = {}
    assigns = []
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for part in text.split(";"):
        part = part.strip()
        if not part or part.split(None, 1)[0] in ("module", "endmodule", "input", "output", "inout", "wire"):
            continue
        if part.startswith("assign"):
            left, _, right = part[len("assign"):].partition("=")
            assigns.append((left.strip().lstrip("\\").strip(), right.strip().lstrip("\\").strip()))
            continue
        match = statement.match(part)
        if not match:
            raise Failure(f"{path}: cannot read the statement '{part[:80]}'")
        name = match.group(2).strip().lstrip("\\")
        cells[name] = match.group(1)
        connections[name] = {pin_name: net.strip().lstrip("\\") for pin_name, net in pin.findall(match.group(3))}
    if not cells:
        raise Failure(f"{path} holds no cells")
    return cells, connections, assigns


def trace_clocks(cells, connections, assigns):
    # every flop and SRAM clock pin, walked from the clock ports through the
    # buffers and inverters of the tree and the clock gates
    loads = defaultdict(list)
    for name, pins in connections.items():
        for pin_name, net in pins.items():
            if pin_name not in OUTPUTS:
                loads[net].append((name, pin_name))
    for left, right in assigns:
        loads[right].append(("=", left))

    sinks = {}
    tree = set()
    for port in CLOCK_PORTS:
        pending = [(port, False)]
        seen = set()
        while pending:
            net, gated = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin_name in loads[net]:
                if name == "=":
                    pending.append((pin_name, gated))
                    continue
                cell = cells[name]
                if BUFFER.match(cell) and pin_name == "A":
                    tree.add(name)
                    output = connections[name].get("Y", "")
                    if output:
                        pending.append((output, gated))
                elif CLOCK_GATE.match(cell) and pin_name == "CLK":
                    tree.add(name)
                    pending.append((connections[name]["GCLK"], True))
                elif SEQUENTIAL.match(cell) and pin_name == "CLK":
                    sinks[(name, pin_name)] = (port, gated)
                elif cell == MACRO and pin_name in SRAM_CLOCK_PINS:
                    sinks[(name, pin_name)] = (port, gated)
                else:
                    raise Failure(f"clock {port} reaches pin {pin_name} of {name} ({cell})")
    return sinks, tree


def classify(name, cell):
    if name.startswith("hold"):
        return "hold"
    if name.startswith(CLOCK_TREE_NAMES) or CLOCK_GATE.match(cell):
        return "clock"
    if cell == MACRO:
        return "macro"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


def unit_of(name):
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(SPARE_NAMES):
        return "spare cells"
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return "other"


def budget(folder, limits_file):
    report_file = folder / "report.json"
    try:
        report = json.loads(report_file.read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the figures of {report_file}: {error}")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "period_clk_ns", "period_ring_clk_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{report_file} has no figure {key}")

    try:
        limits = tomllib.loads(limits_file.read_text())
        macro_mw = float(limits["power"]["macro_mw"][MACRO])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read power.macro_mw.{MACRO} from {limits_file}: {error}")

    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    liberty_file = folder / "power" / "macro0.lib"
    liberty = read_macro_liberty(liberty_file)
    cells, connections, assigns = read_netlist(folder / "layout" / "final.v")
    sinks, tree = trace_clocks(cells, connections, assigns)

    # every cell of the netlist has its row
    listed = {row[0] for row in rows}
    if len(listed) != len(rows):
        raise Failure("instances.tsv lists an instance twice")
    missing = sorted(name for name in cells if name not in listed)
    if missing:
        raise Failure(f"{len(missing)} cells of layout/final.v have no row in instances.tsv, {missing[0]} first")

    # sums against the sign-off figures
    sums = [sum(row[index] for row in rows) * 1e3 for index in (2, 3, 4)]
    for value, key in zip(sums, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(value - figures[key]) > 0.01:
            raise Failure(f"instances.tsv sums to {value:.4f} mW against {key} {figures[key]:.4f}")
    macros = [row for row in rows if row[1] == MACRO]
    if not macros:
        raise Failure(f"instances.tsv holds no {MACRO}")

    # clock rates of the workload
    rates = {}
    for port, key in zip(CLOCK_PORTS, ("period_clk_ns", "period_ring_clk_ns")):
        if port not in activity:
            raise Failure(f"activity.tcl has no rate for port {port}")
        rates[port] = activity[port][0]
        expected = 2.0 / (figures[key] * 1e-9)
        if abs(rates[port] - expected) > 0.005 * expected:
            raise Failure(f"port {port} toggles {rates[port]:.4g}/s, {expected:.4g}/s expected from {key}")
    cycle_rate = rates["clk"] / 2.0

    def pin_rate(instance, pin_name):
        key = f"{instance}.{pin_name}"
        if key not in activity:
            raise Failure(f"activity.tcl has no rate for {key}")
        return activity[key][0]

    # SRAM clock pins, Liberty energy times toggle rate
    sram_clock_w = 0.0
    sram_pins = []
    bases = set()
    for name, cell, internal, switching, leakage in macros:
        clock_w = 0.0
        for pin_name in SRAM_CLOCK_PINS:
            rise, fall = liberty[pin_name][1]
            rate = pin_rate(name, pin_name)
            power = (rise + fall) / 2.0 * rate
            if (name, pin_name) not in sinks:
                raise Failure(f"{name}/{pin_name} is reached by no clock port")
            port, gated = sinks[(name, pin_name)]
            sram_pins.append((name, pin_name, rate, power, port, gated))
            clock_w += power
        rest_model = {"scalar": 0.0, "all": 0.0}
        for pin_name, (kind, energy) in liberty.items():
            if pin_name in SRAM_CLOCK_PINS or energy is None:
                continue
            if kind == "pin":
                rate = pin_rate(name, pin_name)
                rest_model["scalar"] += (energy[0] + energy[1]) / 2.0 * rate
            else:
                bits = [value[0] for key, value in activity.items() if key.startswith(f"{name}.{pin_name}[")]
                if not bits:
                    raise Failure(f"activity.tcl has no rate for {name}.{pin_name}")
                rate = sum(bits)
            rest_model["all"] += (energy[0] + energy[1]) / 2.0 * rate
        matched = [model for model, value in rest_model.items() if abs(clock_w + value - internal) <= 1e-3 * internal]
        bases.add(tuple(matched))
        if not matched:
            raise Failure(f"{name}: internal power {internal * 1e3:.4f} mW is not the Liberty energy of its pins at "
                          f"their toggle rates ({(clock_w + rest_model['scalar']) * 1e3:.4f} mW with scalar pins alone, "
                          f"{(clock_w + rest_model['all']) * 1e3:.4f} mW with every pin)")
        sram_clock_w += clock_w
    if len(bases) != 1:
        raise Failure("the macros differ in which pins their internal power covers")
    rest_basis = bases.pop()[0]

    # classes
    dynamic = defaultdict(float)
    leakage_w = 0.0
    for name, cell, internal, switching, leakage in rows:
        dynamic[classify(name, cell)] += internal + switching
        leakage_w += leakage
    macro_added = macro_mw * len(macros)
    classes = [
        ("SRAM clock pins", sram_clock_w * 1e3),
        ("SRAM other", (dynamic["macro"] - sram_clock_w) * 1e3 + macro_added),
        ("sequential", dynamic["sequential"] * 1e3),
        ("combinational logic", dynamic["combinational"] * 1e3),
        ("clock tree", dynamic["clock"] * 1e3),
        ("hold buffers", dynamic["hold"] * 1e3),
        ("leakage", leakage_w * 1e3),
    ]
    total = sum(value for _, value in classes)
    if abs(total - figures["power_mw"]) > 0.01:
        raise Failure(f"the classes add up to {total:.4f} mW, sign-off's power_mw is {figures['power_mw']:.4f}")

    # clock tree by name against the traced tree
    named = {row[0] for row in rows if classify(row[0], row[1]) == "clock"}
    for name in sorted(tree - named):
        raise Failure(f"{name} ({cells[name]}) is on the clock tree but not named as a clock tree cell")
    for name in sorted(named - tree):
        if not name.startswith("clkload"):
            raise Failure(f"{name} is named as a clock tree cell but no clock reaches it")

    # units
    units = defaultdict(lambda: [0.0, 0.0])
    for name, cell, internal, switching, leakage in rows:
        unit = "clock tree" if classify(name, cell) == "clock" else unit_of(name)
        units[unit][0] += internal + switching
        units[unit][1] += leakage
    units["layer_group[*]"][0] += macro_added * 1e-3

    # flops of each unit
    flops = defaultdict(list)
    for name, cell, internal, switching, leakage in rows:
        if not SEQUENTIAL.match(cell) or name.startswith(SPARE_NAMES):
            continue
        if (name, "CLK") not in sinks:
            raise Failure(f"flop {name} is reached by no clock port")
        port, gated = sinks[(name, "CLK")]
        clock_rate = pin_rate(name, "CLK")
        if not gated and abs(clock_rate - rates[port]) > 1e-3 * rates[port]:
            raise Failure(f"flop {name} has no clock gate, yet its clock pin toggles {clock_rate:.4g}/s against {rates[port]:.4g}/s at {port}")
        output = next((pin_name for pin_name in ("QN", "Q", "D") if f"{name}.{pin_name}" in activity), None)
        if output is None:
            raise Failure(f"activity.tcl has no Q, QN or D rate for flop {name}")
        data = pin_rate(name, output) / (rates[port] / 2.0)
        flops[unit_of(name)].append((internal + switching, gated, clock_rate / rates[port], data))

    return {
        "figures": figures,
        "classes": classes,
        "total": total,
        "macro_count": len(macros),
        "macro_mw": macro_mw,
        "energies": {pin_name: liberty[pin_name][1] for pin_name in SRAM_CLOCK_PINS},
        "liberty_file": liberty_file,
        "rest_basis": rest_basis,
        "sram_pins": sram_pins,
        "cycle_rate": cycle_rate,
        "units": units,
        "flops": flops,
    }


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def render(folder, result, title):
    lines = []
    if title:
        lines += [title, ""]
    figures = result["figures"]
    total = result["total"]
    lines.append(f"power of the sign-off run in {folder.resolve().name}, TT, the workload, clk at {figures['period_clk_ns']} ns "
                 f"({result['cycle_rate'] / 1e9:.4f} GHz from the toggle rate of port clk)")
    lines.append("")

    lines.append(f"{'class':<22} {'mW':>9} {'%':>7}")
    for label, value in result["classes"]:
        lines.append(f"{label:<22} {value:9.3f} {percent(value, total):7.2f}")
    lines.append(f"{'total':<22} {total:9.3f} {100.0:7.2f}")
    lines.append(f"{'sign-off power_mw':<22} {figures['power_mw']:9.3f}")
    lines.append("")
    lines.append("Leakage is that of every cell, SRAMs included, and the other classes are internal and switching power.")
    lines.append(f"SRAM other holds {result['macro_mw']:g} mW for each of the {result['macro_count']} macros, "
                 "added by sign-off (power.macro_mw), with the rest of their internal and switching power.")
    energy = result["energies"]
    text = ", ".join(f"{pin_name} {rise * 1e12:.3f} pJ rising and {fall * 1e12:.3f} pJ falling"
                     for pin_name, (rise, fall) in energy.items())
    lines.append(f"SRAM clock pin energy per edge from {result['liberty_file'].name}: {text}.")
    if result["rest_basis"] == "scalar":
        lines.append("The macro internal power of instances.tsv is that energy times the toggle rate of each clock pin, plus "
                     "the Liberty energy of the scalar pins ren_in and wen_in. The bus pins carry no internal power in sign-off's figures.")
    else:
        lines.append("The macro internal power of instances.tsv is that energy times the toggle rate of each clock pin, "
                     "plus the Liberty energy of every other input pin.")
    lines.append("")

    lines.append(f"{'SRAM clock pin':<40} {'clock':<8} {'gated':<6} {'toggles/s':>11} {'per_cycle':>9} {'%':>7} {'mW':>7}")
    for name, pin_name, rate, power, port, gated in result["sram_pins"]:
        per_cycle = rate / result["cycle_rate"]
        lines.append(f"{name + '/' + pin_name:<40} {port:<8} {'yes' if gated else 'no':<6} {rate:11.5g} {per_cycle:9.3f} "
                     f"{percent(per_cycle, 2.0):7.2f} {power * 1e3:7.3f}")
    lines.append("A clock pin that toggles on every edge of clk makes 2 toggles a cycle (100 %).")
    lines.append("")

    units = result["units"]
    order = [label for _, label in UNITS]
    order += ["clock tree", "hold buffers", "spare cells", "other"]
    lines.append(f"{'unit':<22} {'dynamic_mW':>10} {'leakage_mW':>10} {'total_mW':>9} {'%':>7}")
    unit_total = 0.0
    for unit in order:
        if unit not in units:
            raise Failure(f"no instance belongs to {unit}")
        dynamic, leakage = units[unit]
        value = (dynamic + leakage) * 1e3
        unit_total += value
        lines.append(f"{unit:<22} {dynamic * 1e3:10.3f} {leakage * 1e3:10.3f} {value:9.3f} {percent(value, total):7.2f}")
    if abs(unit_total - total) > 0.01:
        raise Failure(f"the units add up to {unit_total:.4f} mW against {total:.4f}")
    lines.append(f"{'total':<22} {'':>10} {'':>10} {unit_total:9.3f} {100.0:7.2f}")
    lines.append("The clock tree row holds the clock buffers, clock loads, delay buffers and clock gates of every unit. "
                 "The SRAMs, their added power and their tie cells are in layer_group[*], and other holds the port and "
                 "repair buffers, the reset synchronizers, taps, fill and decaps.")
    lines.append("")

    flops = result["flops"]
    lines.append(f"{'unit':<22} {'flops':>6} {'flop_mW':>8} {'ungated_%':>9} {'ungated_mW':>10} {'data_%':>7} "
                 f"{'gated_%':>8} {'gated_mW':>8} {'data_%':>7} {'open_%':>7}")
    for unit in order:
        if unit not in flops:
            continue
        entries = flops[unit]
        ungated = [entry for entry in entries if not entry[1]]
        gated = [entry for entry in entries if entry[1]]

        def mean(values):
            values = list(values)
            return f"{100.0 * sum(values) / len(values):.1f}" if values else "-"

        lines.append(f"{unit:<22} {len(entries):6d} {sum(entry[0] for entry in entries) * 1e3:8.3f} "
                     f"{percent(len(ungated), len(entries)):9.1f} {sum(entry[0] for entry in ungated) * 1e3:10.3f} "
                     f"{mean(entry[3] for entry in ungated):>7} {percent(len(gated), len(entries)):8.1f} "
                     f"{sum(entry[0] for entry in gated) * 1e3:8.3f} {mean(entry[3] for entry in gated):>7} "
                     f"{mean(entry[2] for entry in gated):>7}")
    count = sum(len(entries) for entries in flops.values())
    power = sum(entry[0] for entries in flops.values() for entry in entries) * 1e3
    lines.append(f"{'total':<22} {count:6d} {power:8.3f}")
    lines.append("Flop power is internal and switching power, the clock pin included, and the spare flops are left out. "
                 "A flop is gated when a clock gate lies between the clock port and its clock pin in layout/final.v, "
                 "and every ungated flop toggles its clock pin every cycle. data_% is the toggle rate of QN per cycle of the flop's "
                 "clock port, and open_% the toggle rate of the gated clock pins as a share of that of the port.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="power and clock budget of a sign-off run")
    parser.add_argument("folder", type=Path, help="sign-off output folder of the design")
    parser.add_argument("--out", type=Path, help="write the table to this file as well")
    parser.add_argument("--limits", type=Path, help="limits file with power.macro_mw (signoff/<design>.limits.toml)")
    parser.add_argument("--title", default="", help="first line of the table")
    arguments = parser.parse_args()

    limits = arguments.limits
    if limits is None:
        limits = Path(__file__).resolve().parent.parent / "signoff" / f"{arguments.folder.resolve().name}.limits.toml"
    try:
        result = budget(arguments.folder, limits)
        text = render(arguments.folder, result, arguments.title)
    except Failure as failure:
        print(f"power-budget: FAIL, {failure}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if arguments.out:
        arguments.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
