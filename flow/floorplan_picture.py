#!/usr/bin/env -S openroad -no_splash -exit -python
"""Floorplan picture of a database: banks, cell density and pin edges."""
import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as lay
import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('odb')
parser.add_argument('png')
parser.add_argument('--width', type=int, default=640, help='picture width in pixels')
parser.add_argument('--bin', type=float, default=40.0, help='density bin in um')
args = parser.parse_args()
if not os.path.isfile(args.odb):
    sys.exit(f'floorplan_picture: no database {args.odb}')

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# Drawing layers, bottom first: fill colour, frame colour, frame width
STYLES = {
    'density0': (0xeeeeee, None, 0),
    'density1': (0xd2d2d2, None, 0),
    'density2': (0xb0b0b0, None, 0),
    'density3': (0x888888, None, 0),
    'macro': (0x9dbddf, 0x2f5f8f, 2),
    'macro_pins': (0x2f5f8f, None, 0),
    'core': (None, 0x909090, 1),
    'die': (None, 0x000000, 2),
    'pins': (0xc00000, None, 0),
    'bank_text': (0x10304f, None, 0),
    'label_text': (0x000000, None, 0),
}
layout = kdb.Layout()
layout.dbu = 1.0 / um
top = layout.create_cell(block.getName())
shapes = {name: top.shapes(layout.layer(index + 1, 0)) for index, name in enumerate(STYLES)}


def rect(box):
    return kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def text(string, height, x, y, angle=0):
    """Text as polygons, centred on (x, y), cap height in um."""
    region = kdb.TextGenerator.default_generator().text(string, layout.dbu)
    region.transform(kdb.ICplxTrans(height * um / region.bbox().height()))
    center = region.bbox().center()
    region.transform(kdb.ICplxTrans(1.0, angle, False, x, y) * kdb.ICplxTrans(-center.x, -center.y))
    return region


def nearest_side(x, y, box):
    distances = {
        'west': x - box.left, 'east': box.right - x,
        'south': y - box.bottom, 'north': box.top - y,
    }
    return min(distances, key=distances.get)


# Die and core
die_box = rect(die)
shapes['die'].insert(die_box)
shapes['core'].insert(rect(core))

# Banks, with a bar along the pin edge
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) != 16:
    sys.exit(f'floorplan_picture: {len(macros)} macros, expected 16')
for inst in macros:
    bank = re.search(r'g_bank\\?\[(\d+)\\?\]', inst.getName())
    if not bank or not inst.isPlaced():
        sys.exit(f'floorplan_picture: {inst.getName()} is not a placed bank')
    outline = rect(inst.getBBox())
    shapes['macro'].insert(outline)
    shapes['bank_text'].insert(text(bank.group(1), 56, outline.center().x, outline.center().y))

    pins = [term.getAvgXY()[1:] for term in inst.getITerms()
            if term.getNet() and term.getSigType() == 'SIGNAL']
    side = nearest_side(sum(x for x, _ in pins) / len(pins), sum(y for _, y in pins) / len(pins), outline)
    bar = 10 * um
    shapes['macro_pins'].insert({
        'west': kdb.Box(outline.left, outline.bottom, outline.left + bar, outline.top),
        'east': kdb.Box(outline.right - bar, outline.bottom, outline.right, outline.top),
        'south': kdb.Box(outline.left, outline.bottom, outline.right, outline.bottom + bar),
        'north': kdb.Box(outline.left, outline.top - bar, outline.right, outline.top),
    }[side])

# Cell density: placed cell area per bin over the bin's row area. The rows
# stop at the macro keep-outs, so the shading leaves the keep-outs white.
rows = kdb.Region()
for row in block.getRows():
    rows.insert(rect(row.getBBox()))
rows.merge()

