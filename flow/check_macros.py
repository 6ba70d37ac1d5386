import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings  # noqa: E402

config = settings.load()
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
grid = int(round(tech.getDB().getTech().getManufacturingGrid()))
core = block.getCoreArea()
site = int(round(float(config['site_width']) * micron))
row = int(round(float(config['row_height']) * micron))
halo = int(round(float(config['macro_halo']) * micron))
orients = settings.split(config['macro_orients'])

macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == 'BLOCK']
errors = []
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getPlacementStatus() not in ('FIRM', 'LOCKED', 'COVER'):
        errors.append(f'{name} is not fixed ({inst.getPlacementStatus()})')
    if inst.getOrient() not in orients:
        errors.append(f'{name} has orientation {inst.getOrient()}')
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        errors.append(f'{name} lies outside the core')
    if box.xMin() % grid or box.yMin() % grid:
        errors.append(f'{name} is off the manufacturing grid')
    if (box.xMin() - core.xMin()) % site or (box.yMin() - core.yMin()) % row:
        errors.append(f'{name} is off the site grid')

for index, first in enumerate(macros):
    a = first.getBBox()
    for second in macros[index + 1:]:
        b = second.getBBox()
        gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
        gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
        if gap_x < 0 and gap_y < 0:
            errors.append(f'{first.getName()} overlaps {second.getName()}')
        elif max(gap_x, gap_y) < halo:
            errors.append(f'{first.getName()} lies within the halo of {second.getName()}')

for error in errors:
    print(f'FLOW ERROR: macro {error}')
print(f'macros: {len(macros)} checked, {len(errors)} errors')
sys.exit(1 if errors or not macros else 0)
