import struct
import sys
import zlib

import odb

database_file, image_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# colours by top-level unit
colours = [
    ("engine[", (214, 96, 77)),
    ("u_density_table", (67, 147, 195)),
    ("u_crossbar", (146, 197, 222)),
    ("u_median_", (90, 174, 97)),
    ("u_cell_input_", (166, 219, 160)),
    ("u_seed_buffer", (153, 112, 171)),
    ("u_result_stage", (253, 184, 99)),
    ("u_frame_control", (120, 120, 120)),
    ("u_config_", (194, 165, 207)),
]
spare = (230, 0, 170)
sram_gate = (255, 215, 0)
other = (200, 200, 200)
macro = (60, 60, 60)
background = (255, 255, 255)

db = odb.dbDatabase.create()
odb.read_db(db, database_file)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[background] * width for _ in range(height)]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1, width)):
            row[x] = colour


spares = []
gates = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), macro)
        continue
    if master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        continue
    name = inst.getName().replace("\\", "")
    if name.startswith(("spare_", "tie_spare_")):
        spares.append(inst.getBBox())
        continue
    if name.startswith("layer_group[") and (".u_read_gate." in name or ".u_write_gate." in name):
        gates.append(inst.getBBox())
        continue
    colour = other
    for prefix, unit_colour in colours:
        if name.startswith(prefix):
            colour = unit_colour
            break
    fill(inst.getBBox(), colour)

# spare clusters and SRAM clock gates last and a pixel wider, so that they show at any scale
for boxes, colour in ((spares, spare), (gates, sram_gate)):
    for box in boxes:
        odb_box = odb.Rect(box.xMin() - int(1 / scale), box.yMin() - int(1 / scale), box.xMax() + int(1 / scale), box.yMax() + int(1 / scale))
        fill(odb_box, colour)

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
