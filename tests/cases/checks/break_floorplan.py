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


# Outline made square, so height/width is 1.0
def outline():
    block.setDieArea(odb.Rect(0, 0, micron(1680), micron(1680)))


# Core lowered by 150 um at the top, so it is 9% short of the area target
def core_area():
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - micron(150)))


# Banks 0 and 1 swap places, so an even bank sits in the east column
def macro_columns():
    first, second = bank(0), bank(1)
    first_location, second_location = first.getLocation(), second.getLocation()
    first.setLocation(second_location[0], second_location[1])
    second.setLocation(first_location[0], first_location[1])


# Lower bank of the first west pair turned to R0, so its pins face away from the channel
def macro_orientation():
    lower = bank(2)
    x, y = lower.getLocation()
    lower.setOrient('R0')
    lower.setLocation(x, y)


# Lower bank of the first west pair moved up 30 um, so the channel is 90 um
def macro_channel():
    lower = bank(2)
    x, y = lower.getLocation()
    lower.setLocation(x, y + micron(30))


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
    bterm = block.findBTerm('slot_valid')
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    die = block.getDieArea()
    odb.dbBox.create(bpin, tech.findLayer('Metal2'), micron(300), die.yMax() - micron(0.5), micron(300.3), die.yMax())
    bpin.setPlacementStatus('PLACED')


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
    outline, core_area, macro_columns, macro_orientation, macro_channel, halo_intruder, no_keep_out, pin_side,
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
