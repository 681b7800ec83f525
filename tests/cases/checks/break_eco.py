# Writes a copy of a routed database with objects of the ECO's frozen start changed,
# and the name that the check must report (the last case's) into OUTPUT.object
# Usage: openroad -no_splash -exit -python break_eco.py CASE INPUT.odb OUTPUT.odb
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'scripts'))
import tcm_db


def micron(value):
    return int(round(value * block.getDbUnitsPerMicron()))


def decode(wire):
    """A wire's opcodes as a list, with the data the encoder needs to write each again."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operations = []
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            return operations
        index = decoder.getJunctionId()
        if opcode == decoder.PATH:
            operations.append(['path', decoder.getLayer(), decoder.getWireType(), None])
        elif opcode == decoder.JUNCTION:
            operations.append(['junction', decoder.getJunctionValue(), decoder.getWireType(), None])
        elif opcode == decoder.RULE:
            operations[-1][3] = decoder.getRule()
        elif opcode == decoder.POINT:
            operations.append(['point', index, *decoder.getPoint()])
        elif opcode == decoder.POINT_EXT:
            operations.append(['point', index, *decoder.getPoint_ext()])
        elif opcode == decoder.VIA:
            operations.append(['via', index, decoder.getVia()])
        elif opcode == decoder.TECH_VIA:
            operations.append(['tech_via', index, decoder.getTechVia()])
        elif opcode == decoder.RECT:
            operations.append(['rect', *(wire.getData(index + offset) for offset in range(4))])
        elif opcode == decoder.ITERM:
            operations.append(['iterm', decoder.getITerm()])
        elif opcode == decoder.BTERM:
            operations.append(['bterm', decoder.getBTerm()])
        else:
            raise SystemExit(f'break_eco: opcode {opcode} in the wire of {wire.getNet().getName()} is not handled')


def encode(net, operations, shift=(0, 0)):
    """Writes a net's wire again from decoded opcodes, every point shifted by shift."""
    odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    dx, dy = shift
    for operation in operations:
        kind = operation[0]
        if kind == 'path':
            _, layer, wire_type, rule = operation
            encoder.newPath(layer, wire_type, rule) if rule else encoder.newPath(layer, wire_type)
        elif kind == 'junction':
            _, junction, wire_type, rule = operation
            encoder.newPath(junctions[junction], wire_type, rule) if rule else encoder.newPath(junctions[junction], wire_type)
        elif kind == 'point':
            index, x, y, *extension = operation[1:]
            junctions[index] = encoder.addPoint(x + dx, y + dy, *extension)
        elif kind == 'via':
            junctions[operation[1]] = encoder.addVia(operation[2])
        elif kind == 'tech_via':
            junctions[operation[1]] = encoder.addTechVia(operation[2])
        elif kind == 'rect':
            encoder.addRect(*operation[1:])
        elif kind == 'iterm':
            encoder.addITerm(operation[1])
        elif kind == 'bterm':
            encoder.addBTerm(operation[1])
    encoder.end()


def split_longest(operations):
    """Writes the longest straight segment as two, meeting at its middle: the metal stays as it was."""
    best = None
    for position in range(1, len(operations)):
        first, second = operations[position - 1], operations[position]
        if first[0] == 'point' and second[0] == 'point':
            length = abs(second[2] - first[2]) + abs(second[3] - first[3])
            if (first[2] == second[2] or first[3] == second[3]) and length > 2 and (best is None or length > best[0]):
                best = (length, position)
    if best is None:
        return None
    _, position = best
    first, second = operations[position - 1], operations[position]
    middle = ['point', -1, (first[2] + second[2]) // 2, (first[3] + second[3]) // 2]
    return operations[:position] + [middle] + operations[position:]


def routed(nets):
    return [net for net in sorted(nets, key=lambda item: item.getName())
            if net.getWire() is not None and len(tcm_db.wire_shapes(net)[0]) >= 2]


def signal_nets():
    clock = tcm_db.clock_nets(block)
    return routed(net for net in block.getNets()
                  if net.getName() not in clock and not net.isSpecial() and not tcm_db.is_supply(net))


def clock_nets():
    clock = tcm_db.clock_nets(block)
    return routed(net for net in block.getNets() if net.getName() in clock)


def move_wire(net):
    before = tcm_db.wire_shapes(net)
    encode(net, decode(net.getWire()), shift=(micron(0.48), 0))
    if tcm_db.wire_shapes(net) == before:
        raise SystemExit(f'break_eco: moving the wire of {net.getName()} changed nothing')
    return tcm_db.name(net)


# Cases: each returns the name of what it changed

def copy():
    """Read and written again, nothing changed."""
    return ''


def reencoded():
    """The longest straight segment of 20 signal nets and 3 clock nets written as two pieces."""
    changed = 0
    for net in signal_nets()[:20] + clock_nets()[:3]:
        operations = split_longest(decode(net.getWire()))
        if operations is None:
            continue
        before = tcm_db.wire_shapes(net)
        encode(net, operations)
        if tcm_db.wire_shapes(net) == before:
            raise SystemExit(f'break_eco: splitting a segment of {net.getName()} left its segments as they were')
        changed += 1
    if changed == 0:
        raise SystemExit('break_eco: no segment to split')
    return f'{changed} nets'


def signal_wire():
    """A signal net's wire moved 0.48 um east, its cells left as they are."""
    return move_wire(signal_nets()[0])


def clock_wire():
    """A clock net's wire moved 0.48 um east."""
    return move_wire(clock_nets()[0])


def changed_cell():
    """A logic cell one size up, and its output net's wire moved: that net belongs to a changed cell."""
    for net in signal_nets():
        source = tcm_db.driver(net)
        if source is None or tcm_db.is_bterm(source):
            continue
        inst = source.getInst()
        master = inst.getMaster()
        stem, _, size = master.getName().rpartition('_')
        larger = block.getDataBase().findMaster(f'{stem}_{int(size) + 1}') if size.isdigit() else None
        if larger is None:
            continue
        if not inst.swapMaster(larger):
            continue
        move_wire(net)
        return tcm_db.name(net)
    raise SystemExit('break_eco: no logic cell with a larger size')


def rewired():
    """A clock net's and a signal net's wires moved 0.48 um east, as the router moves nets beside the changed ones."""
    clock = move_wire(clock_nets()[1])
    signal = move_wire(signal_nets()[1])
    return f'clock {clock}\nsignal {signal}'


def unrouted():
    """The clock net that the rewired case moves left without a wire."""
    net = clock_nets()[1]
    odb.dbWire.destroy(net.getWire())
    return tcm_db.name(net)


def special_shape(net_name, layer_name, pick):
    """Shortens one shape of a supply net on a layer by 0.48 um at its east or north end."""
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f'break_eco: no net {net_name}')
    shapes = [(sbox, swire) for swire in net.getSWires() for sbox in swire.getWires()
              if not sbox.isVia() and sbox.getTechLayer().getName() == layer_name]
    if not shapes:
        raise SystemExit(f'break_eco: {net_name} has no shape on {layer_name}')
    sbox, swire = pick(shapes)
    box = [sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()]
    if box[2] - box[0] >= box[3] - box[1]:
        box[2] -= micron(0.48)
    else:
        box[3] -= micron(0.48)
    layer = sbox.getTechLayer()
    shape_type = sbox.getWireShapeType()
    odb.dbSBox.destroy(sbox)
    odb.dbSBox.create(swire, layer, *box, shape_type)
    return f'{net_name} {layer_name}'


