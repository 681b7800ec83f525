# Writes a copy of the fixture with the ring's gated clock net (gclk_ring)
# marked as a clock net and drawn with a Metal3 and Metal4 wire, for
# scripts/clock_detours
# Usage: openroad -no_splash -exit -python draw_clock_wire.py CASE INPUT.odb OUTPUT.odb
#   direct   a trunk along the pins' median row and a stub to each pin: must pass
#   detour   the same trunk with an excursion of twice the half-perimeter,
#            and at least 400 um, to the north and back: must fail
import sys

import odb

case, source, output = sys.argv[1:4]
if case not in ('direct', 'detour'):
    raise SystemExit(f'unknown case {case}')
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
net = block.findNet('gclk_ring')
if net is None or len(net.getITerms()) < 3:
    raise SystemExit('the fixture has no net gclk_ring with three pins or more')
net.setSigType('CLOCK')
points = [iterm.getAvgXY()[1:] for iterm in net.getITerms()]
xs = sorted(x for x, _ in points)
ys = sorted(y for _, y in points)
trunk_y = ys[len(ys) // 2]
hpwl = xs[-1] - xs[0] + ys[-1] - ys[0]
tech = database.getTech()
horizontal = tech.findLayer('Metal3')
vertical = tech.findLayer('Metal4')

wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(horizontal, 'ROUTED')
encoder.addPoint(xs[0], trunk_y)
if case == 'detour':
    excursion = max(2 * hpwl, 400 * units)
    middle = (xs[0] + xs[-1]) // 2
    encoder.addPoint(middle, trunk_y)
    encoder.addPoint(middle, trunk_y + excursion)
    encoder.addPoint(middle + 1000, trunk_y + excursion)
    encoder.addPoint(middle + 1000, trunk_y)
encoder.addPoint(xs[-1], trunk_y)
for x, y in points:
    if y != trunk_y:
        encoder.newPath(vertical, 'ROUTED')
        encoder.addPoint(x, trunk_y)
        encoder.addPoint(x, y)
encoder.end()
print(f'{case}: gclk_ring drawn, {wire.getLength() / units:.0f} um for a half-perimeter of {hpwl / units:.0f} um')
odb.write_db(database, output)
