import os
import struct
import sys
import zlib

import odb


def fail(message):
    print(f"eco_map: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) not in (5, 6):
    fail("usage: eco_map.py DATABASE MAPPING CHANGED_NETS IMAGE [WIDTH]")
database_file, mapping_file, nets_file, image_file = sys.argv[1:5]
width_text = sys.argv[5] if len(sys.argv) > 5 else "900"
if not width_text.isdigit() or int(width_text) < 200:
    fail(f"width '{width_text}' is not a number of pixels from 200 up")
width = int(width_text)
margin_um = 2.0
smallest_window_um = 20.0

cell_colour = (205, 205, 205)
macro_colour = (60, 60, 60)
spare_colour = (230, 0, 170)
used_colour = (26, 150, 65)
rewired_colour = (43, 131, 186)
window_colour = (0, 0, 0)
via_colour = (0, 0, 0)
other_layer_colour = (120, 120, 120)
layer_colours = {
    "M2": (255, 127, 0),
    "M3": (215, 25, 28),
    "M4": (117, 60, 160),
    "M5": (0, 110, 110),
}
background = (255, 255, 255)

# mapping
used_names = []
rewired_names = []
with open(mapping_file) as channel:
    for number, line in enumerate(channel, 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "spare" and len(fields) == 4:
            used_names.append(fields[1])
        elif fields[0] == "rewire" and len(fields) == 5:
            rewired_names.append(fields[1])
        else:
            fail(f"{mapping_file}:{number}: cannot read '{line}'")
if not used_names:
    fail(f"{mapping_file} names no spare")

with open(nets_file) as channel:
    net_names = [line.strip() for line in channel if line.strip()]
if not net_names:
    fail(f"{nets_file} names no net")

# openroad aborts on a missing database instead of raising
if not os.path.isfile(database_file):
    fail(f"no database {database_file}")
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name} in {database_file}")
    return inst


def bounds(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


used = [find_inst(name) for name in used_names]
for inst in used:
    if not inst.getName().startswith("spare_"):
        fail(f"{inst.getName()} is mapped as a spare but is not one")
rewired = [find_inst(name) for name in dict.fromkeys(rewired_names)]

# wiring of the changed nets, by layer
shapes = []
for name in net_names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {database_file}")
    wire = net.getWire()
    count = 0
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                layer = None if shape.isVia() else shape.getTechLayer().getName()
                shapes.append((layer, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
                count += 1
    if count == 0:
        fail(f"net {name} has no wiring")

# whole die on the left, on the right a square window around the used spares,
# the rewired cells and the new wiring
boxes = [bounds(inst) for inst in used + rewired] + [box for layer, box in shapes]
left, bottom = (min(box[index] for box in boxes) for index in (0, 1))
right, top = (max(box[index] for box in boxes) for index in (2, 3))
half = max(right - left, top - bottom, smallest_window_um * dbu) / 2 + margin_um * dbu
centre_x = (left + right) / 2
centre_y = (bottom + top) / 2
if 2 * half <= min(die.dx(), die.dy()):
    centre_x = min(max(centre_x, die.xMin() + half), die.xMax() - half)
    centre_y = min(max(centre_y, die.yMin() + half), die.yMax() - half)
window = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
full = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
panel = int((width - 10) / (1 + die.dy() / die.dx()))
scale_full = panel / die.dx()
height = int(die.dy() * scale_full) + 1
scale_zoom = height / (2 * half)
rows = [bytearray(bytes(background) * width) for _ in range(height)]


def paint(x0, y0, x1, y1, colour, limit_x, offset):
    x0, x1 = max(x0, 0), min(x1, limit_x)
    if x1 <= x0:
        return
    span = bytes(colour) * (x1 - x0)
    for y in range(max(y0, 0), min(y1, height)):
        rows[height - 1 - y][3 * (offset + x0):3 * (offset + x1)] = span


def fill(frame, scale, offset, box, colour, grow=0):
    limit_x = min(int((frame[2] - frame[0]) * scale), width - offset)
    x0 = int((box[0] - frame[0]) * scale) - grow
    x1 = max(x0 + 1, int((box[2] - frame[0]) * scale) + grow)
    y0 = int((box[1] - frame[1]) * scale) - grow
    y1 = max(y0 + 1, int((box[3] - frame[1]) * scale) + grow)
    paint(x0, y0, x1, y1, colour, limit_x, offset)


# wires from the lowest layer up, then vias, and the changed cells over them
order = {"M2": 1, "M3": 2, "M4": 3, "M5": 4, None: 5}
shapes.sort(key=lambda item: order.get(item[0], 0))


def draw(frame, scale, offset):
    spares = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(frame, scale, offset, bounds(inst), macro_colour)
        elif inst.getName().startswith(("spare_", "tie_spare_")):
            spares.append(inst)
        elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            fill(frame, scale, offset, bounds(inst), cell_colour)
    for inst in spares:
        fill(frame, scale, offset, bounds(inst), spare_colour, 1)
    for layer, box in shapes:
        colour = via_colour if layer is None else layer_colours.get(layer, other_layer_colour)
        fill(frame, scale, offset, box, colour)
    for inst in rewired:
        fill(frame, scale, offset, bounds(inst), rewired_colour, 1)
    for inst in used:
        fill(frame, scale, offset, bounds(inst), used_colour, 2)


def outline(x0, y0, x1, y1, limit_x, offset):
    for edge in ((x0, y0, x1 + 1, y0 + 1), (x0, y1, x1 + 1, y1 + 1), (x0, y0, x0 + 1, y1 + 1), (x1, y0, x1 + 1, y1 + 1)):
        paint(*edge, window_colour, limit_x, offset)


draw(full, scale_full, 0)
draw(window, scale_zoom, panel + 10)

# window outlined on the whole die and around the zoom
outline(*(int((window[index] - full[index % 2]) * scale_full) for index in range(4)), panel, 0)
outline(0, 0, width - panel - 11, height - 1, width - panel - 10, panel + 10)

# png, eight-bit rgb
raw = b"".join(b"\x00" + bytes(row) for row in rows)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))

layers = sorted({layer for layer, box in shapes if layer is not None})
print(f"eco_map: {len(used)} used spares, {len(rewired)} rewired cells, {len(net_names)} nets in {len(shapes)} shapes on {' '.join(layers)}")
print("eco_map: grey cells, dark SRAMs, magenta unused spares, green used spares, blue rewired cells, "
      "wires M2 orange, M3 red, M4 purple, M5 teal, other layers grey, vias black")
