#!/usr/bin/env -S openroad -no_splash -exit -python
# Routed wires re-encoded as the detailed router writes them
#
# The router writes each wire segment, via and patch as a path of its own,
# and reads that form back correctly. Wires edited after routing (antenna
# jumpers, say) can hold longer paths, and the router's reader misreads some
# of them: a turn into a point with an extension is read as one diagonal
# segment (DRT-1010, "non-orthogonal wire"), and the first detailed route
# of a session stops on it. Every net whose wire holds a path of another
# form is written again here in the router's own form, with the same shapes.
import argparse
import sys

import odb

Decoder = odb.dbWireDecoder
PATH_STARTS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)
POINTS = (Decoder.POINT, Decoder.POINT_EXT)
VIAS = (Decoder.VIA, Decoder.TECH_VIA)
NAMES = {getattr(Decoder, name): name for name in ('PATH', 'JUNCTION', 'SHORT', 'VWIRE', 'POINT', 'POINT_EXT',
                                                    'VIA', 'TECH_VIA', 'RECT', 'ITERM', 'BTERM', 'RULE')}

# Paths in the router's own form
ROUTER_FORMS = {
    ('PATH', 'POINT', 'POINT'), ('PATH', 'POINT_EXT', 'POINT'), ('PATH', 'POINT', 'POINT_EXT'),
    ('PATH', 'POINT_EXT', 'POINT_EXT'), ('PATH', 'POINT', 'TECH_VIA'), ('PATH', 'POINT', 'VIA'),
    ('PATH', 'POINT', 'RECT'),
}

# The decoder gives no rectangle to Python, so rectangles are read from the
# wire's own opcodes: a rectangle opcode holds its first offset and three
# operands follow it.
RAW_RECT = 14
RAW_OPCODE_MASK = 0x1f


def raw_rectangles(wire):
    rectangles = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE_MASK == RAW_RECT:
            rectangles.append([wire.getData(index + offset) for offset in range(4)])
    return rectangles


def decode(wire):
    decoder = Decoder()
    decoder.begin(wire)
    rectangles = iter(raw_rectangles(wire))
    items = []
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return items
        if opcode not in NAMES:
            raise RuntimeError(f'opcode {opcode} is not handled')
        item = {'op': opcode}
        if opcode in PATH_STARTS:
            item['layer'] = decoder.getLayer()
            item['type'] = decoder.getWireType()
            if opcode != Decoder.PATH:
                item['junction'] = decoder.getJunctionValue()
        elif opcode == Decoder.POINT:
            item['point'] = list(decoder.getPoint())[:2]
            item['id'] = decoder.getJunctionId()
        elif opcode == Decoder.POINT_EXT:
            item['point'] = list(decoder.getPoint_ext())[:3]
            item['id'] = decoder.getJunctionId()
        elif opcode == Decoder.VIA:
            item['via'] = decoder.getVia()
            item['id'] = decoder.getJunctionId()
        elif opcode == Decoder.TECH_VIA:
            item['via'] = decoder.getTechVia()
            item['id'] = decoder.getJunctionId()
        elif opcode == Decoder.RECT:
            item['rect'] = next(rectangles)
        elif opcode == Decoder.ITERM:
            item['term'] = decoder.getITerm()
        elif opcode == Decoder.BTERM:
            item['term'] = decoder.getBTerm()
        elif opcode == Decoder.RULE:
            item['rule'] = decoder.getRule()
        items.append(item)


def path_forms(items):
    forms = []
    for item in items:
        if item['op'] in PATH_STARTS or not forms:
            forms.append([])
        if item['op'] not in (Decoder.ITERM, Decoder.BTERM):
            forms[-1].append(NAMES[item['op']])
    return [tuple(form) for form in forms]


def in_router_form(items):
    return all(form in ROUTER_FORMS for form in path_forms(items))


def other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top if layer == bottom else bottom


def shapes(items):
    """The wire as segments, vias and patches: (kind, layer, type, rule, data)."""
    found = []
    junctions = {}
    layer = wire_type = rule = None
    here = None
    for index, item in enumerate(items):
        opcode = item['op']
        if opcode in PATH_STARTS:
            layer, wire_type = item['layer'], item['type']
            following = items[index + 1] if index + 1 < len(items) else None
            rule = following['rule'] if following is not None and following['op'] == Decoder.RULE else None
            here = None
            if opcode != Decoder.PATH:
                point, _ = junctions[item['junction']]
                here = point[:2]
        elif opcode in POINTS:
            point = item['point']
            if here is not None and tuple(here[:2]) != tuple(point[:2]):
                found.append(('segment', layer, wire_type, rule, (here, point)))
            here = point
            junctions[item['id']] = (point, layer)
        elif opcode in VIAS:
            if here is None:
                raise RuntimeError('a via without a point')
            found.append(('via', layer, wire_type, rule, (here[:2], item['via'], opcode)))
            layer = other_layer(item['via'], layer)
            here = here[:2]
            junctions[item['id']] = (here, layer)
        elif opcode == Decoder.RECT:
            found.append(('rect', layer, wire_type, rule, (here[:2], item['rect'])))
        elif opcode in (Decoder.ITERM, Decoder.BTERM):
            raise RuntimeError('terminal connections in a wire are not handled')
    return found


def encode(wire, found):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for kind, layer, wire_type, rule, data in found:
        if rule is not None:
            encoder.newPath(layer, wire_type, rule)
        else:
            encoder.newPath(layer, wire_type)
        if kind == 'segment':
            begin, end = data
            encoder.addPoint(*begin)
            encoder.addPoint(*end)
        elif kind == 'via':
            point, via, opcode = data
            encoder.addPoint(*point)
            if opcode == Decoder.VIA:
                encoder.addVia(via)
            else:
                encoder.addTechVia(via)
        else:
            point, rectangle = data
            encoder.addPoint(*point)
            encoder.addRect(*rectangle)
    encoder.end()


def canonical(found):
    return sorted((kind, layer.getName(), str(wire_type), rule.getName() if rule else '',
                   repr([list(part) if isinstance(part, (list, tuple)) else
                         (part.getName() if hasattr(part, 'getName') else part) for part in data]))
                  for kind, layer, wire_type, rule, data in found)


def main():
    parser = argparse.ArgumentParser(description='Re-encode routed wires in the detailed router\'s own form')
    parser.add_argument('odb', help='database, rewritten in place unless --output is given')
    parser.add_argument('--output', help='database to write')
    parser.add_argument('--check', action='store_true', help='only count the nets in another form; fail if any')
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()

    nets = paths = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        items = decode(wire)
        if in_router_form(items):
            continue
        nets += 1
        paths += sum(1 for form in path_forms(items) if form not in ROUTER_FORMS)
        if arguments.check:
            continue
        found = shapes(items)
        encode(wire, found)
        written = decode(wire)
        if not in_router_form(written) or canonical(shapes(written)) != canonical(found):
            sys.exit(f'wire_paths: net {net.getName()} did not come back in the router\'s form with its shapes')

    if arguments.check:
        print(f'wire_paths: {paths} paths on {nets} nets are not in the router\'s form')
        return 1 if nets else 0
    print(f'wire_paths: {paths} paths on {nets} nets written again in the router\'s form')
    odb.write_db(database, arguments.output or arguments.odb)
    return 0


if __name__ == '__main__':
    sys.exit(main())
