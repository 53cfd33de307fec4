import os
import re
import subprocess
import sys
import time

import odb
import openroad

build = os.environ["ECO_BUILD"]
threads = int(os.environ.get("THREADS", "8"))
reports = os.path.join(build, "reports")
bottom_layer = "M2"
top_layer = "M5"


def fail(message):
    print(f"eco route: {message}", file=sys.stderr)
    sys.exit(1)


settings = subprocess.run(["tclsh"], text=True, capture_output=True, check=True,
                          input="source flow/settings.tcl\nputs [list $common(tech_lef) {*}$common(cell_lefs) $common(macro_lef)]\n")
lefs = settings.stdout.split()
if len(lefs) < 3:
    fail(f"flow/settings.tcl gives the LEFs '{settings.stdout.strip()}'")

# the decoder cannot return a patch's rectangle here, so patches are read from
# the DEF, in the order in which the decoder meets them
def def_patches(path):
    with open(path) as channel:
        text = channel.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        fail(f"{path} has no NETS section")
    patches = {}
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-" or "RECT" not in tokens:
            continue
        found = re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)",
                           statement)
        if len(found) != tokens.count("RECT"):
            fail(f"{path}: cannot read the patches of {tokens[1]}")
        patches[tokens[1]] = [(layer, *map(int, numbers)) for layer, *numbers in found]
    return patches


with open(os.path.join(reports, "eco_changed_nets.txt")) as channel:
    changed = [line.rstrip("\n") for line in channel if line.strip()]

# scratch session from the edited DEF, since the router crashes on a database
# whose wires were turned into special wiring after loading
tech = openroad.Tech()
for lef in lefs:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(os.path.join(build, "5_1_edit.def"))
block = design.getBlock()
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in 5_1_edit.def")
    if net.getWire() is not None:
        fail(f"{name} still has wiring")

# every other net holds its wires as special wiring, so the router can neither
# move nor reroute it; the router's patches come with the paths
started = time.time()
held_patches = def_patches(os.path.join(build, "5_1_edit.def"))
scratch_tech = tech.getDB().getTech()
changed_set = set(changed)
held = 0
shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in changed_set:
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            fail(f"{net.getName()} has pins and no wiring in 2.0")
        net.setSpecial()
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, item.point.x(), item.point.y(), "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    for layer, x, y, left, bottom, right, top in held_patches.get(net.getName(), []):
        odb.dbSBox_create(swire, scratch_tech.findLayer(layer), x + left, y + bottom, x + right, y + top, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco route: {held} nets held as {shapes} special shapes in {time.time() - started:.0f} s")

# the router does not hold corner spacing against special wiring; where sign-off
# found such a corner, a small keep-out moves the new wire away from it
keepouts = 0
with open("eco/route_keepouts.tsv") as channel:
    for number, line in enumerate(channel, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        layer = scratch_tech.findLayer(fields[0]) if len(fields) >= 4 else None
        if layer is None:
            fail(f"eco/route_keepouts.tsv:{number}: cannot read '{line.strip()}'")
        x, y, half = (round(float(value) * block.getDbUnitsPerMicron()) for value in fields[1:4])
        odb.dbObstruction_create(block, layer, x - half, y - half, x + half, y + half)
        keepouts += 1
print(f"eco route: {keepouts} keep-outs")


# the changed nets alone, on the middle layers
def tcl(command):
    status = design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if status != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set ::eco_message')}")


tcl(f"set_thread_count {threads}")
tcl(f"set_routing_layers -signal {bottom_layer}-{top_layer} -clock {bottom_layer}-{top_layer}")
tcl(f"global_route -congestion_report_file {reports}/5_2_eco_congestion.rpt -verbose")
drc_report = os.path.join(reports, "5_2_eco_drc.rpt")
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")
violations = 0
if os.path.exists(drc_report):
    with open(drc_report) as channel:
        violations = len(re.findall(r"^\s*violation type:", channel.read(), re.M))
if violations:
    fail(f"{violations} violations left, see {drc_report}")

# the new wiring is copied net by net into the edited database, whose other
# wires stay those of 2.0
design.writeDef(os.path.join(build, "5_2_eco_route.def"))
routed_patches = def_patches(os.path.join(build, "5_2_eco_route.def"))
target = odb.dbDatabase.create()
odb.read_db(target, os.path.join(build, "5_1_edit.odb"))
target_block = target.getChip().getBlock()
target_tech = target.getTech()
decoder_type = odb.dbWireDecoder


def target_via(via):
    found = target_block.findVia(via.getName())
    if found is None:
        fail(f"via {via.getName()} is not in the edited database")
    return found


def copy_wire(source, destination, patches):
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    wire = odb.dbWire_create(destination)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    layers = set()
    point = None
    while True:
        opcode = decoder.next()
        if opcode == decoder_type.END_DECODE:
            break
        if opcode in (decoder_type.PATH, decoder_type.JUNCTION):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            layers.add(layer.getName())
            wire_type = decoder.getWireType()
            start = layer if opcode == decoder_type.PATH else junctions[decoder.getJunctionValue()]
            if decoder.peek() == decoder_type.RULE:
                decoder.next()
                rule = decoder.getRule()
                ndr = target_tech.findNonDefaultRule(rule.getNonDefaultRule().getName()) \
                    or target_block.findNonDefaultRule(rule.getNonDefaultRule().getName())
                encoder.newPath(start, wire_type, ndr.getLayerRule(layer))
            else:
                encoder.newPath(start, wire_type)
        elif opcode == decoder_type.POINT:
            point = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(*point)
        elif opcode == decoder_type.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            point = [x, y]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == decoder_type.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            layers.add(via.getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == decoder_type.VIA:
            via = target_via(decoder.getVia())
            layers.add(via.getName())
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == decoder_type.RECT:
            if not patches or list(patches[0][1:3]) != list(point):
                fail(f"{source.getName()}: a patch at {point} is not in the routed DEF")
            encoder.addRect(*patches.pop(0)[3:])
        elif opcode == decoder_type.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == decoder_type.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"{source.getName()}: wire opcode {opcode} is not copied")
    if patches:
        fail(f"{source.getName()}: {len(patches)} patches of the routed DEF were not met")
    encoder.end()
    return layers


with open(os.path.join(reports, "eco_routed_nets.txt"), "w") as channel:
    for name in changed:
        source = block.findNet(name)
        destination = target_block.findNet(name)
        if source.getWire() is None:
            fail(f"{name} was not routed")
        if destination is None or destination.getWire() is not None:
            fail(f"{name} is missing or already wired in the edited database")
        layers = copy_wire(source, destination, routed_patches.get(name, []))
        print(f"{name}\t{source.getWire().getLength() / block.getDbUnitsPerMicron():.2f}\t{' '.join(sorted(layers))}", file=channel)

odb.write_db(target, os.path.join(build, "5_eco.odb.tmp"))
os.replace(os.path.join(build, "5_eco.odb.tmp"), os.path.join(build, "5_eco.odb"))
