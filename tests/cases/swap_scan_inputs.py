#!/usr/bin/env python3
import argparse
import re
import sys


def connection(statement, pin):
    match = re.search(r"\.%s\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)" % pin, statement)
    if not match:
        sys.exit("no pin %s in %s" % (pin, statement.split("(")[0].strip()))
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=400)
    arguments = parser.parse_args()

    flops = []
    index = -1
    with open(arguments.chains) as file:
        for line in file:
            if line.startswith("chain "):
                index = int(line.split()[1])
            elif index == arguments.chain and line.startswith("  "):
                flops.append(line.strip().replace("\\", ""))
    names = [flops[arguments.first], flops[arguments.second]]

    with open(arguments.netlist) as file:
        text = file.read()
    statements = []
    for name in names:
        match = re.search(r"\\%s\s+\([^;]*;" % re.escape(name), text)
        if not match:
            sys.exit("no instance %s in %s" % (name, arguments.netlist))
        statements.append(match)
    inputs = [connection(match.group(0), "SI").group(1) for match in statements]

    # the two flops trade scan inputs, which cuts the chain between them
    # out of the path from scan_in to scan_out
    edits = []
    for match, other in zip(statements, reversed(inputs)):
        pin = connection(match.group(0), "SI")
        edits.append((match.start() + pin.start(1), match.start() + pin.end(1), other))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    with open(arguments.output, "w") as file:
        file.write(text)
    print("chain %d: %s and %s trade scan inputs" % (arguments.chain, names[0], names[1]))


if __name__ == "__main__":
    main()
