#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swap_spare_flop.py MAPPING OUTPUT")
    mapping, output = sys.argv[1:]
    with open(mapping) as file:
        lines = file.read().split("\n")
    mapped = {line.split("\t")[1] for line in lines if line.startswith("spare\t")}

    # the other flop of the used flop's cluster takes its name, so the mapping names a flop that is still tied
    for index, line in enumerate(lines):
        fields = line.split("\t")
        match = re.fullmatch(r"(spare_c\d+_SDFHx1_)(\d+)", fields[1]) if fields[0] == "spare" else None
        if not match:
            continue
        other = "%s%d" % (match.group(1), 1 - int(match.group(2)))
        if other in mapped or int(match.group(2)) > 1:
            sys.exit("%s: no unused flop beside %s" % (mapping, fields[1]))
        lines[index] = "\t".join([fields[0], other] + fields[2:])
        with open(output, "w") as file:
            file.write("\n".join(lines))
        print("%s names %s in place of %s" % (output, other, fields[1]))
        return 0
    sys.exit("%s maps no spare SDFHx1" % mapping)


if __name__ == "__main__":
    main()
