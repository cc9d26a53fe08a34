# ==============================================================================
# eco_picture.py : picture of the cells that the ECO added
# ==============================================================================
# openroad -python eco_picture.py DB PLAN_JSON OUT.png
# Draws the core at 0.2 um a pixel: macros blue, start cells grey, the cells
# that the ECO added (eco_* and the plan's new flops) red, and the new flops
# as yellow crosses. The flow's GUI draws no highlight when run without a
# display, so the picture is written here.
import json
import struct
import sys
import zlib

import numpy
import odb

SCALE = 0.2  # um a pixel

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
plan = json.load(open(sys.argv[2]))
new_flops = set(plan.get("new_flops", {}))
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu / SCALE) + 1
height = int(die.dy() / dbu / SCALE) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) / dbu / SCALE)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu / SCALE))
    y0 = int((box.yMin() - die.yMin()) / dbu / SCALE)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu / SCALE))
    image[height - y1:height - y0, x0:x1] = colour


added = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), (60, 80, 200))
    elif master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    elif inst.getName().startswith("eco_") or inst.getName().replace("\\", "") in new_flops:
        added.append(inst)
    else:
        fill(inst.getBBox(), (110, 110, 110))
for inst in added:
    fill(inst.getBBox(), (230, 40, 40))
for inst in added:
    if inst.getName().replace("\\", "") in new_flops:
        box = inst.getBBox()
        cx = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) / dbu / SCALE)
        cy = height - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) / dbu / SCALE)
        image[max(0, cy - 12):cy + 13, max(0, cx - 1):cx + 2] = (255, 230, 0)
        image[max(0, cy - 1):cy + 2, max(0, cx - 12):cx + 13] = (255, 230, 0)

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[3], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"eco_picture: {len(added)} added cells drawn, {width} x {height} pixels")
