#!/usr/bin/env python3
import os
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: plant_spare_map_faults.py MAPPING FOLDER")
        return 1
    mapping, folder = sys.argv[1:]
    with open(mapping) as file:
        lines = file.read().split("\n")

    # the first spare gate of the mapping, flops aside
    gates = [index for index, line in enumerate(lines)
             if line.startswith("spare\t") and "_SDF" not in line.split("\t")[1]]
    if not gates:
        print("%s maps no spare gate" % mapping)
        return 1
    first = gates[0]
    name = lines[first].split("\t")[1]
    pairs = lines[first].split("\t")[3].split(" ")
    if len(pairs) < 2:
        print("%s lists one pin of %s" % (mapping, name))
        return 1

    unlisted = lines[:first] + ["\t".join(lines[first].split("\t")[:3] + [" ".join(pairs[:-1])])] + lines[first + 1:]
    faults = {
        "unmapped": (lines[:first] + lines[first + 1:], "%s left out" % name),
        "unlisted_pin": (unlisted, "%s without %s" % (name, pairs[-1])),
        "unparsed_line": (lines[:first] + [lines[first].replace("\t", " ")] + lines[first + 1:],
                          "the line of %s with spaces for tabs" % name),
    }
    os.makedirs(folder, exist_ok=True)
    for fault, (text, change) in faults.items():
        path = os.path.join(folder, fault + ".tsv")
        with open(path, "w") as file:
            file.write("\n".join(text))
        print("%s: %s, %s" % (fault, path, change))
    absent = os.path.join(folder, "absent.tsv")
    if os.path.exists(absent):
        os.remove(absent)
    print("no_mapping: %s, which does not exist" % absent)
    return 0


if __name__ == "__main__":
    sys.exit(main())
