# Writes a copy of the placed fixture with one fault that the floorplan check must find
# Usage: openroad -no_splash -exit -python break_floorplan.py CASE INPUT.odb OUTPUT.odb
import sys

import odb
import openroad


def micron(value):
    return int(round(value * dbu))


def inst(name):
    found = block.findInst(name.replace('[', '\\[').replace(']', '\\]'))
    if found is None:
        raise SystemExit(f'no instance {name}')
    return found


def net(name):
    found = block.findNet(name)
    if found is None:
        raise SystemExit(f'no net {name}')
    return found


def connect(instance, pin, net_name):
    iterm = inst(instance).findITerm(pin)
    iterm.disconnect()
    iterm.connect(net(net_name))


def bank(number):
    macro = inst(f'gen_bank[{number}].u_sram.u_macro')
    macro.setPlacementStatus('PLACED')
    return macro


def move(macro, east=0.0, north=0.0):
    x, y = macro.getLocation()
    macro.setLocation(x + micron(east), y + micron(north))


def turn(macro, orientation):
    x, y = macro.getLocation()
    macro.setOrient(orientation)
    macro.setLocation(x, y)


def replace_pin(port, layer, x_min, y_min, x_max, y_max):
    bterm = block.findBTerm(port)
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, tech.findLayer(layer), x_min, y_min, x_max, y_max)
    bpin.setPlacementStatus('PLACED')


# Outline made square, so height/width is 1.0
def outline():
    block.setDieArea(odb.Rect(0, 0, micron(1680), micron(1680)))


# Core lowered by 150 um at the top, so it is 8% short of the area target
def core_area():
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - micron(150)))


# Bank 4 turned to R0 where it stands, so it lies across column 0 and strip 1
def bank_landscape():
    turn(bank(4), 'R0')


# Bank 6 turned from R270 to R90, so its pins face bank 7 across the pair gap
def pins_away():
    turn(bank(6), 'R90')


# Bank 10 turned from R270 to MXR90, so its pins still face west but in mirrored order
def bank_mirrored():
    turn(bank(10), 'MXR90')


# Banks 0 and 3 swap places, so columns 0 and 2 hold each other's north bank
def wrong_column():
    first, second = bank(0), bank(3)
    first_location, second_location = first.getLocation(), second.getLocation()
    first.setLocation(*second_location)
    second.setLocation(*first_location)


# Column 3 moved 20 um west, off the east core edge
def column_off_edge():
    for number in (1, 5, 9, 13):
        move(bank(number), east=-20)


# Column 2 moved 15 um east, so columns 1 and 2 are 24.6 um apart
def pair_apart():
    for number in (3, 7, 11, 15):
        move(bank(number), east=15)


# Bank 10 lowered 10 um, out of line with the rest of its bank row
def row_offset():
    move(bank(10), north=-10)


# Columns 1 and 2 moved 24 um east, so strip 1 is 48 um wider than strip 2
def strips_unequal():
    for number in (2, 6, 10, 14, 3, 7, 11, 15):
        move(bank(number), east=24)


# Port slot_addr[0] moved on the west edge to the middle of bank 0's y range
def west_pin_in_row():
    box = bank(0).getBBox()
    middle = (box.yMin() + box.yMax()) // 2
    die = block.getDieArea()
    replace_pin('slot_addr[0]', 'Metal3', die.xMin(), middle - micron(0.1), die.xMin() + micron(1), middle + micron(0.1))


# Port load_valid moved from its window layer to Metal2, at the same place
def west_pin_layer():
    bterm = block.findBTerm('load_valid')
    box = next(iter(next(iter(bterm.getBPins())).getBoxes()))
    replace_pin('load_valid', 'Metal2', box.xMin(), box.yMin(), box.xMax(), box.yMax())


# One flop moved right beside bank 1, inside its halo, on a row height so that it still looks legal
def halo_intruder():
    flop = inst('u_spine.data_reg[0]')
    box = bank(1).getBBox()
    row = min((r.getBBox().yMin() for r in block.getRows() if r.getBBox().yMin() > box.yMin()), default=None)
    flop.setLocation(box.xMin() - micron(5.28), row)


