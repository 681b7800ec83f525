#!/usr/bin/env -S openroad -no_splash -exit -python
"""Nets against routing tracks at the busiest cross-sections of the die.

A horizontal cut at height y is crossed by the vertical layers (Metal2,
Metal4) wherever no macro stands; a vertical cut at x by Metal3 beside the
macros and by Metal5 everywhere. Demand comes from the global route guides
when they are given (segments that cross the cut, by layer), or else from
each net's pin box, which a net must cross at least once.
"""
import argparse
import sys
from collections import Counter

import odb

VERTICAL = ('Metal2', 'Metal4')
HORIZONTAL = ('Metal3', 'Metal5')
# Layers that the macros block
BLOCKED = ('Metal2', 'Metal3', 'Metal4')
PITCH = {'Metal2': 0.48, 'Metal3': 0.42, 'Metal4': 0.48, 'Metal5': 0.42}
STEP_UM = 5.0


def free_length(span, covered):
    """Length of span (lo, hi) outside the covered intervals."""
    lo, hi = span
    pieces = sorted((max(lo, a), min(hi, b)) for a, b in covered if b > lo and a < hi)
    used = 0.0
    reach = lo
    for a, b in pieces:
        if b <= reach:
            continue
        used += b - max(a, reach)
        reach = b
    return hi - lo - used


def read_guides(path, dbu):
    """Per net, a list of (layer, x1, y1, x2, y2) in um."""
    guides = {}
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] in '()':
                continue
            if len(words) == 1:
                net = words[0]
                guides[net] = []
            elif len(words) == 5 and net is not None:
                x1, y1, x2, y2 = (int(v) / dbu for v in words[:4])
                guides[net].append((words[4], x1, y1, x2, y2))
    if not guides:
        raise SystemExit(f'cross_sections: no guides in {path}')
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('odb')
    parser.add_argument('--guides', help='route.guide of the global route')
    parser.add_argument('--top', type=int, default=3, help='cuts to list in each direction')
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    left, bottom = core.xMin() / dbu, core.yMin() / dbu
    right, top = core.xMax() / dbu, core.yMax() / dbu
    macros = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
    if not macros:
        raise SystemExit('cross_sections: no macros in the database')
    boxes = [(b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu) for b in macros]

    # Demand segments: (layer or None, x1, y1, x2, y2)
    segments = []
    gcell = None
    if args.guides:
        for net, shapes in read_guides(args.guides, dbu).items():
            segments.extend((layer, x1, y1, x2, y2, net) for layer, x1, y1, x2, y2 in shapes)
        source = 'global route guides'
        # Guides are whole gcells, so a cut on a gcell edge is crossed only by
        # guides that run on across it, never by a pin's own gcell
        sizes = Counter(round(min(x2 - x1, y2 - y1), 3) for _, x1, y1, x2, y2, _ in segments)
        gcell = sizes.most_common(1)[0][0]
    else:
        for net in block.getNets():
            if net.getSigType() in ('POWER', 'GROUND'):
                continue
            points = [t.getBBox() for t in net.getITerms()] + [b.getBBox() for b in net.getBTerms()]
            if len(points) < 2:
                continue
            xs = [p.xCenter() / dbu for p in points]
            ys = [p.yCenter() / dbu for p in points]
            segments.append((None, min(xs), min(ys), max(xs), max(ys), net.getName()))
        source = 'pin boxes'

    def tracks(layer, cut, along, span):
        """Tracks of layer across a cut at 'cut' over the interval span of the other axis."""
        covered = []
        if layer in BLOCKED:
            for x1, y1, x2, y2 in boxes:
                if along == 'x' and y1 < cut < y2:
                    covered.append((x1, x2))
                if along == 'y' and x1 < cut < x2:
                    covered.append((y1, y2))
        return free_length(span, covered) / PITCH[layer]

    def report(direction):
        rows = []
        step = gcell or STEP_UM
        origin = 0.0 if gcell else (bottom if direction == 'horizontal' else left)
        if direction == 'horizontal':
            cuts = [origin + step * k for k in range(1, int(top / step) + 1) if bottom < origin + step * k < top]
            layers = VERTICAL
        else:
            cuts = [origin + step * k for k in range(1, int(right / step) + 1) if left < origin + step * k < right]
            layers = HORIZONTAL
        for cut in cuts:
            crossing = {layer: set() for layer in layers}
            spanning = set()
            for layer, x1, y1, x2, y2, net in segments:
                low, high = (y1, y2) if direction == 'horizontal' else (x1, x2)
                if not low < cut < high:
                    continue
                if layer is None:
                    spanning.add(net)
                elif layer in crossing:
                    crossing[layer].add(net)
            demand = {layer: len(found) for layer, found in crossing.items()}
            nets = sum(demand.values()) if args.guides else len(spanning)
            span = (left, right) if direction == 'horizontal' else (bottom, top)
            along = 'x' if direction == 'horizontal' else 'y'
            supply = {layer: tracks(layer, cut, along, span) for layer in layers}
            total = sum(supply.values())
            rows.append((nets / total if total else float('inf'), cut, nets, supply, demand))
        rows.sort(key=lambda row: -row[0])
        axis = 'y' if direction == 'horizontal' else 'x'
        print(f'{direction} cuts ({" and ".join(layers)} cross them), demand from {source}:')
        for share, cut, nets, supply, demand in rows[:args.top]:
            detail = ', '.join(f'{layer} {supply[layer]:.0f} tracks' +
                               (f' {demand[layer]} used' if args.guides else '') for layer in layers)
            print(f'  {axis} = {cut:8.1f} um: {nets:5d} nets on {sum(supply.values()):5.0f} tracks '
                  f'({100 * share:5.1f}%): {detail}')
        return rows[0][0]

    worst = max(report('horizontal'), report('vertical'))
    print(f'busiest cross-section: {100 * worst:.1f}% of its tracks')


if __name__ == '__main__':
    sys.exit(main())
