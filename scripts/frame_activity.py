#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import Failure, write_cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FRAME = 504
RUN = "+test=workload"
BUILD_SECONDS = 1200
RUN_SECONDS = 600
COLUMNS = ("sram_read", "sram_write", "crossbar", "engine", "shadow", "active")
SAMPLE = re.compile(r"C (\d+) ([01]) ([01]) ([01]) ([01]) (\d+)" + r" (\d+)" * len(COLUMNS))


def run(command, log, seconds):
    with open(log, "w") as file:
        try:
            return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            file.write("%s: %s\n" % (command[0], error))
            return 127


def engine_count():
    with open(os.path.join(ROOT, "rtl", "isolation_unit.sv")) as file:
        match = re.search(r"parameter\s+int\s+ENGINES\s*=\s*(\d+)", file.read())
    if not match:
        raise Failure("rtl/isolation_unit.sv gives no default for ENGINES")
    return int(match.group(1))


def bench_sources():
    with open(os.path.join(ROOT, "design.json")) as file:
        design = json.load(file)
    bench = design["bench"]
    if RUN not in bench["plusargs"]:
        raise Failure("design.json has no bench run %s" % RUN)
    return design["files"], bench["files"], RUN.split()


def read_frames(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not re.fullmatch(r"END \d+", lines[-1]):
        raise Failure("%s has no END line, the simulation did not finish" % path)
    frames = []
    frame = None
    for line in lines[:-1]:
        match = SAMPLE.fullmatch(line)
        if not match:
            raise Failure("unparsed line in %s: %s" % (path, line[:80]))
        values = [int(value) for value in match.groups()]
        reset, active, results, scan, cycle = values[1:6]
        counts = values[6:]

        # a frame counts only when it runs from cycle 0 to 503 out of reset
        if reset or not active:
            frame = None
            continue
        if cycle == 0:
            frame = {"results": True, "scan": False, "counts": []}
        elif frame is None or cycle != len(frame["counts"]):
            frame = None
            continue
        frame["results"] &= bool(results)
        frame["scan"] |= bool(scan)
        frame["counts"].append(counts)
        if len(frame["counts"]) == FRAME:
            frames.append(frame)
            frame = None
    return frames


def phases(means, gates):
    found = []
    for cycle, row in enumerate(means):
        key = tuple(math.floor(2.0 * value / count + 0.5) for value, count in zip(row, gates))
        if found and found[-1][0] == key:
            found[-1][2] = cycle
        else:
            found.append([key, cycle, cycle])
    return [(first, last) for _, first, last in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1, help="C++ build jobs, the model runs on one thread")
    parser.add_argument("--instance", default="isolation_unit_tb.dut")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "obj", "frame_activity")
    activity = os.path.join(work, "activity.txt")
    for path in (binary, activity):
        if os.path.exists(path):
            os.remove(path)

    if shutil.which("verilator") is None:
        print("frame-activity: FAIL, verilator is not on the path")
        return 1

    # the RTL instantiates only the clock gate cells, modelled from the kit's Liberty
    try:
        design, bench, plusargs = bench_sources()
        engines = engine_count()
        masters = set()
        for path in design:
            with open(os.path.join(ROOT, path)) as file:
                masters |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b", file.read()))
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        models = os.path.join(work, "cells.v")
        write_cell_models(sorted(masters), models, platform)
    except (Failure, OSError, KeyError, ValueError) as error:
        print("frame-activity: FAIL, %s" % error)
        return 1

    # the monitor is a second top, so the bench builds unchanged
    build_log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTITOP", "+define+FRAME_DUT=%s" % arguments.instance,
               "+define+FRAME_ENGINES=%d" % engines, "--build-jobs", str(arguments.threads),
               "--Mdir", os.path.join(work, "obj"), "-o", "frame_activity", models, *design, *bench,
               "scripts/frame_activity.sv"]
    status = run(command, build_log, BUILD_SECONDS)
    if status != 0 or not os.path.exists(binary):
        with open(build_log) as file:
            missing = [line.strip() for line in file
                       if line.startswith("%Error") and "scripts/frame_activity.sv" in line]
        if missing:
            print("frame-activity: FAIL, expected signal not found under %s, %s" % (arguments.instance, missing[0]))
        elif status is None:
            print("frame-activity: FAIL, the build took over %d s, see %s" % (BUILD_SECONDS, build_log))
        else:
            print("frame-activity: FAIL, Verilator could not build the bench, see %s" % build_log)
        return 1

    sim_log = os.path.join(work, "sim.log")
    status = run([binary, *plusargs, "+activity=%s" % activity, "+verilator+seed+1"], sim_log, RUN_SECONDS)
    with open(sim_log) as file:
        log = file.read().splitlines()
    if status is None:
        print("frame-activity: FAIL, the run did not finish in %d s, see %s" % (RUN_SECONDS, sim_log))
        return 1
    if status != 0 or "BENCH PASS" not in log:
        print("frame-activity: FAIL, the bench run %s did not finish with BENCH PASS, see %s" % (RUN, sim_log))
        return 1
    if "FIGURE engines %d" % engines not in log:
        print("frame-activity: FAIL, the bench does not report %d engines, see %s" % (engines, sim_log))
        return 1

    try:
        frames = read_frames(activity)
    except (Failure, OSError) as error:
        print("frame-activity: FAIL, %s" % error)
        return 1

    # the engines take seeds only once results are enabled, which skips the first event
    used = [index for index, frame in enumerate(frames) if frame["results"]]
    if not used:
        print("frame-activity: FAIL, no complete frame processed an event (%d complete frames)" % len(frames))
        return 1
    if any(frames[index]["scan"] for index in used):
        print("frame-activity: FAIL, scan_en was high in a used frame")
        return 1
    means = [[sum(frames[index]["counts"][cycle][column] for index in used) / len(used)
              for column in range(len(COLUMNS))] for cycle in range(FRAME)]
    gates = (8, 8, 8, engines, 96, 96)

    # report
    header = "%-9s %5s" % ("cycles", "count") + "".join(" %10s" % name for name in COLUMNS)
    print("frame activity, RTL, bench run %s, core clock" % RUN)
    print("complete frames %d, used %d (complete frames %d to %d), skipped %d before the first processed event"
          % (len(frames), len(used), used[0], used[-1], used[0]))
    print("gates %s" % ", ".join("%s %d" % (name, count) for name, count in zip(COLUMNS, gates)))
    print()
    print("enabled gates per frame cycle, mean over the used frames")
    print("%5s" % "cycle" + "".join(" %10s" % name for name in COLUMNS))
    for cycle, row in enumerate(means):
        print("%5d" % cycle + "".join(" %10.2f" % value for value in row))
    print()
    print("phases, cycles with the same profile when each mean is rounded to the nearest half of its gates")
    print(header)
    for first, last in phases(means, gates):
        rows = means[first:last + 1]
        print("%-9s %5d" % ("%d-%d" % (first, last), len(rows))
              + "".join(" %10.2f" % (sum(row[column] for row in rows) / len(rows)) for column in range(len(COLUMNS))))
    print()
    print("%-15s" % "frame mean" + "".join(" %10.2f" % (sum(row[column] for row in means) / FRAME)
                                           for column in range(len(COLUMNS))))
    print("%-15s" % "frame total" + "".join(" %10.2f" % sum(row[column] for row in means)
                                            for column in range(len(COLUMNS))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
