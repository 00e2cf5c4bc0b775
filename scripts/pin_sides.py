#!/usr/bin/env python3
# Pin sides against the floorplan

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_reader  # noqa: E402

# Planned edge of each port, first match wins
PLAN = [
    (r'in[01]_.+', 'west'),
    (r'in[23]_.+', 'east'),
    (r'wb_.+', 'south'),
    (r'done_.+', 'north'),
    (r'clk|rst_n|scan_en', 'south'),
    (r'scan_(in|out)\[[0-3]\]', 'west'),
    (r'scan_(in|out)\[[4-7]\]', 'east'),
]

# A pin counts as on an edge when its location lies within this distance of it
EDGE_TOLERANCE_UM = 1.0


def port_name(pin):
    # DEF may escape the bus brackets of a bit
    return pin['name'].replace('\\', '')


def main():
    parser = argparse.ArgumentParser(description='every port on its planned edge of the die')
    parser.add_argument('design', help='DEF with placed pins')
    options = parser.parse_args()

    print(f'pins: reading {options.design}')
    try:
        design = def_reader.read_def(options.design, ('PINS',))
    except (OSError, def_reader.ParseError, ValueError, IndexError) as error:
        print(f'pins: FAIL, cannot read the design: {error}')
        return 1

    left, bottom, right, top = design['die']
    tolerance = EDGE_TOLERANCE_UM * design['units']
    rules = [(re.compile(pattern), edge) for pattern, edge in PLAN]
    matched = Counter()
    found = defaultdict(Counter)
    misses = []
    for pin in design['pins']:
        if pin['special'] or pin['use'] in ('POWER', 'GROUND'):
            continue
        name = port_name(pin)
        planned = None
        for index, (pattern, edge) in enumerate(rules):
            if pattern.fullmatch(name):
                planned = edge
                matched[index] += 1
                break
        if planned is None:
            misses.append(f'{name}: no planned edge')
            continue
        if pin['location'] is None:
            misses.append(f'{name}: not placed')
            continue
        x, y, _ = pin['location']
        distances = {'west': x - left, 'east': right - x, 'south': y - bottom, 'north': top - y}
        near = [edge for edge, distance in distances.items() if abs(distance) <= tolerance]
        if len(near) != 1:
            misses.append(f'{name}: at ({x / design["units"]:.3f}, {y / design["units"]:.3f}) '
                          f'{"in a corner" if near else "on no edge"}, planned {planned}')
            continue
        found[planned][near[0]] += 1
        if near[0] != planned:
            misses.append(f'{name}: on the {near[0]} edge, planned {planned}')

    # Print the table of planned against found edges
    print(f'pins: {"planned":8} {"west":>6} {"east":>6} {"south":>6} {"north":>6}')
    for planned in ('west', 'east', 'south', 'north'):
        row = found[planned]
        print(f'pins: {planned:8} {row["west"]:6d} {row["east"]:6d} {row["south"]:6d} {row["north"]:6d}')
    for index, (pattern, edge) in enumerate(PLAN):
        if matched[index] == 0:
            misses.append(f'no port matches {pattern} ({edge})')
    for miss in misses[:40]:
        print(f'pins: {miss}')
    if len(misses) > 40:
        print(f'pins: and {len(misses) - 40} more')
    checked = sum(matched.values())
    if misses:
        print(f'pins: FAIL, {len(misses)} misses among {checked} signal pins')
        return 1
    print(f'pins: PASS, {checked} signal pins on their edges')
    return 0


if __name__ == '__main__':
    sys.exit(main())
