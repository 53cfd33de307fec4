#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    chains = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"chain (\d+) clock (\S+)", line)
            if match:
                index = int(match.group(1))
                chains[index] = {"clock": match.group(2), "flops": []}
            elif line.startswith("  ") and chains:
                chains[index]["flops"].append(line.strip().replace("\\", ""))
    return chains


def instance(text, name, netlist):
    match = re.search(r"\\%s\s+\([^;]*;" % re.escape(name), text)
    if not match:
        sys.exit("no instance %s in %s" % (name, netlist))
    return match


def clock_pin(match, name):
    pin = re.search(r"\.CLK\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(0))
    if not pin:
        sys.exit("%s has no CLK pin" % name)
    return pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=8)
    parser.add_argument("--position", type=int, default=60)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if arguments.chain not in chains or arguments.position >= len(chains[arguments.chain]["flops"]):
        sys.exit("%s has no flop %d on chain %d" % (arguments.chains, arguments.position, arguments.chain))
    clock = chains[arguments.chain]["clock"]
    donors = [index for index in sorted(chains) if chains[index]["clock"] != clock]
    if not donors:
        sys.exit("%s has no chain on a clock other than %s" % (arguments.chains, clock))
    moved = chains[arguments.chain]["flops"][arguments.position]
    donor = chains[donors[0]]["flops"][0]

    with open(arguments.netlist) as file:
        text = file.read()
    net = clock_pin(instance(text, donor, arguments.netlist), donor).group(1)

    # the flop takes the clock net of the first flop of a chain on the other clock
    target = instance(text, moved, arguments.netlist)
    pin = clock_pin(target, moved)
    start = target.start() + pin.start(1)
    end = target.start() + pin.end(1)
    old = text[start:end]
    text = text[:start] + net + text[end:]
    with open(arguments.output, "w") as file:
        file.write(text)
    print("chain %d (%s): %s/CLK moved from %s to %s, the clock net of %s on chain %d (%s)" % (
        arguments.chain, clock, moved, old.strip(), net.strip(), donor, donors[0], chains[donors[0]]["clock"]))


if __name__ == "__main__":
    main()