def metal1_rail():
    """The southernmost VDD rail on Metal1 0.48 um shorter."""
    return special_shape('VDD', 'Metal1', lambda shapes: min(shapes, key=lambda item: (item[0].yMin(), item[0].xMin())))


def metal5_shape():
    """The longest VSS shape on Metal5 0.48 um shorter (the grid has no Metal5 strap, only the via stacks' pads)."""
    return special_shape('VSS', 'Metal5', lambda shapes: max(
        shapes, key=lambda item: (max(item[0].getDX(), item[0].getDY()), -item[0].xMin(), -item[0].yMin())))


def grid_via():
    """The southwest VDD via of the grid's lowest cut layer removed."""
    net = block.findNet('VDD')
    vias = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                cuts = [box.getTechLayer() for box in via.getBoxes()
                        if box.getTechLayer() is not None and box.getTechLayer().getType() == 'CUT']
                if cuts:
                    vias.append((cuts[0].getNumber(), sbox.yMin(), sbox.xMin(), cuts[0].getName(), sbox))
    if not vias:
        raise SystemExit('break_eco: the VDD grid has no via')
    *_, layer, sbox = min(vias, key=lambda item: item[:3])
    odb.dbSBox.destroy(sbox)
    return f'VDD {layer}'


def pin():
    """The first signal port's pin moved 0.48 um along its edge."""
    die = block.getDieArea()
    for bterm in sorted(block.getBTerms(), key=lambda item: item.getName()):
        if tcm_db.is_supply(bterm.getNet()) or not bterm.getBPins():
            continue
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if x1 <= die.xMin() or x2 >= die.xMax():
            y1, y2 = y1 + micron(0.48), y2 + micron(0.48)
        else:
            x1, x2 = x1 + micron(0.48), x2 + micron(0.48)
        status = bpin.getPlacementStatus()
        odb.dbBox.destroy(box)
        odb.dbBox.create(bpin, layer, x1, y1, x2, y2)
        bpin.setPlacementStatus(status)
        return bterm.getName()
    raise SystemExit('break_eco: no signal port with a pin')


def clock_cell():
    """A clock buffer moved one site east."""
    clock = tcm_db.clock_nets(block)
    for inst in sorted(block.getInsts(), key=lambda item: item.getName()):
        outputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == 'OUTPUT' and iterm.getNet() is not None]
        if outputs and outputs[0].getNet().getName() in clock and not tcm_db.clock_pin_iterms(inst):
            x, y = inst.getLocation()
            inst.setLocation(x + micron(0.48), y)
            return tcm_db.name(inst)
    raise SystemExit('break_eco: no clock buffer')


def macro():
    """A bank moved 0.48 um north."""
    for inst in sorted(block.getInsts(), key=lambda item: item.getName()):
        if inst.getMaster().isBlock():
            status = inst.getPlacementStatus()
            inst.setPlacementStatus('PLACED')
            x, y = inst.getLocation()
            inst.setLocation(x, y + micron(0.48))
            inst.setPlacementStatus(status)
            return tcm_db.name(inst)
    raise SystemExit('break_eco: no macro')


CASES = [copy, reencoded, signal_wire, clock_wire, changed_cell, rewired, unrouted, metal1_rail, metal5_shape, grid_via,
         pin, clock_cell, macro]

# A case may join several with '+' (rewired+macro), applied in order; the
# object is then the last one's
case, source, target = sys.argv[1:4]
cases = {function.__name__: function for function in CASES}
for part in case.split('+'):
    if part not in cases:
        raise SystemExit(f'break_eco: no case {part}; cases: {" ".join(cases)}')
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
for part in case.split('+'):
    changed = cases[part]()
    print(f'break_eco {part}: {" ".join(cases[part].__doc__.split())} {changed}')
odb.write_db(database, target)
with open(os.path.splitext(target)[0] + '.object', 'w') as handle:
    handle.write(changed + '\n')
