#!/usr/bin/env -S openroad -no_splash -exit -python
# Detailed routing of the listed nets with every other wire held
#
# The detailed router rips up old wires wherever its new ones meet them, and
# it meets a wire held FIXED rather than avoid it. A special net is never
# routed and its wires are obstacles. In a scratch copy every routed net but
# the listed ones becomes a special net whose wire is written again as
# special wires of the same shapes. The router reads that copy from DEF in
# a session of its own: it reads a design once a session, and read from
# the database such nets stop it (DRT-0053). The caller copies back the
# listed nets' wires (eco/held.tcl); nothing else is read from the copy.
import argparse
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_paths import decode, shapes  # noqa: E402

ROUTE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'held_route.tcl')


def half_width(layer, rule):
    if rule is not None:
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            return layer_rule.getWidth() // 2
    return layer.getWidth() // 2


def segment_box(layer, rule, begin, end):
    half = half_width(layer, rule)
    begin_ext = begin[2] if len(begin) > 2 else half
    end_ext = end[2] if len(end) > 2 else half
    (x1, y1), (x2, y2) = begin[:2], end[:2]
    if y1 == y2:
        if x1 > x2:
            (x1, begin_ext), (x2, end_ext) = (x2, end_ext), (x1, begin_ext)
        return x1 - begin_ext, y1 - half, x2 + end_ext, y1 + half
    if y1 > y2:
        (y1, begin_ext), (y2, end_ext) = (y2, end_ext), (y1, begin_ext)
    return x1 - half, y1 - begin_ext, x1 + half, y2 + end_ext


def hold(net):
    """Writes the net's wire as special wires of the same shapes; returns their count."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, 'ROUTED')
    boxes = 0
    for kind, layer, _, rule, data in shapes(decode(wire)):
        if kind == 'segment':
            odb.dbSBox_create(swire, layer, *segment_box(layer, rule, *data), 'NONE')
        elif kind == 'via':
            point, via, _ = data
            odb.dbSBox_create(swire, via, point[0], point[1], 'NONE')
        else:
            point, (dx1, dy1, dx2, dy2) = data
            odb.dbSBox_create(swire, layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2, 'NONE')
        boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    return boxes


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def main():
    parser = argparse.ArgumentParser(description='Route the listed nets with every other wire held')
    parser.add_argument('input', help='database in which the listed nets have guides')
    parser.add_argument('nets', help='file with the names of the nets to route, one a line')
    parser.add_argument('output', help='routed scratch database')
    parser.add_argument('--threads', type=int, required=True)
    parser.add_argument('--route-args', default='', help="detailed_route's arguments")
    parser.add_argument('--clear-guides', help='file with held nets whose guides are dropped, one a line')
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.input)
    block = design.getBlock()

    names = set(read_names(arguments.nets))
    routed = []
    for name in sorted(names):
        net = block.findNet(name)
        if net is None:
            sys.exit(f'held_route: net {name} is not in the database')
        if net.isSpecial():
            sys.exit(f'held_route: net {name} is special')
        if len(net.getGuides()) == 0:
            sys.exit(f'held_route: net {name} has no route guides')
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        routed.append(net)

    # The router checks the guides of special nets too. A held net that took
    # its old wires back keeps the guides that the incremental global route
    # redrew, which can miss its own pin (DRT-0206, "pin not visited"), so
    # those are dropped.
    if arguments.clear_guides:
        for name in read_names(arguments.clear_guides):
            net = block.findNet(name)
            if net is None or name in names:
                sys.exit(f'held_route: {name} is not a held net')
            net.clearGuides()

    held = boxes = 0
    for net in list(block.getNets()):
        if net.isSpecial() or net.getName() in names or net.getWire() is None:
            continue
        boxes += hold(net)
        held += 1
    print(f'held_route: {held} nets held as {boxes} special shapes, {len(routed)} nets to route')

    # The router's session reads the copy from DEF
    scratch = arguments.output + '.scratch'
    design.evalTclString(f'write_def {{{scratch}.def}}')
    design.evalTclString(f'write_guides {{{scratch}.guide}}')
    environment = dict(os.environ, HELD_DEF=f'{scratch}.def', HELD_GUIDES=f'{scratch}.guide',
                       HELD_OUTPUT=arguments.output, HELD_ROUTE_ARGS=arguments.route_args)
    subprocess.run([os.environ.get('OPENROAD_EXE', 'openroad'), '-no_splash', '-exit', '-threads', str(arguments.threads),
                    ROUTE_SCRIPT], env=environment, check=True)
    for suffix in ('.def', '.guide'):
        os.remove(scratch + suffix)

    # The routed copy
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.output)
    routed_block = database.getChip().getBlock()
    unrouted = [name for name in names if routed_block.findNet(name) is None or routed_block.findNet(name).getWire() is None]
    if unrouted:
        sys.exit(f'held_route: {len(unrouted)} nets have no wires after routing: {" ".join(unrouted[:10])}')
    report = re.search(r'-output_drc\s+(\S+)', arguments.route_args)
    if report:
        with open(report.group(1)) as stream:
            violations = sum(1 for line in stream if line.startswith('violation type:'))
        print(f'held_route: {violations} violations in {report.group(1)}')
        if violations:
            sys.exit(f'held_route: the route ends with {violations} violations')
    return 0


if __name__ == '__main__':
    sys.exit(main())
