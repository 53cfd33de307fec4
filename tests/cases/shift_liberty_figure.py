#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", default="cell_front_tvalid")
    parser.add_argument("--type", default="setup_rising")
    parser.add_argument("--ps", type=float, default=2.0)
    arguments = parser.parse_args()

    with open(arguments.liberty) as file:
        text = file.read()
    pin = re.search(r'^(\s*)pin\("%s"\) \{\n.*?^\1\}\n' % re.escape(arguments.pin), text, re.M | re.S)
    if not pin:
        sys.exit("no pin %s in %s" % (arguments.pin, arguments.liberty))
    value = re.search(r'timing_type : %s;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)' % arguments.type, pin.group(0))
    if not value:
        sys.exit("%s has no scalar %s arc in %s" % (arguments.pin, arguments.type, arguments.liberty))

    # a figure a little beyond the tolerance, as from another database or corner
    start = pin.start() + value.start(1)
    end = pin.start() + value.end(1)
    shifted = "%.5f" % (float(value.group(1)) + arguments.ps)
    with open(arguments.output, "w") as file:
        file.write(text[:start] + shifted + text[end:])
    print("%s: %s %s rise from %s to %s ps" % (arguments.output, arguments.pin, arguments.type, value.group(1), shifted))


if __name__ == "__main__":
    main()