# Halos of every bank removed and rows laid across the whole core, under the banks too
def no_keep_out():
    for macro in block.getInsts():
        if macro.getMaster().isBlock() and macro.getHalo() is not None:
            odb.dbBox.destroy(macro.getHalo())
    rows = list(block.getRows())
    site = rows[0].getSite()
    core = block.getCoreArea()
    bottoms = sorted({row.getOrigin()[1]: row.getOrient() for row in rows}.items())
    for row in rows:
        odb.dbRow.destroy(row)
    sites = core.dx() // site.getWidth()
    for index, (y, orientation) in enumerate(bottoms):
        odb.dbRow.create(block, f'ROW_{index}', site, core.xMin(), y, orientation, 'HORIZONTAL', sites, site.getWidth())


# Port slot_valid moved to the north edge
def pin_side():
    die = block.getDieArea()
    replace_pin('slot_valid', 'Metal2', micron(300), die.yMax() - micron(0.5), micron(300.3), die.yMax())


# A plain flop without scan added beside the spine
def plain_flop():
    master = database.findMaster('sg13g2_dfrbp_1')
    flop = odb.dbInst.create(block, master, 'u_spine.plain_reg')
    flop.findITerm('CLK').connect(net('clk_core'))
    flop.findITerm('RESET_B').connect(net('rst_core_n'))
    flop.findITerm('D').connect(net('slot_valid'))
    template = inst('u_spine.data_reg[0]')
    x, y = template.getLocation()
    flop.setLocation(x, y)
    flop.setPlacementStatus('PLACED')


# Scan data pin of data_reg[3] left open, so chain 0 breaks
def broken_chain():
    inst('u_spine.data_reg[3]').findITerm('SCD').disconnect()


# Scan enable of data_reg[9] taken from scan_mode
def scan_enable():
    connect('u_spine.data_reg[9]', 'SCE', 'scan_mode')


# data_reg[2] clocked from clk_ring, so chain 0 mixes the clocks
def mixed_clocks():
    connect('u_spine.data_reg[2]', 'CLK', 'clk_ring')


# Chain 7 reordered to end on the synchronizer's first stage
def sync_end():
    connect('u_ring.segment_reg[2]', 'SCD', 'ring_q[1]')
    connect('u_ring.u_update_sync.stage2_reg', 'SCD', 'ring_q[3]')
    connect('u_ring.u_update_sync.stage1_reg', 'SCD', 'sync_second')
    connect('u_scan.out_buf[7]', 'A', 'sync_first')


# Chain 7 runs from the synchronizer's first stage to a segment flop, so that stage drives two flops
def sync_skip():
    connect('u_ring.segment_reg[2]', 'SCD', 'sync_first')
    connect('u_ring.u_update_sync.stage2_reg', 'SCD', 'ring_q[3]')
    connect('u_scan.out_buf[7]', 'A', 'sync_second')


# Two flops moved from chain 1 to chain 0, so the lengths are 8 and 4
def unbalanced():
    connect('u_spine.data_reg[8]', 'SCD', 'scan_in[1]')
    connect('u_spine.data_reg[6]', 'SCD', 'core_q[5]')
    connect('u_scan.out_buf[0]', 'A', 'core_q[7]')


# A TopMetal2 strap added to the grid
def top_metal2_grid():
    swire = odb.dbSWire.create(net('VDD'), 'ROUTED')
    odb.dbSBox.create(swire, tech.findLayer('TopMetal2'), micron(100), micron(100), micron(104), micron(900), 'STRIPE')


# Net stall routed on TopMetal1
def signal_above_metal5():
    wire = odb.dbWire.create(net('stall'))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer('TopMetal1'), 'ROUTED')
    encoder.addPoint(micron(100), micron(800))
    encoder.addPoint(micron(200), micron(800))
    encoder.end()


CASES = {function.__name__: function for function in (
    outline, core_area, bank_landscape, pins_away, bank_mirrored, wrong_column, column_off_edge, pair_apart,
    row_offset, strips_unequal, halo_intruder, no_keep_out, pin_side, west_pin_in_row, west_pin_layer,
    plain_flop, broken_chain, scan_enable, mixed_clocks, sync_end, sync_skip, unbalanced, top_metal2_grid,
    signal_above_metal5)}

case, source, target = sys.argv[1:4]
technology = openroad.Tech()
design = openroad.Design(technology)
design.readDb(source)
block = design.getBlock()
tech = block.getTech()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
CASES[case]()
design.writeDb(target)
