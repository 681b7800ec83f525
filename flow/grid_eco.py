# A VDD stripe on TopMetal1 over each band of the banks' short VDD! straps
# that the grid's regular stripes miss, planned on a written copy of the
# clean stage's database once its other routes are done; the stage draws
# the plan and routes the crossing nets again (route_clean.tcl).
#
# Each bank's 32 short VDD! straps (Metal4) run from its pin edge 38.8 um
# into the bank. The regular VDD stripes (flow/pdn.tcl, 75.6 um pitch) pass
# over that band in the two middle columns and the east column, but not in
# the west column, whose four banks would take VDD! through their four
# full-length straps only, about 3 mV of the block's 6 mV share of static IR
# drop (Creede-TCM specification, Floorplan). The stripe runs over the
# middle of the band from the bottom to the top of the regular stripes and
# is a pin of VDD like them. It lands on every VDD! strap that it crosses
# with the stack that pdngen gives the regular stripes there (a Via4 array
# and a TopVia1 array), and takes no via to the Metal1 rails. The nets
# whose Metal5 wires lie within 0.5 um of a stack's Metal5 pad are listed,
# to be routed again round it.
#
# The stripe is drawn after routing and not in the floorplan, since a grid
# change there changes every later route: with the stripe in the floorplan,
# the repair stage's first balance pass routed a level-5 clock net of
# 1,425 um again at 2,127 um, and the balance overshot the tree's latest
# pin by 0.43 ns (run record Release 1.7 build).
#
# Usage: openroad -no_splash -exit -python grid_eco.py COPY.odb PLAN
# The plan has one line for each shape: "stripe X1 Y1 X2 Y2" (TopMetal1, also
# a pin box), "via NAME X Y" (a block via of the grid), and "net NAME".
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
import tcm_db  # noqa: E402

STRIPE_WIDTH = 2200        # database units (nm)
CLEARANCE = 500            # Metal5 clearance around a stack's pad
VIA_NAMES = ('via4_5_2200_2810_6_4', 'via5_6_2200_2810_2_2')


def vdd_straps(inst):
    """The bank's Metal4 VDD! straps as placed in the die, with whether each is a short one."""
    master = inst.getMaster()
    iterm = inst.findITerm('VDD!')
    if iterm is None:
        raise SystemExit(f'grid_eco.py: {master.getName()} has no VDD! pin')
    return [((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), max(rect.dx(), rect.dy()) < master.getHeight() / 2)
            for layer, rect in iterm.getGeometries() if layer.getName() == 'Metal4']


def short_band(inst):
    boxes = [box for box, short in vdd_straps(inst) if short]
    if not boxes:
        raise SystemExit(f'grid_eco.py: {inst.getMaster().getName()} has no short VDD! straps')
    return min(box[0] for box in boxes), max(box[2] for box in boxes)


def overlaps(first, second, margin=0):
    return (first[0] < second[2] + margin and second[0] < first[2] + margin
            and first[1] < second[3] + margin and second[1] < first[3] + margin)


def metal5_shapes(block, window):
    """(net name, box) on Metal5 of every routed wire that reaches into the window,
    and (None, box) for every special wire there."""
    shapes = []
    for net in block.getNets():
        if net.getWire() is not None:
            segments, vias, patches = tcm_db.wire_shapes(net)
            for layer, *box in list(segments) + list(patches):
                if layer == 'Metal5' and overlaps(box, window):
                    shapes.append((net.getName(), tuple(box)))
            for name, x, y in vias:
                if name.startswith(('Via4', 'via4')):
                    # The via's Metal5 pad, taken as 1 um square
                    box = (x - 500, y - 500, x + 500, y + 500)
                    if overlaps(box, window):
                        shapes.append((net.getName(), box))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    x, y = sbox.getViaXY()
                    for layer_box in via.getBoxes():
                        if layer_box.getTechLayer() is not None and layer_box.getTechLayer().getName() == 'Metal5':
                            box = (x + layer_box.xMin(), y + layer_box.yMin(), x + layer_box.xMax(), y + layer_box.yMax())
                            if overlaps(box, window):
                                shapes.append((None, box))
                elif sbox.getTechLayer().getName() == 'Metal5':
                    box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    if overlaps(box, window):
                        shapes.append((None, box))
    return shapes


