"""Spares, taps, clock leaves, chain links and scan enable branches near the
result stage of a final database, from which the mapping of 2.1 was chosen."""

import math
import os
import re
import sys

import odb
import openroad

database = os.environ["DB"]
output = os.environ["REPORT"]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
lines = []


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pins(net):
    return [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()] + \
        [bterm.getName() for bterm in net.getBTerms()]


def flop(name):
    found = [inst for inst in block.getInsts() if inst.getName().startswith(name + "$")]
    if len(found) != 1:
        sys.exit(f"candidates: {len(found)} flops named {name}")
    return found[0]


# result flops and the seed field taps
results = {bit: flop(f"u_result_stage.result_data\\[{bit}\\]") for bit in (21, 22)}
for bit, inst in results.items():
    net = inst.findITerm("D").getNet()
    lines.append(f"result_data[{bit}] {inst.getName()} at {centre(inst)[0]:.1f} {centre(inst)[1]:.1f}, D net {net.getName()}: {' '.join(pins(net))}")
taps = []
for bit in range(16):
    stage_3 = flop(f"u_result_stage.seed_field\\[3\\]\\[{bit}\\]")
    stage_4 = flop(f"u_result_stage.seed_field\\[4\\]\\[{bit}\\]")
    inverted = stage_3.findITerm("QN").getNet()
    true = stage_4.findITerm("D").getNet()
    taps.append(centre(stage_3))
    lines.append(f"seed bit {bit}: {stage_3.getName()} at {centre(stage_3)[0]:.1f} {centre(stage_3)[1]:.1f}; "
                 f"QN net {inverted.getName()} ({len(pins(inverted))} pins), D net of stage 4 {true.getName()} ({len(pins(true))} pins)")
middle = (sum(x for x, _ in taps) / len(taps), sum(y for _, y in taps) / len(taps))
result_middle = tuple(sum(centre(inst)[axis] for inst in results.values()) / 2 for axis in (0, 1))
lines.append(f"seed taps centred at {middle[0]:.1f} {middle[1]:.1f}, result flops at {result_middle[0]:.1f} {result_middle[1]:.1f}")

# clusters by distance from the taps
clusters = {}
for inst in block.getInsts():
    match = re.match(r"spare_(c\d+)_", inst.getName())
    if match:
        clusters.setdefault(match.group(1), []).append(inst)
ranked = []
for name, cells in clusters.items():
    where = (sum(centre(cell)[0] for cell in cells) / len(cells), sum(centre(cell)[1] for cell in cells) / len(cells))
    ranked.append((distance(where, middle), distance(where, result_middle), name, where, cells))
ranked.sort()
for to_taps, to_results, name, where, cells in ranked[:6]:
    lines.append(f"cluster {name} at {where[0]:.1f} {where[1]:.1f}: {to_taps:.1f} um from the taps, {to_results:.1f} um from the result flops")
    lines.append("  " + " ".join(cell.getName() for cell in sorted(cells, key=lambda cell: cell.getName())))

# clock leaves near the nearest clusters, with the chain links between their flops
chains = []
with open(os.path.join(os.path.dirname(database), "reports", "4_cts_scan_chains.txt")) as channel:
    for line in channel:
        if line.startswith("chain "):
            chains.append((line.split()[1], []))
        else:
            chains[-1][1].append(line.strip())
position = {}
for index, names in chains:
    for order, name in enumerate(names):
        position[name] = (index, order, len(names))
for to_taps, to_results, name, where, cells in ranked[:3]:
    leaves = {}
    for inst in block.getInsts():
        if not inst.getMaster().isSequential() or inst.getName().startswith("spare_"):
            continue
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None or distance(centre(inst), where) > 30 \
                or not inst.getName().startswith("u_result_stage."):
            continue
        leaves.setdefault(clock.getNet().getName(), []).append(inst)
    for leaf, flops in sorted(leaves.items()):
        net = block.findNet(leaf)
        driver = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
        lines.append(f"near {name}: leaf {leaf} from {' '.join(driver)}, {len(net.getITerms()) - 1} sinks, {len(flops)} result stage flops within 30 um")
        for inst in flops:
            if inst.getName() not in position:
                continue
            index, order, length = position[inst.getName()]
            if order + 1 >= length:
                continue
            follower = block.findInst(chains[int(index)][1][order + 1])
            if follower.findITerm("CLK").getNet().getName() != leaf:
                continue
            link = follower.findITerm("SI").getNet()
            lines.append(f"  link {inst.getName()} -> {follower.getName()} (chain {index}, {order + 1} of {length}) "
                         f"on net {link.getName()} ({' '.join(pins(link))}), {distance(centre(inst), where):.1f} um from {name}")

# scan enable branches that reach the nearest clusters
for to_taps, to_results, name, where, cells in ranked[:3]:
    branches = {}
    for inst in block.getInsts():
        se = inst.findITerm("SE")
        if se is None or se.getNet() is None or inst.getName().startswith("spare_") or distance(centre(inst), where) > 20:
            continue
        branches.setdefault(se.getNet().getName(), 0)
        branches[se.getNet().getName()] += 1
    for branch, count in sorted(branches.items()):
        lines.append(f"near {name}: scan enable net {branch}, {count} SE pins within 20 um")

with open(output, "w") as channel:
    print("\n".join(lines), file=channel)
print("\n".join(lines))
