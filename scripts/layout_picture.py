# =============================================================================
# layout_picture.py : small PNG of a placed or routed database
# =============================================================================
# openroad -python -exit scripts/layout_picture.py DATABASE PNG [WIDTH] [MARKED]
#
# MARKED is a comma-separated list of instance name prefixes, drawn last in
# magenta and enlarged, so that a few small cells show at this scale.

import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
marked_prefixes = tuple(sys.argv[4].split(",")) if len(sys.argv) > 4 else ()

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = max(1, round((die.yMax() - die.yMin()) * scale))

# Colours by cell class
background = (255, 255, 255)
colours = {
    "block": (70, 90, 120),
    "sram": (150, 60, 60),
    "sequential": (60, 140, 80),
    "clock": (230, 150, 20),
    "logic": (150, 180, 200),
    "physical": (225, 228, 232),
}

picture = numpy.empty((height, width, 3), dtype=numpy.uint8)
picture[:, :] = background


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "sram" if name.startswith("fakeram") else "block"
    if master.isEndCap() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if name.startswith(("ICG", "CKINV")) or master.getName().startswith("BUFx12f"):
        return "clock"
    if name.startswith(("DFF", "SDF", "DLL", "DHL")):
        return "sequential"
    return "logic"


def fill(box, colour, outline=False, grow=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale) + grow)
    y0 = max(0, int((die.yMax() - box.yMax()) * scale) - grow)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale) + grow)
    if outline:
        picture[y0:y1, x0:x0 + 1] = colour
        picture[y0:y1, x1 - 1:x1] = colour
        picture[y0:y0 + 1, x0:x1] = colour
        picture[y1 - 1:y1, x0:x1] = colour
    else:
        picture[y0:y1, x0:x1] = colour


# Physical cells first, macros last, so that logic shows over the rows
order = ["physical", "logic", "sequential", "clock", "block", "sram"]
instances = {kind: [] for kind in order}
for instance in block.getInsts():
    if instance.isPlaced():
        instances[kind_of(instance.getMaster())].append(instance)
for kind in order:
    for instance in instances[kind]:
        fill(instance.getBBox(), colours[kind])
for instance in instances["block"] + instances["sram"]:
    fill(instance.getBBox(), (20, 20, 20), outline=True)

# Signal ports
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            fill(box, (200, 30, 30))
fill(die, (0, 0, 0), outline=True)

# Marked instances
marked = 0
if marked_prefixes:
    for instance in block.getInsts():
        if instance.isPlaced() and instance.getName().startswith(marked_prefixes):
            fill(instance.getBBox(), (220, 0, 200), grow=1)
            marked += 1
    if marked == 0:
        sys.exit(f"layout picture: no placed instance starts with {', '.join(marked_prefixes)}")

rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
print(f"layout picture {picture_path}: {width} x {height} px, {sum(len(value) for value in instances.values())} placed instances"
      + (f", {marked} marked" if marked_prefixes else ""))