step = int(args.bin * um)
columns = -(-(core.xMax() - core.xMin()) // step)
lines = -(-(core.yMax() - core.yMin()) // step)
area = [[0] * columns for _ in range(lines)]
for inst in block.getInsts():
    if inst.getMaster().getType() not in ('CORE', 'CORE_ANTENNACELL'):
        continue
    cell = inst.getBBox()
    column = ((cell.xMin() + cell.xMax()) // 2 - core.xMin()) // step
    line = ((cell.yMin() + cell.yMax()) // 2 - core.yMin()) // step
    area[line][column] += cell.getDX() * cell.getDY()

levels = [kdb.Region() for _ in range(4)]
for line in range(lines):
    for column in range(columns):
        x = core.xMin() + column * step
        y = core.yMin() + line * step
        placeable = rows & kdb.Region(kdb.Box(x, y, x + step, y + step))
        if placeable.is_empty():
            continue
        density = area[line][column] / placeable.area()
        levels[min(3, int(density / 0.2))] += placeable
for index, region in enumerate(levels):
    shapes[f'density{index}'].insert(region.merged())

# Pin marks by port group
GROUPS = [
    ('core ports', re.compile(r'slot_|load_|stall$|clk_core$|rst_core_n$')),
    ('AXI4', re.compile(r'axi_')),
    ('ring', re.compile(r'ring_|clk_ring$|rst_ring_n$')),
    ('scan', re.compile(r'scan_')),
]
tick = 16 * um
sides = {}
for port in block.getBTerms():
    if port.getSigType() in ('POWER', 'GROUND'):
        continue
    group = next((label for label, pattern in GROUPS if pattern.match(port.getName())), None)
    if group is None:
        sys.exit(f'floorplan_picture: port {port.getName()} is in no group')
    boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
    if not boxes:
        sys.exit(f'floorplan_picture: port {port.getName()} has no pin shape')
    for box in boxes:
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        side = nearest_side(x, y, die_box)
        sides.setdefault(side, {}).setdefault(group, []).append((x, y))
        shapes['pins'].insert({
            'west': kdb.Box(die_box.left - tick, y - um, die_box.left, y + um),
            'east': kdb.Box(die_box.right, y - um, die_box.right + tick, y + um),
            'south': kdb.Box(x - um, die_box.bottom - tick, x + um, die_box.bottom),
            'north': kdb.Box(x - um, die_box.top, x + um, die_box.top + tick),
        }[side])

# One label per edge, naming its groups, at the middle of its pins
height = 50
offset = tick + int((20 + height / 2) * um)
for side, groups in sides.items():
    label = ', '.join(name for name, _ in GROUPS if name in groups)
    points = [point for group in groups.values() for point in group]
    x = (min(x for x, _ in points) + max(x for x, _ in points)) // 2
    y = (min(y for _, y in points) + max(y for _, y in points)) // 2
    if side == 'west':
        shapes['label_text'].insert(text(label, height, die_box.left - offset, y, angle=90))
    elif side == 'east':
        shapes['label_text'].insert(text(label, height, die_box.right + offset, y, angle=-90))
    elif side == 'north':
        shapes['label_text'].insert(text(label, height, x, die_box.top + offset))
    else:
        shapes['label_text'].insert(text(label, height, x, die_box.bottom - offset))

# Render
view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('cell-box-visible', 'false')
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, (fill, frame, width) in enumerate(STYLES.values()):
    props = lay.LayerPropertiesNode()
    props.source = f'{index + 1}/0'
    props.dither_pattern = 1 if fill is None else 0
    props.fill_color = 0xffffff if fill is None else fill
    props.frame_color = fill if frame is None else frame
    props.width = width
    view.insert_layer(view.end_layers(), props)

frame = top.dbbox().enlarged(30, 30)
pixels = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.png, args.width, pixels, 0, 2, 0, frame, False)

# Generator and database as a text chunk after the header
source = '/'.join(os.path.abspath(args.odb).split(os.sep)[-2:])
note = f'Comment\0Made by flow/floorplan_picture.py from {source}'.encode()
chunk = struct.pack('>I', len(note)) + b'tEXt' + note + struct.pack('>I', zlib.crc32(b'tEXt' + note))
with open(args.png, 'rb') as handle:
    data = handle.read()
with open(args.png, 'wb') as handle:
    handle.write(data[:33] + chunk + data[33:])
print(f'floorplan_picture: {args.png}, {args.width} x {pixels} pixels, from {args.odb}')
