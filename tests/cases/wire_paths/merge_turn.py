#!/usr/bin/env -S openroad -no_splash -exit -python
# Test input for eco/wire_paths.py: a copy of a routed database in which one
# net's wire holds a path that turns into a point with an extension, the
# form that the detailed router's reader misreads (DRT-1010)
import importlib.util
import sys
from pathlib import Path

import odb

source = Path(__file__).resolve().parents[3] / 'eco' / 'wire_paths.py'
spec = importlib.util.spec_from_file_location('wire_paths', source)
wire_paths = importlib.util.module_from_spec(spec)
spec.loader.exec_module(wire_paths)


def turn_into_extension(found):
    segments = [shape for shape in found if shape[0] == 'segment']
    for first in segments:
        for second in segments:
            if first is second or first[1] != second[1]:
                continue
            (start, corner), (corner_again, end) = first[4], second[4]
            if len(start) != 2 or len(corner) != 2 or len(corner_again) != 2 or len(end) != 3:
                continue
            if tuple(corner) != tuple(corner_again):
                continue
            if (start[1] == corner[1]) != (corner[0] == end[0]):
                continue
            return first, second
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: merge_turn.py ROUTED.odb OUT.odb')
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    for net in database.getChip().getBlock().getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        found = wire_paths.shapes(wire_paths.decode(wire))
        pair = turn_into_extension(found)
        if pair is None:
            continue
        first, second = pair
        rest = [shape for shape in found if shape is not first and shape is not second]
        wire_paths.encode(wire, rest)
        merged = odb.dbWireEncoder()
        merged.append(wire)
        merged.newPath(first[1], first[2])
        for point in (first[4][0], first[4][1], second[4][1]):
            merged.addPoint(*point)
        merged.end()
        print(f'merge_turn: net {net.getName()} turns at {first[4][1]} into {second[4][1]}')
        odb.write_db(database, sys.argv[2])
        return 0
    sys.exit('merge_turn: no net has a segment that turns into an extended one')


if __name__ == '__main__':
    sys.exit(main())
