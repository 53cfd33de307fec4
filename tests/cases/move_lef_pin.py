#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--pin", default="seed_valid")
    parser.add_argument("--layer", default="M5")
    arguments = parser.parse_args()

    with open(arguments.lef) as file:
        text = file.read()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(arguments.pin), re.escape(arguments.pin)), text, re.M | re.S)
    if not size or not block:
        sys.exit("no SIZE or no pin %s in %s" % (arguments.pin, arguments.lef))
    width, height = float(size.group(1)), float(size.group(2))

    # the pin leaves its edge for the north edge, a quarter of the way along
    x = round(width / 4 / 0.048) * 0.048 + 0.012
    shape = "      LAYER %s ;\n        RECT  %.3f %.3f %.3f %.3f ;\n" % (arguments.layer, x - 0.012, height - 0.084, x + 0.012, height)
    moved = re.sub(r"      LAYER .*?(?=    END\n)", lambda match: shape, block.group(0), count=1, flags=re.S)
    with open(arguments.output, "w") as file:
        file.write(text[:block.start()] + moved + text[block.end():])
    print("%s: %s moved to the north edge on %s" % (arguments.output, arguments.pin, arguments.layer))


if __name__ == "__main__":
    main()
