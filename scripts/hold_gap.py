import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|min_delay/hold group \S+|\s*)$|^\[WARNING")


class Failure(Exception):
    pass


def read_slacks(path):
    slacks = {}
    scene = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = re.fullmatch(r"scene (\S+)", line)
            if match:
                scene = match.group(1)
                slacks[scene] = {}
                continue
            match = ROW.match(line)
            if match and scene is not None:
                slacks[scene][match.group(1)] = float(match.group(5))
                continue
            if SKIPPED.match(line):
                continue
            raise Failure("%s line %d: cannot read '%s'" % (path, number, line))
    if not slacks or not all(slacks.values()):
        raise Failure("%s holds no endpoint of a scene" % path)
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="hold endpoints at global route")
    parser.add_argument("extracted", help="hold endpoints after extraction")
    parser.add_argument("--below", type=float, default=40.0, help="endpoints whose extracted slack is below, ps")
    arguments = parser.parse_args()
    try:
        estimate = read_slacks(arguments.estimate)
        extracted = read_slacks(arguments.extracted)
        if sorted(estimate) != sorted(extracted):
            raise Failure("the reports cover different scenes")
        print("%-6s %9s %8s %8s %8s %8s %8s" % ("scene", "endpoints", "max", "p99", "p95", "median", "min"))
        for scene in sorted(extracted):
            common = [name for name in extracted[scene] if name in estimate[scene]
                      and extracted[scene][name] < arguments.below]
            if not common:
                raise Failure("scene %s: no endpoint below %.1f ps in both reports" % (scene, arguments.below))
            gaps = sorted(estimate[scene][name] - extracted[scene][name] for name in common)
            print("%-6s %9d %8.1f %8.1f %8.1f %8.1f %8.1f" % (scene, len(gaps), gaps[-1], percentile(gaps, 0.99),
                  percentile(gaps, 0.95), percentile(gaps, 0.5), gaps[0]))
        print("hold slack at global route minus extracted, ps, endpoints with extracted slack below %.1f ps"
              % arguments.below)
    except (Failure, OSError, ValueError) as error:
        print("hold-gap: FAIL, %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
