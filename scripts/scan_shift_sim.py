#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CLOCKS = ("clk", "ring_clk")
MACRO_PINS = {
    "fakeregfile_128x64": {"rdata_out": "output"},
}


class Failure(Exception):
    pass


# liberty reading

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:position]
    raise Failure("unbalanced group at offset %d" % start)


def top_groups(body, kind):
    groups = []
    depth = 0
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % kind)
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return groups
        depth = body.count("{", 0, match.start()) - body.count("}", 0, match.start())
        inner = group_body(body, match.start())
        if depth == 0:
            groups.append((match.group(1).strip().strip('"'), inner))
        position = match.start() + len(inner) + 2


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def liberty_files(platform, corner, vt):
    files = []
    for group in LIBERTY_GROUPS:
        pattern = "%s/lib/NLDM/asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (platform, group, VT_NAMES[vt], corner)
        found = sorted(glob.glob(pattern))
        if len(found) != 1:
            raise Failure("%d Liberty files match %s" % (len(found), pattern))
        files.append(found[0])
    return files


def read_cells(names, platform, corner):
    cells = {}
    by_vt = {}
    for name in names:
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", name)
        if not match:
            raise Failure("cell %s is not an ASAP7 standard cell" % name)
        by_vt.setdefault(match.group(1), set()).add(name)
    for vt, wanted in sorted(by_vt.items()):
        for path in liberty_files(platform, corner, vt):
            text = liberty_text(path)
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) in wanted:
                    cells[match.group(1)] = group_body(text, match.start())
    missing = sorted(set(names) - set(cells))
    if missing:
        raise Failure("no Liberty cell for %s" % ", ".join(missing))
    return cells


# liberty functions to verilog expressions

def expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure("unreadable function '%s'" % text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "~" + primary()
        if token == "(":
            inner = sum_terms()
            if take() != ")":
                raise Failure("unbalanced function '%s'" % text)
            result = "(" + inner + ")"
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise Failure("unreadable function '%s'" % text)
        while peek() == "'":
            take()
            result = "~" + result
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def xor_terms():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join("(%s)" % term if len(terms) > 1 else term for term in terms)

    def sum_terms():
        terms = [xor_terms()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_terms())
        return " | ".join("(%s)" % term if len(terms) > 1 else term for term in terms)

    result = sum_terms()
    if peek() is not None:
        raise Failure("unreadable function '%s'" % text)
    return result


def clock_event(text):
    if re.fullmatch(r"\w+", text.strip()):
        return "posedge %s" % text.strip(), None
    return "posedge clock_event", expression(text)


def cell_model(name, body):
    pins = []
    states = []
    lines = []
    for pin, pin_body in top_groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise Failure("%s/%s has direction %s" % (name, pin, direction))
        pins.append((pin, direction))
        function = attribute(pin_body, "function")
        state_function = attribute(pin_body, "state_function")
        if direction == "output":
            if function is not None:
                lines.append("  assign %s = %s;" % (pin, expression(function)))
            elif state_function is not None:
                lines.append("  assign %s = %s;" % (pin, expression(state_function)))
            else:
                raise Failure("%s/%s has no function" % (name, pin))

    for kind in ("ff", "latch"):
        for names, group in top_groups(body, kind):
            state, inverse = [part.strip() for part in names.split(",")]
            for unsupported in ("clear", "preset"):
                if attribute(group, unsupported):
                    raise Failure("%s: %s with %s has no model" % (name, kind, unsupported))
            states.append("  reg %s;" % state)
            states.append("  wire %s = ~%s;" % (inverse, state))
            if kind == "ff":
                event, clock = clock_event(attribute(group, "clocked_on"))
                if clock:
                    states.append("  wire clock_event = %s;" % clock)
                lines.append("  always @(%s) %s <= %s;" % (event, state, expression(attribute(group, "next_state"))))
            else:
                lines.append("  always @(*) if (%s) %s <= %s;" % (
                    expression(attribute(group, "enable")), state, expression(attribute(group, "data_in"))))

    # the clock gate is a statetable in the Liberty view, modelled here as its
    # latch and AND
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise Failure("%s: clock gate style %s has no model" % (name, gating))
        states.append("  reg IQ;")
        states.append("  always @(*) if (!CLK) IQ <= ENA | SE;")
    elif "statetable" in body:
        raise Failure("%s has a state table" % name)

    ports = ", ".join(pin for pin, _ in pins)
    declarations = ["  %s %s;" % (direction, pin) for pin, direction in pins]
    return "module %s (%s);\n%s\nendmodule\n" % (name, ports, "\n".join(declarations + states + lines))


def write_cell_models(names, path, platform, corner="SS"):
    cells = read_cells(names, platform, corner)
    with open(path, "w") as file:
        file.write("// generated by scripts/scan_shift_sim.py from the kit's Liberty views\n")
        file.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            file.write(cell_model(name, cells[name]))
    return cells


# netlist reading

def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\\?\S+)", text)
    if len(modules) != 1:
        raise Failure("%s holds %d modules, one expected" % (path, len(modules)))
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise Failure("unreadable assign: %s" % statement[:80])
            assigns.append((clean_name(match.group(1)), clean_name(match.group(2))))
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Failure("unreadable statement: %s" % statement[:80])
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(3)):
            pins[pin] = clean_name(net) if net.strip() else None
        instances.append((match.group(1), clean_name(match.group(2)), pins))
    return instances, assigns


