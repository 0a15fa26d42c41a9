# Layout picture

import os
import struct
import zlib

import numpy
import odb
from openroad import Design, Tech

WIDTH_PIXELS = 800

# Read the database
tech = Tech()
design = Design(tech)
design.readDb(os.environ["PICTURE_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = WIDTH_PIXELS / die.dx()
width = WIDTH_PIXELS
height = int(die.dy() * scale) + 1
print(f"picture: {block.getName()} die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um, {width} x {height} pixels")


def box(rect):
    x0 = int((rect.xMin() - die.xMin()) * scale)
    x1 = max(int((rect.xMax() - die.xMin()) * scale), x0 + 1)
    y0 = height - int((rect.yMax() - die.yMin()) * scale)
    y1 = max(height - int((rect.yMin() - die.yMin()) * scale), y0 + 1)
    return slice(max(y0, 0), min(y1, height)), slice(max(x0, 0), min(x1, width))


# Add up standard-cell area in bins of about 25 um, and collect macros and blocks
bin_pixels = max(int(25 * dbu * scale), 2)
bins = numpy.zeros((height // bin_pixels + 1, width // bin_pixels + 1))
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    rect = inst.getBBox()
    if master.isBlock():
        macros.append((rect, master.getName().startswith("RM_")))
    elif master.isCore() and not master.isFiller():
        row = (height - int((rect.yMin() - die.yMin()) * scale)) // bin_pixels
        column = int((rect.xMin() - die.xMin()) * scale) // bin_pixels
        bins[min(row, bins.shape[0] - 1), min(column, bins.shape[1] - 1)] += rect.getDX() * rect.getDY()

# Shade each bin by its cell density, pale green to dark blue
bin_area = (bin_pixels / scale) ** 2
density = numpy.clip(bins / bin_area, 0.0, 1.0)
density = numpy.kron(density, numpy.ones((bin_pixels, bin_pixels)))[:height, :width]
picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
shade = density > 0.02
picture[shade] = numpy.stack([
    (210 - 190 * density[shade]).astype(numpy.uint8),
    (235 - 150 * density[shade]).astype(numpy.uint8),
    (200 - 40 * density[shade]).astype(numpy.uint8)], axis=1)

# Draw macros grey and hardened blocks light blue, with dark outlines
for rect, memory in macros:
    rows, columns = box(rect)
    picture[rows, columns] = (170, 170, 170) if memory else (200, 215, 245)
    picture[rows.start, columns] = picture[rows.stop - 1, columns] = (40, 40, 40)
    picture[rows, columns.start] = picture[rows, columns.stop - 1] = (40, 40, 40)

# Draw the signal pins red
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            rows, columns = box(shape)
            picture[max(rows.start - 1, 0):rows.stop + 1, max(columns.start - 1, 0):columns.stop + 1] = (200, 30, 30)

# Mark the cells that a patched database has and its base has not, as orange squares
if os.environ.get("PICTURE_BASE"):
    base = odb.dbDatabase.create()
    odb.read_db(base, os.environ["PICTURE_BASE"])
    kept = {inst.getName() for inst in base.getChip().getBlock().getInsts()}
    added = [inst for inst in block.getInsts()
             if inst.getName() not in kept and inst.getMaster().isCore() and not inst.getMaster().isFiller()]
    for inst in added:
        rows, columns = box(inst.getBBox())
        picture[max(rows.start - 2, 0):rows.stop + 2, max(columns.start - 2, 0):columns.stop + 2] = (240, 120, 0)
    antennas = sum(1 for inst in added if inst.getMaster().getType() == "CORE_ANTENNACELL")
    print(f"picture: {len(added)} cells that {os.path.basename(os.environ['PICTURE_BASE'])} does not have are marked, "
          f"{antennas} of them antenna diodes")

# Mark each spare cluster as a magenta square around its cells
clusters = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_"):
        rect = inst.getBBox()
        cluster = name.split("_")[1]
        low_x, low_y, high_x, high_y = clusters.get(cluster, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        clusters[cluster] = (min(low_x, rect.xMin()), min(low_y, rect.yMin()), max(high_x, rect.xMax()),
                             max(high_y, rect.yMax()))
for low_x, low_y, high_x, high_y in clusters.values():
    rows, columns = box(odb.Rect(low_x, low_y, high_x, high_y))
    rows = slice(max(rows.start - 3, 0), min(rows.stop + 3, height))
    columns = slice(max(columns.start - 3, 0), min(columns.stop + 3, width))
    picture[rows, columns] = (200, 0, 160)
if clusters:
    print(f"picture: {len(clusters)} spare clusters marked")

# Draw the nets that a metal-only change routed, in red, and ring the spares that it used in black
if os.environ.get("PICTURE_NETS"):
    names = open(os.environ["PICTURE_NETS"]).read().split()
    length = 0
    for name in names:
        wire = block.findNet(name).getWire() if block.findNet(name) else None
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                rows, columns = box(odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                picture[rows, columns] = (220, 0, 0)
                length += max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
    print(f"picture: {len(names)} changed nets drawn, {length / dbu:.0f} um of wire")
if os.environ.get("PICTURE_USED"):
    used = open(os.environ["PICTURE_USED"]).read().split()
    for name in used:
        inst = block.findInst(name)
        rows, columns = box(inst.getBBox())
        rows = slice(max(rows.start - 5, 0), min(rows.stop + 5, height))
        columns = slice(max(columns.start - 5, 0), min(columns.stop + 5, width))
        picture[rows.start:rows.start + 2, columns] = picture[rows.stop - 2:rows.stop, columns] = (0, 0, 0)
        picture[rows, columns.start:columns.start + 2] = picture[rows, columns.stop - 2:columns.stop] = (0, 0, 0)
    print(f"picture: {len(used)} used spares ringed")

# Outline the core
core = block.getCoreArea()
rows, columns = box(core)
picture[rows.start, columns] = picture[rows.stop - 1, columns] = (0, 0, 0)
picture[rows, columns.start] = picture[rows, columns.stop - 1] = (0, 0, 0)

# Write the PNG
raw = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(os.environ["PICTURE_PNG"], "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"picture: wrote {os.environ['PICTURE_PNG']}")
