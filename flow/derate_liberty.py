#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import statistics
import sys

DESIGN = "isolation_unit"
CONSTRAINT_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
               "min_clock_tree_path", "max_clock_tree_path", "three_state_enable", "three_state_disable"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
MARK = "Setup and hold arcs carry the OCV derates of the constraints, clock-to-output and clock tree arcs do not."

# the derate can only add to a requirement, so a smaller figure means the measurement went wrong
SLACK_PS = 0.005


def fail(text):
    sys.exit("derate: %s" % text)


def read_table(path):
    figures = {}
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        fail(str(error))
    for row in rows:
        if row["pass"] == "driver":
            figures.setdefault("driver", {})[(row["port"], row["edge"])] = float(row["figure"])
            continue
        key = (row["pass"], row["port"], row["clock"], row["kind"], row["edge"])
        figures[key] = max(figures.get(key, float("-inf")), float(row["figure"]))
    if not any(key[0] == "derated" for key in figures):
        fail("%s has no derated figure" % path)
    return figures


def added(figures, port, clock, kind, edge):
    nominal = figures.get(("nominal", port, clock, kind, edge))
    derated = figures.get(("derated", port, clock, kind, edge))
    if nominal is None or derated is None:
        fail("no routed %s %s of %s to %s to add the derates to" % (kind, edge, port, clock))
    if derated < nominal - SLACK_PS:
        fail("%s %s of %s to %s is %.4f ps with the derates and %.4f ps without"
             % (kind, edge, port, clock, derated, nominal))

    # the same difference at a transition on the pins, where the model has none
    slewed = [figures.get((name, port, clock, kind, edge)) for name in ("slewed_nominal", "slewed_derated")]
    if None in slewed:
        fail("no %s %s of %s to %s at a transition on the pins" % (kind, edge, port, clock))
    return derated - nominal, (slewed[1] - slewed[0]) - (derated - nominal)


def shift_values(line, offset):
    opening = line.index("(")
    closing = line.rindex(")")
    inside = NUMBER.sub(lambda number: "%.5f" % (float(number.group(0)) + offset), line[opening:closing])
    return line[:opening] + inside + line[closing:]


def derate_timing(lines, pin, figures, additions):
    attributes = {}
    for line in lines:
        attribute = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute:
            attributes[attribute.group(1)] = attribute.group(2).strip()
    timing_type = attributes.get("timing_type")
    if timing_type in DELAY_TYPES:
        return lines
    if timing_type not in CONSTRAINT_KINDS:
        fail("%s has a %s arc, for which no derate is measured" % (pin, timing_type))
    kind = CONSTRAINT_KINDS[timing_type]
    clock = attributes.get("related_pin")

    edited = []
    edge = None
    for line in lines:
        group = re.match(r"\s*(rise|fall)_constraint\s*\(", line)
        if group:
            edge = group.group(1)
        elif re.match(r"\s*values\s*\(", line):
            if edge is None or line.rstrip().endswith("\\"):
                fail("%s %s to %s: values that cannot be read" % (pin, kind, clock))
            offset, moved = added(figures, pin, clock, kind, edge)
            additions.append((kind, offset, pin, clock, edge, moved))
            line = shift_values(line, offset)
        elif re.match(r"\s*}", line):
            edge = None
        edited.append(line)
    return edited


def derate_liberty(text, figures, header):
    output = [header]
    additions = []
    pin = None
    timing = None
    depth = 0
    for line in text.splitlines():
        opening = line.count("{")
        closing = line.count("}")
        if timing is not None:
            timing.append(line)
            depth += opening - closing
            if depth == 0:
                output.extend(derate_timing(timing, pin, figures, additions))
                timing = None
            continue
        named = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if named:
            pin = named.group(1)
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            if pin is None:
                fail("a timing group outside a pin")
            timing = [line]
            depth = opening - closing
            continue
        output.append(line)
    if timing is not None:
        fail("unbalanced braces in a timing group of %s" % pin)
    return "\n".join(output) + "\n", additions


def summary(additions, kind):
    entries = [entry for entry in additions if entry[0] == kind]
    if not entries:
        return None
    figures = [entry[1] for entry in entries]
    largest = max(entries, key=lambda entry: entry[1])
    moved = max(entries, key=lambda entry: abs(entry[5]))
    return len(entries), max(figures), statistics.median(figures), min(figures), largest, moved


