#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import Failure, MACRO_PINS, read_netlist, write_cell_models


def run(command, log):
    with open(log, "w") as file:
        try:
            return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            file.write("%s: %s\n" % (command[0], error))
            return 127


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--rtl", action="store_true")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(arguments.work, "cells.v")
    name = "RTL" if arguments.rtl else arguments.netlist

    # the RTL instantiates only the clock gate, which gets the same model
    # as in the netlists
    try:
        if arguments.rtl:
            with open("design.json") as file:
                sources = json.load(file)["files"]
            masters = set()
            for path in sources:
                with open(path) as file:
                    masters |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b", file.read()))
        else:
            sources = [arguments.netlist]
            instances, _ = read_netlist(arguments.netlist)
            masters = {cell for cell, _, _ in instances if cell not in MACRO_PINS}
        write_cell_models(sorted(masters), models, platform)
    except (Failure, OSError, KeyError, ValueError) as error:
        print("four-state-sim: FAIL %s, %s" % (name, error))
        return 1

    binary = os.path.join(arguments.work, "four_state.vvp")
    build_log = os.path.join(arguments.work, "build.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", models, "tb/fakeregfile_128x64.sv",
               *sources, "scripts/four_state_sim.sv"]
    if run(command, build_log) != 0:
        print("four-state-sim: FAIL %s, Icarus could not build it, see %s" % (name, build_log))
        return 1

    sim_log = os.path.join(arguments.work, "sim.log")
    status = run(["vvp", "-n", binary], sim_log)
    with open(sim_log) as file:
        lines = file.read().splitlines()
    summary = None
    for line in lines:
        match = re.fullmatch(r"FOUR STATE samples (\d+) clk (\d+) ring_clk unknown (\d+)", line.strip())
        if match:
            summary = tuple(int(value) for value in match.groups())
    for line in lines:
        if line.startswith("X "):
            print(line)
    if status != 0 or summary is None or "FOUR STATE DONE" not in lines:
        print("four-state-sim: FAIL %s, the simulation did not finish, see %s" % (name, sim_log))
        return 1
    clk_samples, ring_samples, unknowns = summary
    if clk_samples == 0 or ring_samples == 0:
        print("four-state-sim: FAIL %s, no output was sampled" % name)
        return 1
    verdict = "FAIL" if unknowns else "PASS"
    print("four-state-sim: %s %s, %d clk and %d ring_clk samples after reset, %d with X" % (
        verdict, name, clk_samples, ring_samples, unknowns))
    return 1 if unknowns else 0


if __name__ == "__main__":
    sys.exit(main())
