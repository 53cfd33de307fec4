#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", default="u_result_stage.result_valid$_SDFF_PP0_")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    match = re.search(r"\\%s\s+\([^;]*;" % re.escape(arguments.flop), text)
    if not match:
        sys.exit("no instance %s in %s" % (arguments.flop, arguments.netlist))
    statement = match.group(0)
    output = re.search(r"\.QN\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", statement)
    data = re.search(r"\.D\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", statement)
    if not output or not data:
        sys.exit("%s has no D and QN connections" % arguments.flop)

    # the flop now loads its own output, so the synchronous reset in its
    # D logic no longer reaches it and it keeps its power-up X
    start = match.start() + data.start(1)
    end = match.start() + data.end(1)
    text = text[:start] + output.group(1) + text[end:]
    with open(arguments.output, "w") as file:
        file.write(text)
    print("%s: D now taken from its own QN (%s)" % (arguments.flop, output.group(1).strip()))


if __name__ == "__main__":
    main()
