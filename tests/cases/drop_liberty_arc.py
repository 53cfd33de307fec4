#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", default="seed_valid")
    parser.add_argument("--type", default="hold_rising")
    arguments = parser.parse_args()

    with open(arguments.liberty) as file:
        text = file.read()
    pin = re.search(r'^(\s*)pin\("%s"\) \{\n.*?^\1\}\n' % re.escape(arguments.pin), text, re.M | re.S)
    if not pin:
        sys.exit("no pin %s in %s" % (arguments.pin, arguments.liberty))
    arc = re.search(r"^(\s*)timing\(\) \{\n(?:(?!^\1\}\n).)*?timing_type : %s;.*?^\1\}\n" % arguments.type, pin.group(0), re.M | re.S)
    if not arc:
        sys.exit("%s has no %s arc in %s" % (arguments.pin, arguments.type, arguments.liberty))

    # the model loses one timing group, as if the arc had not been found
    start = pin.start() + arc.start()
    end = pin.start() + arc.end()
    with open(arguments.output, "w") as file:
        file.write(text[:start] + text[end:])
    print("%s: the %s arc of %s dropped" % (arguments.output, arguments.type, arguments.pin))


if __name__ == "__main__":
    main()
