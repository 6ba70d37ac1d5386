import argparse
import os
import struct
import sys
import zlib

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
import settings  # noqa: E402

# run as: openroad -python -exit scripts/layout_picture.py --odb PLACED.odb --png OUT.png
parser = argparse.ArgumentParser()
parser.add_argument('--odb', required=True)
parser.add_argument('--png', required=True)
parser.add_argument('--size', type=int, default=800)
parser.add_argument('--bin', type=float, default=25.0, help='density bin in um')
args = parser.parse_args()

config = settings.load()
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
scale = args.size / die.dx()

WHITE = (255, 255, 255)
DIE_EDGE = (40, 40, 40)
CORE_EDGE = (150, 150, 150)
MACRO = (120, 128, 140)
MACRO_EDGE = (60, 64, 72)
PAD = (205, 150, 70)
PAD_RING = (232, 214, 180)
BOND_PAD = (170, 120, 40)
REGION_EDGE = (30, 150, 60)
KEEPOUT = (200, 30, 30)
# cell density from empty to full, in eight steps
DENSITY = [(255, 255, 255), (222, 235, 247), (198, 219, 239), (158, 202, 225), (107, 174, 214),
           (66, 146, 198), (33, 113, 181), (8, 69, 148)]

pixels = [[WHITE] * args.size for _ in range(args.size)]


def to_pixel(x, y):
    return int((x - die.xMin()) * scale), args.size - 1 - int((y - die.yMin()) * scale)


def fill_pixels(left, top, right, bottom, colour):
    for row in range(max(top, 0), min(bottom, args.size - 1) + 1):
        line = pixels[row]
        for column in range(max(left, 0), min(right, args.size - 1) + 1):
            line[column] = colour


def fill(box, colour):
    left, top = to_pixel(box[0], box[3])
    right, bottom = to_pixel(box[2], box[1])
    fill_pixels(left, top, right, bottom, colour)


def outline(box, colour, width=1):
    left, top = to_pixel(box[0], box[3])
    right, bottom = to_pixel(box[2], box[1])
    for step in range(width):
        fill_pixels(left + step, top, left + step, bottom, colour)
        fill_pixels(right - step, top, right - step, bottom, colour)
        fill_pixels(left, top + step, right, top + step, colour)
        fill_pixels(left, bottom - step, right, bottom - step, colour)


def box_of(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


# standard-cell density in square bins over the core
step = int(args.bin * micron)
columns = core.dx() // step + 1
rows = core.dy() // step + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = box_of(inst.getBBox())
    if master.isBlock():
        macros.append(box)
    elif master.isPad() or master.getType().startswith('PAD') or master.getType() == 'COVER':
        pads.append((box, master.getName()))
    elif master.isCore():
        column = ((box[0] + box[2]) // 2 - core.xMin()) // step
        row = ((box[1] + box[3]) // 2 - core.yMin()) // step
        if 0 <= column < columns and 0 <= row < rows:
            area[row][column] += (box[2] - box[0]) * (box[3] - box[1])
for row in range(rows):
    for column in range(columns):
        density = min(area[row][column] / step ** 2, 0.999)
        if density > 0:
            left, bottom = core.xMin() + column * step, core.yMin() + row * step
            fill((left, bottom, min(left + step, core.xMax()), min(bottom + step, core.yMax())),
                 DENSITY[int(density * len(DENSITY))])

# pad ring: signal and supply pads, corners and fillers, bond pads
for box, name in pads:
    if name.startswith('sg13g2_IOPad'):
        fill(box, PAD)
    elif name == config['bondpad']:
        fill(box, BOND_PAD)
    else:
        fill(box, PAD_RING)

for box in macros:
    fill(box, MACRO)
    outline(box, MACRO_EDGE)

for region in block.getRegions():
    for boundary in region.getBoundaries():
        outline(box_of(boundary), REGION_EDGE, 2)

# keep-out at the core's north-east corner, hatched
size = int(float(config['keepout_size']) * micron)
keepout = (core.xMax() - size, core.yMax() - size, core.xMax(), core.yMax())
left, top = to_pixel(keepout[0], keepout[3])
right, bottom = to_pixel(keepout[2], keepout[1])
for row in range(top, bottom + 1):
    for column in range(left, right + 1):
        if (row + column) % 8 < 2:
            pixels[row][column] = KEEPOUT
outline(keepout, KEEPOUT, 2)

outline(box_of(core), CORE_EDGE)
outline(box_of(die), DIE_EDGE, 2)


# eight-bit RGB PNG
def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


raw = b''.join(b'\x00' + bytes(value for pixel in line for value in pixel) for line in pixels)
with open(args.png, 'wb') as handle:
    handle.write(b'\x89PNG\r\n\x1a\n')
    handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', args.size, args.size, 8, 2, 0, 0, 0)))
    handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    handle.write(chunk(b'IEND', b''))
print(f'picture: {args.png}, {args.size} x {args.size} pixels, density in {args.bin:g} um bins')
