import json
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings  # noqa: E402

config = settings.load()
flow_dir = os.environ['FLOW_DIR']
tech = Tech()
design = Design(tech)
design.readDb(f'{flow_dir}/3_pads.odb')
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
plan = json.load(open(f'{flow_dir}/floorplan.json'))
core = block.getCoreArea()


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


def fail(message):
    print(f'FLOW ERROR: {message}')
    sys.exit(1)


# instances of each memory, numbered in the natural order of their paths
masters = {'acc': config['acc_macro'], 'amp': config['amp_macro'], 'cfg': config['cfg_macro']}
found = {}
for role, master in masters.items():
    found[role] = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                         key=lambda inst: natural(inst.getName()))
    wanted = sum(1 for macro in plan['macros'] if macro['role'] == role)
    if len(found[role]) != wanted:
        fail(f'macros: {len(found[role])} instances of {master}, the floorplan has {wanted}')

for macro in plan['macros']:
    inst = found[macro['role']][macro['index']]
    inst.setOrient(macro['orient'])
    inst.setLocation(core.xMin() + int(round(macro['x'] * micron)), core.yMin() + int(round(macro['y'] * micron)))
    inst.setPlacementStatus('FIRM')
    print(f"macros: {inst.getName()} {macro['orient']} at ({macro['x']}, {macro['y']}) in the core")

design.writeDb(f'{flow_dir}/4_macros.odb')