def describe(derates):
    groups = {}
    for line in derates:
        words = line.split()
        side = "early" if "-early" in words else "late"
        value = next(word for word in words if NUMBER.fullmatch(word))
        kinds = [word[1:].replace("_", " ") for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
        cells = re.search(r"get_lib_cells \{?([^}\]]+)", line)
        target = "%s %s" % (cells.group(1).split("/")[-1] if cells else "cells and nets", " and ".join(kinds)) \
            if cells or kinds else "cells and nets"
        groups.setdefault(target.strip(), []).append("%s %.2f" % (side, float(value)))
    return ", ".join("%s %s" % (target, " and ".join(values)) for target, values in groups.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views-from", required=True)
    parser.add_argument("--views-to", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--transition", type=float, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    source = os.path.join(arguments.views_from, "README.md")
    run = re.search(r"finish key (\w+)", open(source).read()) if os.path.exists(source) else None
    if not run:
        fail("%s names no finish key" % source)
    run = run.group(1)

    copies = ["%s.lef" % DESIGN] + ["%s_%s_%s.sdc" % (DESIGN, mode, corner)
                                     for mode in arguments.modes for corner in arguments.corners] \
        + ["%s.v" % DESIGN, "%s.spef" % DESIGN, "%s.limits.toml" % DESIGN]
    for name in copies:
        if not os.path.exists(os.path.join(arguments.views_from, name)):
            fail("no %s in %s" % (name, arguments.views_from))

    # every Liberty view is derated before anything is written
    written = {}
    rows = []
    drivers = []
    for corner in arguments.corners:
        name = "%s_%s.lib" % (DESIGN, corner)
        sdc = "%s_%s_%s.sdc" % (DESIGN, arguments.mode, corner)
        derates = [line.strip() for line in open(os.path.join(arguments.views_from, sdc))
                   if line.startswith("set_timing_derate ")]
        if not derates:
            fail("%s sets no derate" % sdc)
        header = "\n".join([
            "/* %s */" % MARK,
            "/* Derates of %s: %s. */" % (sdc, describe(derates)),
            "/* Written by make views (flow/derate_views.tcl, flow/derate_liberty.py) from %s, finish key %s. */"
            % (os.path.join(arguments.views_from, name), run)])
        try:
            text = open(os.path.join(arguments.views_from, name)).read()
        except OSError as error:
            fail(str(error))
        if MARK in "".join(text.splitlines()[:3]):
            fail("%s already carries the derates" % name)
        figures = read_table(os.path.join(arguments.work, "derates_%s.tsv" % corner))
        written[name], additions = derate_liberty(text, figures, header)
        if not additions:
            fail("%s has no setup or hold arc" % name)
        for kind in ("setup", "hold"):
            figure = summary(additions, kind)
            if figure is None:
                fail("%s has no %s arc" % (name, kind))
            count, largest, median, smallest, worst, moved = figure
            where = "%s %s to %s" % (worst[2], worst[4], worst[3])
            slewed = "%s %s to %s" % (moved[2], moved[4], moved[3])
            rows.append((corner, kind, count, largest, median, smallest, where, moved[5], slewed))
            print("derate: %s %s, %d values, added %.2f ps at most (%s), median %.2f, least %.2f; "
                  "at a transition of %.0f ps the addition moves by %+.2f ps at most (%s)"
                  % (corner, kind, count, largest, where, median, smallest, arguments.transition, moved[5], slewed))
        driver = figures.get("driver")
        if not driver:
            fail("derates_%s.tsv has no transition of the port driver" % corner)
        clocks = {addition[3] for addition in additions}
        data = max((slew, port) for (port, edge), slew in driver.items() if port not in clocks)
        clock = max((slew, port) for (port, edge), slew in driver.items() if port in clocks)
        drivers.append((corner, data, clock))
        print("derate: %s, sign-off's port driver gives transitions up to %.1f ps at the data inputs (%s) and %.1f ps at the clock pins (%s)"
              % ((corner,) + data + clock))

    os.makedirs(arguments.views_to, exist_ok=True)
    for name, text in written.items():
        with open(os.path.join(arguments.views_to, name), "w") as file:
            file.write(text)
    for name in copies:
        shutil.copyfile(os.path.join(arguments.views_from, name), os.path.join(arguments.views_to, name))

    with open(os.path.join(arguments.views_to, "README.md"), "w") as note:
        note.write("Hand-off views of `%s`, written by `make views` from the views in `%s`\n"
                   "(finish key %s) and from `%s`. Do not edit them, run `make views` again.\n\n"
                   % (DESIGN, arguments.views_from, run, arguments.database))
        note.write("The Liberty views are those of `flow/views.tcl` with the derates of the `%s` constraints\n"
                   "added to every setup and hold arc, by the difference between the routed figures with and\n"
                   "without the derates (`flow/derate_views.tcl`, `flow/derate_liberty.py`). The clock-to-output\n"
                   "and clock tree arcs are unchanged. The other files are copies.\n\n"
                   % arguments.mode)
        note.write("Each addition is exact at the routed figure for no transition at the pins, as the model\n"
                   "is written. At a transition of %.0f ps on every input and clock pin the additions move by\n"
                   "at most the last column.\n\n" % arguments.transition)
        note.write("| corner | arc | values | largest added (ps) | median (ps) | least (ps) | largest at | moved at %.0f ps (ps) |\n"
                   % arguments.transition)
        note.write("|---|---|---|---|---|---|---|---|\n")
        for corner, kind, count, largest, median, smallest, where, moved, slewed in rows:
            note.write("| %s | %s | %d | %.2f | %.2f | %.2f | `%s` | %+.2f (`%s`) |\n"
                       % (corner.upper(), kind, count, largest, median, smallest, where, moved, slewed))
        note.write("\nSign-off's port driver gives transitions up to %s.\n"
                   % ", and ".join("%.1f ps at the data inputs (`%s`) and %.1f ps at the clock pins (`%s`) at %s"
                                  % (data + clock + (corner.upper(),)) for corner, data, clock in drivers))
    print("derate: %d Liberty views derated and %d files copied into %s"
          % (len(written), len(copies), arguments.views_to))


if __name__ == "__main__":
    main()