def main():
    path, plan_path = sys.argv[1:3]
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    net = block.findNet('VDD')
    bterm = block.findBTerm('VDD')
    if net is None or bterm is None or len(net.getSWires()) == 0 or len(bterm.getBPins()) == 0:
        raise SystemExit('grid_eco.py: no VDD grid with pins in the database')
    vias = {}
    for via in block.getVias():
        for prefix in VIA_NAMES:
            if via.getName().startswith(prefix):
                vias[prefix] = via.getName()
    if len(vias) != len(VIA_NAMES):
        raise SystemExit(f'grid_eco.py: the grid\'s stacks {VIA_NAMES} are not in the database')
    stripes = [sbox for swire in net.getSWires() for sbox in swire.getWires()
               if not sbox.isVia() and sbox.getTechLayer().getName() == 'TopMetal1']
    if not stripes:
        raise SystemExit('grid_eco.py: no VDD stripe on TopMetal1')
    bottom = min(sbox.yMin() for sbox in stripes)
    ceiling = max(sbox.yMax() for sbox in stripes)

    banks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not banks:
        raise SystemExit('grid_eco.py: no bank in the database')
    bands = {}
    for inst in banks:
        bands.setdefault(short_band(inst), []).append(inst)
    lines = []
    crossing = set()
    for (low, high), members in sorted(bands.items()):
        if any(low <= sbox.xMin() and sbox.xMax() <= high for sbox in stripes):
            print(f'grid_eco: short VDD! straps from {low / units:.2f} to {high / units:.2f} um'
                  ' lie under a regular VDD stripe')
            continue
        middle = (low + high) // 2 // 10 * 10
        stripe = (middle - STRIPE_WIDTH // 2, bottom, middle + STRIPE_WIDTH // 2, ceiling)
        for other in block.getNets():
            for other_swire in other.getSWires():
                for sbox in other_swire.getWires():
                    if (not sbox.isVia() and sbox.getTechLayer().getName() == 'TopMetal1'
                            and overlaps((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), stripe, 1640)):
                        raise SystemExit(f'grid_eco.py: the stripe at {middle / units:.2f} um would meet'
                                         f' {other.getName()} on TopMetal1')
        lines.append('stripe ' + ' '.join(str(value) for value in stripe))
        print(f'grid_eco: VDD stripe at {middle / units:.2f} um over the short VDD! straps from'
              f' {low / units:.2f} to {high / units:.2f} um')
        window = (stripe[0] - 5000, stripe[1], stripe[2] + 5000, stripe[3])
        blocked = metal5_shapes(block, window)
        for inst in sorted(members, key=lambda item: item.getName()):
            stacks = 0
            shorts = 0
            for box, short in vdd_straps(inst):
                shorts += short
                if not (box[0] <= stripe[0] and stripe[2] <= box[2]):
                    continue
                y = (box[1] + box[3]) // 2
                pad = (stripe[0], box[1], stripe[2], box[3])
                for owner, shape in blocked:
                    if overlaps(pad, shape, CLEARANCE):
                        if owner is None:
                            raise SystemExit(f'grid_eco.py: a grid shape lies at the stack at'
                                             f' ({middle / units:.2f}, {y / units:.2f}) um')
                        crossing.add(owner)
                for prefix in VIA_NAMES:
                    lines.append(f'via {vias[prefix]} {middle} {y}')
                stacks += 1
            print(f'grid_eco: {inst.getName()}: {stacks} stacks on its VDD! straps ({shorts} short ones)')
    lines += [f'net {name}' for name in sorted(crossing)]
    with open(plan_path, 'w') as handle:
        handle.write('\n'.join(lines) + ('\n' if lines else ''))
    print(f'grid_eco: {sum(line.startswith("stripe") for line in lines)} stripes,'
          f' {sum(line.startswith("via") for line in lines) // 2} stacks,'
          f' {len(crossing)} nets with Metal5 wires at the stacks: {" ".join(sorted(crossing)[:20])}')


if __name__ == '__main__':
    main()
