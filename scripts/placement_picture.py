# ----------------------------------------------------------------------------
# placement_picture.py : PNG of placed cells coloured by unit
# ----------------------------------------------------------------------------
# ODB=X.odb PICTURE_OUT=X.png openroad -no_init -no_splash -exit -python scripts/placement_picture.py
import os
import struct
import sys
import zlib

import openroad
import odb

WIDTH = 1000

# Units by group, west to east in the data flow
COLOURS = [
    (("u_adc_capture", "u_nco", "u_sincos_table", "u_mixer"), (40, 90, 200)),
    (("u_cic",), (40, 160, 70)),
    (("u_fir",), (240, 140, 30)),
    (("u_fft_link",), (150, 60, 170)),
    (("u_cordic", "u_history"), (200, 40, 40)),
    (("u_irls",), (225, 200, 30)),
    (("u_coef_store", "u_chirp_port"), (30, 180, 190)),
    (("u_ring",), (120, 120, 120)),
]
OTHER = (0, 0, 0)
MACRO = (70, 70, 70)
BACKGROUND = (255, 255, 255)

path = os.environ.get("ODB")
output = os.environ.get("PICTURE_OUT")
if not path or not output or not os.path.exists(path):
    sys.exit("placement_picture: set ODB to a database and PICTURE_OUT to the PNG")

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[BACKGROUND] * WIDTH for _ in range(height)]


def colour_of(name):
    unit = name.split("/")[0]
    for prefixes, colour in COLOURS:
        if unit.startswith(prefixes):
            return colour
    return OTHER


def fill(box, colour, outline=None):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = height - 1 - int((box.yMax() - die.yMin()) * scale)
    bottom = max(top + 1, height - 1 - int((box.yMin() - die.yMin()) * scale))
    for y in range(max(0, top), min(height, bottom)):
        row = pixels[y]
        for x in range(max(0, left), min(WIDTH, right)):
            edge = outline and (x in (left, right - 1) or y in (top, bottom - 1))
            row[x] = outline if edge else colour


placed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), MACRO, outline=(0, 0, 0))
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
        continue
    fill(inst.getBBox(), colour_of(inst.getName()))
    placed += 1

# PNG, eight bits per channel
raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"placement_picture: {placed} cells, {WIDTH} x {height} px, wrote {output}")
