import struct
import sys
import zlib

import odb

start_file, eco_file, image_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900
zoom_um = 24.0

cell_colour = (205, 205, 205)
macro_colour = (60, 60, 60)
new_colour = (215, 25, 28)
load_colour = (43, 131, 186)
background = (255, 255, 255)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


start_database, start_block = load(start_file)
start_cells = {inst.getName() for inst in start_block.getInsts()}
database, block = load(eco_file)
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
added = [inst for inst in block.getInsts()
         if inst.getName() not in start_cells and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
if not added:
    sys.exit("eco_map: no cell was added")
# cells on the nets of the new cells
neighbours = set()
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if other.getInst().getName() in start_cells:
                neighbours.add(other.getInst().getName())

# full die on the left, a window around the new cells on the right
centre_x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in added) / len(added)
centre_y = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in added) / len(added)
half = zoom_um * dbu / 2
centre_x = min(max(centre_x, die.xMin() + half), die.xMax() - half)
centre_y = min(max(centre_y, die.yMin() + half), die.yMax() - half)
window = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
full = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
aspect = (full[3] - full[1]) / (full[2] - full[0])
panel = int((width - 10) / (1 + aspect))
scale_full = panel / (full[2] - full[0])
height = int((full[3] - full[1]) * scale_full) + 1
scale_zoom = height / (2 * half)
pixels = [[background] * width for _ in range(height)]


def fill(frame, scale, offset, x_min, y_min, x_max, y_max, colour, minimum=1):
    size = int((frame[2] - frame[0]) * scale)
    x0 = int((x_min - frame[0]) * scale)
    x1 = max(x0 + minimum, int((x_max - frame[0]) * scale))
    y0 = int((y_min - frame[1]) * scale)
    y1 = max(y0 + minimum, int((y_max - frame[1]) * scale))
    limit_x = int((frame[2] - frame[0]) * scale)
    limit_y = int((frame[3] - frame[1]) * scale)
    for y in range(max(y0, 0), min(y1, limit_y, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1, limit_x, size, width - offset)):
            row[offset + x] = colour


def draw(frame, scale, offset):
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            fill(frame, scale, offset, box.xMin(), box.yMin(), box.xMax(), box.yMax(), macro_colour)
        elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            fill(frame, scale, offset, box.xMin(), box.yMin(), box.xMax(), box.yMax(), cell_colour)
    for name in neighbours:
        box = block.findInst(name).getBBox()
        fill(frame, scale, offset, box.xMin(), box.yMin(), box.xMax(), box.yMax(), load_colour, 2)
    for inst in added:
        box = inst.getBBox()
        fill(frame, scale, offset, box.xMin(), box.yMin(), box.xMax(), box.yMax(), new_colour, 3)


draw(full, scale_full, 0)
draw(window, scale_zoom, panel + 10)

# outline of the window on the full die
x0 = int((window[0] - full[0]) * scale_full)
x1 = int((window[2] - full[0]) * scale_full)
y0 = int((window[1] - full[1]) * scale_full)
y1 = int((window[3] - full[1]) * scale_full)
for x in range(max(x0, 0), min(x1 + 1, panel)):
    for y in (y0, y1):
        if 0 <= y < height:
            pixels[height - 1 - y][x] = new_colour
for y in range(max(y0, 0), min(y1 + 1, height)):
    for x in (x0, x1):
        if 0 <= x < panel:
            pixels[height - 1 - y][x] = new_colour

# png, eight-bit rgb
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print("eco_map: %d new cells, %d start cells on their nets" % (len(added), len(neighbours)))
