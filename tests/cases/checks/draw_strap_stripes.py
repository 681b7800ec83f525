# Writes a copy of the fixture for scripts/ir_share's reading of the grid
# Usage: openroad -no_splash -exit -python draw_strap_stripes.py CASE INPUT.odb OUTPUT.odb
#   fed      a VDD stripe on TopMetal1, 2.2 um wide, over the middle of each
#            column's short VDD! straps (the 38.8 um next to the banks' pin
#            edge), from the core's bottom to its top, with a stack from
#            Metal4 to TopMetal1 on each short strap of every bank: every
#            bank is fed
#   bare     the same stripes without the stacks: no bank is fed
#   nobanks  the banks taken out: the check cannot judge the straps
# The straps are found in the instances' placed pin shapes.
import sys

import odb

case, source, output = sys.argv[1:4]
if case not in ('fed', 'bare', 'nobanks'):
    raise SystemExit(f'unknown case {case}')
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()
banks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not banks:
    raise SystemExit('the fixture has no bank')

if case == 'nobanks':
    for inst in banks:
        odb.dbInst.destroy(inst)
    print(f'nobanks: {len(banks)} banks taken out')
    odb.write_db(database, output)
    sys.exit(0)


def short_straps(inst):
    straps = []
    for layer, rect in inst.findITerm('VDD!').getGeometries():
        if layer.getName() == 'Metal4' and max(rect.dx(), rect.dy()) < 100 * units:
            straps.append(rect)
    return straps


def make_via(name, layers, half_x, half_y):
    via = odb.dbVia.create(block, name)
    for layer in layers:
        odb.dbBox.create(via, tech.findLayer(layer), -half_x, -half_y, half_x, half_y)
    return via


net = block.findNet('VDD')
swire = odb.dbSWire.create(net, 'ROUTED')
top = tech.findLayer('TopMetal1')
core = block.getCoreArea()
half = round(1.1 * units)
bands = {}
for inst in banks:
    straps = short_straps(inst)
    if len(straps) != 32:
        raise SystemExit(f'{inst.getName()}: {len(straps)} short VDD! straps, 32 expected')
    low = min(rect.xMin() for rect in straps)
    high = max(rect.xMax() for rect in straps)
    bands.setdefault((low + high) // 2 // 10 * 10, []).append(straps)
if case == 'fed':
    lower = make_via('fixture_m4_m5', ('Metal4', 'Via4', 'Metal5'), half, 1405)
    upper = make_via('fixture_m5_tm1', ('Metal5', 'TopVia1', 'TopMetal1'), half, 1405)
stacks = 0
for middle, members in sorted(bands.items()):
    odb.dbSBox.create(swire, top, middle - half, core.yMin(), middle + half, core.yMax(), 'STRIPE')
    if case == 'fed':
        for straps in members:
            for rect in straps:
                y = (rect.yMin() + rect.yMax()) // 2
                odb.dbSBox.create(swire, lower, middle, y, 'STRIPE')
                odb.dbSBox.create(swire, upper, middle, y, 'STRIPE')
                stacks += 1
print(f'{case}: VDD stripes at ' + ', '.join(f'{middle / units:.2f}' for middle in sorted(bands))
      + f' um, {stacks} stacks')
odb.write_db(database, output)
