import os
import sys

import odb
import openroad

start = os.environ["ECO_START"]
build = os.environ["ECO_BUILD"]
mapping = os.environ["SPARE_MAP"]
reports = os.path.join(build, "reports")
os.makedirs(reports, exist_ok=True)


def fail(message):
    print(f"eco edit: {message}", file=sys.stderr)
    sys.exit(1)


# mapping
spares = []
rewires = []
with open(mapping) as channel:
    for number, line in enumerate(channel, 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "spare" and len(fields) == 4:
            pins = {}
            for pair in fields[3].split(" "):
                pin, separator, net = pair.partition("=")
                if not separator or not pin or not net or pin in pins:
                    fail(f"{mapping}:{number}: cannot read '{pair}'")
                pins[pin] = net
            spares.append((fields[1], fields[2], pins))
        elif fields[0] == "rewire" and len(fields) == 5:
            rewires.append(tuple(fields[1:]))
        else:
            fail(f"{mapping}:{number}: cannot read '{line}'")

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.path.join(start, "6_final.odb"))
block = design.getBlock()
log = open(os.path.join(reports, "eco_edit.txt"), "w")
touched = {}


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    return inst


def find_net(name):
    net = block.findNet(name)
    if net is None:
        if not name.startswith("eco_"):
            fail(f"no net {name}")
        net = odb.dbNet_create(block, name)
        print(f"net {name} created", file=log)
    touched[name] = net
    return net


def move(iterm, net):
    old = iterm.getNet()
    if old is not None:
        if old.isDoNotTouch():
            old.setDoNotTouch(False)
        touched[old.getName()] = old
        iterm.disconnect()
    iterm.connect(net)
    return old


# spares into use; their tie nets lose dont_touch only for the rewiring
tie_nets = {}
for name, role, pins in spares:
    inst = find_inst(name)
    if not name.startswith("spare_"):
        fail(f"{name} is not a spare")
    inst.setDoNotTouch(False)
    signal = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    names = {iterm.getMTerm().getName() for iterm in signal}
    if set(pins) != names:
        fail(f"{name}: the mapping gives pins {sorted(pins)}, the cell has {sorted(names)}")
    for iterm in signal:
        pin = iterm.getMTerm().getName()
        old = iterm.getNet()
        if old is not None and old.getName().endswith("_low"):
            tie_nets[old.getName()] = old
        if old is not None and old.getName() == pins[pin]:
            continue
        move(iterm, find_net(pins[pin]))
        print(f"{name} ({role}) {pin}: {old.getName() if old else 'open'} -> {pins[pin]}", file=log)

for name, pin, old_name, new_name in rewires:
    iterm = find_inst(name).findITerm(pin)
    if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != old_name:
        fail(f"{name}/{pin} is not on {old_name}")
    move(iterm, find_net(new_name))
    print(f"{name} {pin}: {old_name} -> {new_name}", file=log)

# every tie net that still ties unused spares keeps dont_touch
for name, net in sorted(tie_nets.items()):
    net.setDoNotTouch(True)
    print(f"tie net {name}: {len(net.getITerms())} pins, dont_touch again", file=log)

# nets without a driver or a load after the edit are an error
for name, net in sorted(touched.items()):
    pins = net.getITerms()
    drivers = [iterm for iterm in pins if iterm.isOutputSignal()] + [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    loads = len(pins) + len(net.getBTerms()) - len(drivers)
    if len(drivers) != 1 or loads < 1:
        fail(f"net {name} has {len(drivers)} drivers and {loads} loads after the edit")

# every touched net is routed again, in a session of its own
with open(os.path.join(reports, "eco_changed_nets.txt"), "w") as channel:
    for name, net in sorted(touched.items()):
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        print(name, file=channel)
print(f"{len(touched)} nets to route", file=log)

# chain report with the spare flop before the flop whose SI it now drives
chains = []
with open(os.path.join(start, "reports", "4_cts_scan_chains.txt")) as channel:
    for line in channel:
        if line.startswith("chain "):
            chains.append([line.rstrip("\n"), []])
        elif line.startswith("  "):
            chains[-1][1].append(line.strip())
        else:
            fail(f"chain report: cannot read '{line.rstrip()}'")
flops = [(name, pins) for name, role, pins in spares if "SI" in pins]
for name, pins in flops:
    followers = [rewire for rewire in rewires if rewire[1] == "SI" and rewire[3] == pins["QN"]]
    if len(followers) != 1:
        fail(f"{name}: {len(followers)} chain flops take SI from {pins['QN']}")
    follower = followers[0][0]
    for chain in chains:
        if follower in chain[1]:
            index = chain[1].index(follower)
            if index == 0:
                fail(f"{name}: {follower} is first in its chain")
            chain[1].insert(index, name)
            header = chain[0].rsplit(" ", 1)
            chain[0] = f"{header[0]} {int(header[1]) + 1}"
            print(f"{name} spliced into '{header[0]}' between {chain[1][index - 1]} and {follower}", file=log)
            break
    else:
        fail(f"{follower} is on no chain")
with open(os.path.join(reports, "4_cts_scan_chains.txt"), "w") as channel:
    for header, names in chains:
        print(header, file=channel)
        for name in names:
            print(f"  {name}", file=channel)

log.close()
design.writeDb(os.path.join(build, "5_1_edit.odb"))
design.writeDef(os.path.join(build, "5_1_edit.def"))