# chains

def read_chain_report(path):
    chains = []
    with open(path) as file:
        for line in file:
            if line.startswith("chain "):
                match = re.fullmatch(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)", line.strip())
                if not match:
                    raise Failure("unparsed line in %s: %s" % (path, line.strip()))
                chains.append({"index": int(match.group(1)), "clock": match.group(2), "in": match.group(3),
                               "out": match.group(4), "length": int(match.group(5)), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(clean_name(line))
            elif line.strip():
                raise Failure("unparsed line in %s: %s" % (path, line.strip()))
    if not chains:
        raise Failure("%s lists no chain" % path)
    for position, chain in enumerate(chains):
        if chain["index"] != position or len(chain["flops"]) != chain["length"]:
            raise Failure("%s: chain %d is inconsistent" % (path, chain["index"]))
    return chains


def trace_chain(out_port, in_port, drivers, limit):
    flops = []
    inversions = 0
    net = out_port
    for _ in range(limit):
        if net == in_port:
            flops.reverse()
            return flops, inversions
        if net not in drivers:
            raise Failure("net %s has no driver" % net)
        cell, name, pin, pins = drivers[net]
        if cell == "assign":
            net = pins
        elif re.match(r"SDFH", cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI")
        elif re.match(r"(BUF|HB)", cell):
            net = pins.get("A")
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            net = pins.get("A")
        else:
            raise Failure("%s is driven by %s (%s), which is not a chain cell" % (net, name, cell))
        if net is None:
            raise Failure("%s (%s) has an open input on the chain" % (name, cell))
    raise Failure("no path back to %s within %d cells" % (in_port, limit))


def driver_map(instances, assigns, directions):
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if net is not None and directions.get(cell, {}).get(pin) == "output":
                drivers[net] = (cell, name, pin, pins)
    for target, source in assigns:
        drivers[target] = ("assign", target, None, source)
    return drivers


def pin_directions(cells):
    directions = {}
    for name, body in cells.items():
        directions[name] = {pin: attribute(pin_body, "direction") for pin, pin_body in top_groups(body, "pin")}
    directions.update(MACRO_PINS)
    return directions


# spares

def expected_spares():
    value = os.environ.get("SPARES_EXPECTED", "")
    if value == "":
        try:
            result = subprocess.run(["tclsh"], input="source flow/settings.tcl\nputs $spares(count)\n",
                                    capture_output=True, text=True)
        except OSError as error:
            raise Failure("tclsh: %s" % error)
        if result.returncode != 0:
            raise Failure("flow/settings.tcl gives no spares(count): %s" % result.stderr.strip())
        value = result.stdout.strip()
    if not re.fullmatch(r"\d+", value):
        raise Failure("the expected spare count '%s' is not a cell count" % value)
    return int(value)


# the mapping is read by the same Tcl as the layout checks use, so that both agree on every line
def mapped_spares():
    path = os.environ.get("SPARE_MAP", "")
    if path == "":
        return path, []
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_map.tcl")
    program = ("source {%s}\nif {[catch {read_spare_map $env(SPARE_MAP)} map]} {puts stderr $map; exit 1}\n"
               "puts [join [dict keys [dict get $map spares]] \\n]\n" % script)
    try:
        result = subprocess.run(["tclsh"], input=program, capture_output=True, text=True)
    except OSError as error:
        raise Failure("tclsh: %s" % error)
    if result.returncode != 0:
        raise Failure("SPARE_MAP %s" % (result.stderr.strip() or "could not be read"))
    names = [clean_name(name) for name in result.stdout.split()]
    if not names:
        raise Failure("SPARE_MAP %s lists no spare" % path)
    return path, names


# simulation

def run(command, log):
    with open(log, "w") as file:
        try:
            return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            file.write("%s: %s\n" % (command[0], error))
            return 127


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bits", type=int, default=200)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    os.makedirs(arguments.work, exist_ok=True)
    problems = []

    try:
        spares_expected = expected_spares()
        map_file, used = mapped_spares()
        report = read_chain_report(arguments.chains)
        instances, assigns = read_netlist(arguments.netlist)
    except (Failure, OSError) as error:
        print("scan-sim: FAIL, %s" % error)
        return 1

    masters = sorted({cell for cell, _, _ in instances if cell not in MACRO_PINS})
    models = os.path.join(arguments.work, "cells.v")
    try:
        cells = write_cell_models(masters, models, platform)
    except (Failure, OSError) as error:
        print("scan-sim: FAIL, %s" % error)
        return 1

    # the spares are unclocked and on no chain by design, and every other flop
    # must be on a chain; a netlist from before the placement stage holds no spares
    sequential = {name for name, body in cells.items() if top_groups(body, "ff")}
    named = [name for _, name, _ in instances if name.startswith("spare_")]
    if len(named) != spares_expected:
        problems.append((None, "netlist: %d cells named spare_*, %d expected" % (len(named), spares_expected)))

    # a spare in use by a metal-only change is a working cell, and a used flop must be on a chain
    set_aside = set(named) - set(used)
    spares = [name for name in named if name in set_aside]
    spare_flops = [name for cell, name, _ in instances if cell in sequential and name in set_aside]
    flops = [name for cell, name, _ in instances if cell in sequential and name not in set_aside]
    missing = [name for name in used if name not in named]
    if missing:
        problems.append((None, "netlist: %d spares of %s are not in the netlist, %s first" % (
            len(missing), map_file, missing[0])))
    reported = {name for chain in report for name in chain["flops"]}
    unreported = [name for cell, name, _ in instances if cell in sequential and name in used and name not in reported]
    if unreported:
        problems.append((None, "%s: %d spare flops of %s are on no chain, %s first" % (
            arguments.chains, len(unreported), map_file, unreported[0])))

    # chains as the netlist connects them, from each scan_out back to its scan_in
    drivers = driver_map(instances, assigns, pin_directions(cells))
    flop_count = sum(1 for cell, _, _ in instances if cell.startswith("SDFH"))
    traced = {}
    for chain in report:
        try:
            traced[chain["index"]] = trace_chain(chain["out"], chain["in"], drivers, 4 * flop_count + 100)
        except Failure as error:
            traced[chain["index"]] = None
            problems.append((chain["index"], "netlist: %s" % error))

    # length, inversion and clock of every chain
    for chain in report:
        if chain["clock"] not in CLOCKS:
            print("scan-sim: FAIL, %s: chain %d is on clock %s, which the simulation does not drive" % (
                arguments.chains, chain["index"], chain["clock"]))
            return 1
    settings = os.path.join(arguments.work, "chains.txt")
    with open(settings, "w") as file:
        for chain in report:
            trace = traced[chain["index"]]
            inverting = (trace[1] if trace else chain["length"]) % 2
            file.write("%d %d %d\n" % (chain["length"], inverting, CLOCKS.index(chain["clock"])))

    binary = os.path.join(arguments.work, "obj", "Vscan_shift_tb")
    build_log = os.path.join(arguments.work, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "--Mdir", os.path.join(arguments.work, "obj"),
               "-o", "Vscan_shift_tb", "-CFLAGS", "-O1", "--output-split", "20000",
               "--output-split-cfuncs", "2000", "-GCHAINS=%d" % len(report),
               models, "tb/fakeregfile_128x64.sv", arguments.netlist, "scripts/scan_shift_sim.sv"]
    if run(command, build_log) != 0:
        print("scan-sim: FAIL, Verilator could not build the netlist, see %s" % build_log)
        return 1

    sim_log = os.path.join(arguments.work, "sim.log")
    command = [binary, "+chains=%s" % settings, "+bits=%d" % arguments.bits, "+period=%g" % arguments.period,
               "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed, "+seed=%d" % arguments.seed]
    status = run(command, sim_log)
    with open(sim_log) as file:
        lines = file.read().splitlines()
    results = {}
    pulses = {}
    for line in lines:
        match = re.fullmatch(r"CHAIN (\d+) checked (\d+) misses (\d+) first (-?\d+) moved (\d+)", line.strip())
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4, 5))
        match = re.fullmatch(r"CLOCK (\w+) pulses (\d+)", line.strip())
        if match:
            pulses[match.group(1)] = int(match.group(2))
    for line in lines:
        if line.startswith("SCAN ERROR"):
            problems.append((None, "simulation: %s" % line[len("SCAN ERROR "):]))
    if status != 0 or "SCAN DONE" not in lines:
        problems.append((None, "simulation ended with status %d, see %s" % (status, sim_log)))

    # one line per chain
    print("clk and ring_clk run one at a time: %s" % ", then ".join(
        "%s %s pulses" % (clock, pulses.get(clock, "no")) for clock in CLOCKS))
    print("chain  clock     length  inverting  bits  misses  moved  netlist order")
    for chain in report:
        index = chain["index"]
        trace = traced[index]
        if trace is None:
            order = "unreadable"
        elif trace[0] == chain["flops"]:
            order = "as reported"
        else:
            order = "differs (%d flops traced)" % len(trace[0])
            problems.append((index, "netlist: traced chain differs from %s" % arguments.chains))
        inverting = "yes" if (trace[1] if trace else chain["length"]) % 2 else "no"
        other = CLOCKS[1 - CLOCKS.index(chain["clock"])]
        if index in results:
            checked, misses, first, moved = results[index]
            if misses or checked != arguments.bits:
                problems.append((index, "simulation: %d of %d bits wrong with %s alone running, first at clock %d" % (
                    misses, checked, chain["clock"], first)))
            if moved:
                problems.append((index, "simulation: scan_out[%d] changed %d time%s while %s ran and %s was held" % (
                    index, moved, "" if moved == 1 else "s", other, chain["clock"])))
            bits = "%5d  %6d  %5d" % (checked, misses, moved)
        else:
            bits = "    -       -      -"
            problems.append((index, "simulation: no result"))
        print("%5d  %-8s  %6d  %-9s  %s  %s" % (index, chain["clock"], chain["length"], inverting, bits, order))

    # coverage of the flops outside the spares
    if all(traced.values()):
        on_chain = {name for flops_traced, _ in traced.values() for name in flops_traced}
        off_chain = [name for name in flops if name not in on_chain]
        chained_spares = [name for name in spare_flops if name in on_chain]
        in_use = ", %d in use by %s" % (len(used), map_file) if map_file else ""
        print("flops outside the spares %d, %d of them on a chain, spare cells %d (%d flops) set aside%s" % (
            len(flops), len(flops) - len(off_chain), len(spares), len(spare_flops), in_use))
        if off_chain:
            problems.append((None, "netlist: %d of %d flops outside the spares are on no chain, %s first" % (
                len(off_chain), len(flops), off_chain[0])))
        if chained_spares:
            problems.append((None, "netlist: %d spare flops are on a chain, %s first" % (
                len(chained_spares), chained_spares[0])))
    else:
        problems.append((None, "netlist: coverage not checked, since a chain could not be traced"))

    for index, text in problems:
        print("scan-sim: FAIL%s, %s" % ("" if index is None else " chain %d" % index, text))
    if problems:
        return 1
    print("scan-sim: PASS, %d chains, %d flops, %d spare cells set aside%s" % (
        len(report), sum(chain["length"] for chain in report), len(spares),
        ", %d in use by %s" % (len(used), map_file) if map_file else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
