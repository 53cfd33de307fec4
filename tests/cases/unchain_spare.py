#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: unchain_spare.py CHAINS MAPPING OUTPUT")
    chains, mapping, output = sys.argv[1:]
    with open(mapping) as file:
        mapped = {line.split("\t")[1] for line in file.read().split("\n") if line.startswith("spare\t")}

    # the chain report as it was before the change, without the used flops
    chain_list = []
    removed = []
    with open(chains) as file:
        for line in file:
            if line.startswith("chain "):
                chain_list.append([line.rstrip("\n"), []])
            elif line.startswith("  ") and chain_list:
                if line.strip().replace("\\", "") in mapped:
                    removed.append(line.strip())
                else:
                    chain_list[-1][1].append(line.rstrip("\n"))
    if not removed:
        sys.exit("%s lists no spare of %s" % (chains, mapping))

    with open(output, "w") as file:
        for header, flops in chain_list:
            file.write(re.sub(r"length \d+$", "length %d" % len(flops), header) + "\n")
            for flop in flops:
                file.write(flop + "\n")
    print("%s lists the chains of %s without %s" % (output, chains, ", ".join(removed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
