# Writes a copy of the fixture for scripts/ir_share's reading of the grid
# Usage: openroad -no_splash -exit -python draw_strap_stripes.py CASE INPUT.odb OUTPUT.odb
#   fed      a VDD stripe on TopMetal1, 2.2 um wide, over the middle of each
#            column's short VDD! straps (the 38.8 um next to the banks' pin
#            edge, east for R90 and west for R270), from the core's bottom
#            to its top: every bank is fed
#   nobanks  the banks taken out: the check cannot judge the straps
import sys

import odb

case, source, output = sys.argv[1:4]
if case not in ('fed', 'nobanks'):
    raise SystemExit(f'unknown case {case}')
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
banks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not banks:
    raise SystemExit('the fixture has no bank')

if case == 'nobanks':
    for inst in banks:
        odb.dbInst.destroy(inst)
    print(f'nobanks: {len(banks)} banks taken out')
else:
    depth = round(38.8 * units)
    half = round(1.1 * units)
    middles = set()
    for inst in banks:
        box = inst.getBBox()
        if inst.getOrient() == 'R90':
            middles.add(box.xMax() - depth // 2)
        elif inst.getOrient() == 'R270':
            middles.add(box.xMin() + depth // 2)
        else:
            raise SystemExit(f'bank {inst.getName()} is not upright')
    net = block.findNet('VDD')
    if net is None:
        raise SystemExit('the fixture has no net VDD')
    layer = database.getTech().findLayer('TopMetal1')
    core = block.getCoreArea()
    swire = odb.dbSWire.create(net, 'ROUTED')
    for middle in sorted(middles):
        # on the manufacturing grid of 5 nm
        middle = middle // 10 * 10
        odb.dbSBox.create(swire, layer, middle - half, core.yMin(), middle + half, core.yMax(), 'STRIPE')
    print('fed: VDD stripes at ' + ', '.join(f'{middle / units:.2f}' for middle in sorted(middles)) + ' um')
odb.write_db(database, output)
