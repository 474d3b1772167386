# ipm layout image

import struct
import sys
import zlib

import odb

database_path, image_path = sys.argv[-2], sys.argv[-1]
WIDTH = 900

# read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
print(f"Image: reading {database_path}")

pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]
density = [[0.0] * WIDTH for _ in range(height)]


def to_pixels(box):
    x1 = int((box.xMin() - die.xMin()) * scale)
    x2 = int((box.xMax() - die.xMin()) * scale)
    y1 = height - 1 - int((box.yMax() - die.yMin()) * scale)
    y2 = height - 1 - int((box.yMin() - die.yMin()) * scale)
    return max(x1, 0), max(y1, 0), min(x2, WIDTH - 1), min(y2, height - 1)


def fill(box, colour, outline=None):
    x1, y1, x2, y2 = to_pixels(box)
    for y in range(y1, y2 + 1):
        for x in range(x1, x2 + 1):
            edge = x in (x1, x2) or y in (y1, y2)
            if outline and edge:
                pixels[y][x] = outline
            elif colour:
                pixels[y][x] = colour


# shade the rows, then the cell density
for row in block.getRows():
    fill(row.getBBox(), (236, 236, 236))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x = min(int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale), WIDTH - 1)
    y = min(height - 1 - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale), height - 1)
    density[y][x] += box.getDX() * box.getDY() / (1.0 / scale) ** 2
for y in range(height):
    for x in range(WIDTH):
        if density[y][x] > 0:
            level = min(density[y][x] * 1.5, 1.0)
            pixels[y][x] = (int(200 - 150 * level), int(230 - 110 * level), int(200 - 150 * level))

# draw blockages, macros and their pin edges
for blockage in block.getBlockages():
    if blockage.isSoft():
        fill(blockage.getBBox(), None, (230, 170, 0))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill(box, (120, 150, 210), (30, 50, 120))
        edge = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + int(2 / scale))
        if inst.getOrient() == "MX":
            edge = odb.Rect(box.xMin(), box.yMax() - int(2 / scale), box.xMax(), box.yMax())
        fill(edge, (220, 60, 40))

# mark the pins and the outline
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        x1, y1, x2, y2 = to_pixels(bpin.getBBox())
        for y in range(max(y1 - 2, 0), min(y2 + 2, height - 1) + 1):
            for x in range(max(x1 - 2, 0), min(x2 + 2, WIDTH - 1) + 1):
                pixels[y][x] = (200, 0, 0)
points = list(block.getDieAreaPolygon().getPoints())
for start, end in zip(points, points[1:] + points[:1]):
    fill(odb.Rect(min(start.getX(), end.getX()), min(start.getY(), end.getY()),
                  max(start.getX(), end.getX()), max(start.getY(), end.getY())), (0, 0, 0))

# write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"Image: {image_path}, {WIDTH} x {height}")
