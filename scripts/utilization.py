#!/usr/bin/env python3
# Utilization and aspect ratio at the floorplan

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_reader  # noqa: E402

TARGET_PCT = 56.0
TOLERANCE_POINTS = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01

# Taps, end caps, fill and decap are not part of the utilization target
LEFT_OUT = ('CORE WELLTAP', 'CORE SPACER', 'ENDCAP', 'CORE ANTENNACELL')


def main():
    parser = argparse.ArgumentParser(description='cell and macro utilization of the core, and its aspect ratio')
    parser.add_argument('design', help='DEF after the scan swap, before placement')
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEF files')
    options = parser.parse_args()

    print(f'utilization: reading {options.design}')
    try:
        macros, sites = def_reader.read_lef(options.lef)
        design = def_reader.read_def(options.design, ('COMPONENTS',))
    except (OSError, def_reader.ParseError, ValueError, IndexError) as error:
        print(f'utilization: FAIL, cannot read the inputs: {error}')
        return 1

    # Sum the cell and macro areas
    dbu = design['units']
    cell_area = 0.0
    macro_area = 0.0
    counts = Counter()
    unknown = Counter()
    for component in design['components']:
        master = macros.get(component['master'])
        if master is None or master['width'] is None:
            unknown[component['master']] += 1
            continue
        area = master['width'] * master['height']
        kind = master['class'] or ''
        if kind.startswith('BLOCK'):
            macro_area += area
            counts['macros'] += 1
        elif kind.startswith(LEFT_OUT):
            counts['left out'] += 1
        else:
            cell_area += area
            counts['cells'] += 1
            if component['master'].startswith('SDF'):
                counts['scan flops'] += 1
    if unknown:
        for name, count in sorted(unknown.items()):
            print(f'utilization: no LEF view of {count} x {name}')
        print('utilization: FAIL, masters without a LEF view')
        return 1
    if counts['cells'] == 0 or counts['macros'] == 0:
        print(f'utilization: FAIL, found {counts["cells"]} cells and {counts["macros"]} macros')
        return 1

    # Take the core as the bounding box of the rows
    if not design['rows']:
        print('utilization: FAIL, the DEF has no rows')
        return 1
    left = bottom = None
    right = top = None
    for row in design['rows']:
        site = sites.get(row['site'])
        if site is None:
            print(f'utilization: FAIL, no LEF view of site {row["site"]}')
            return 1
        site_width = round(site['width'] * dbu)
        site_height = round(site['height'] * dbu)
        row_right = row['x'] + (row['count_x'] - 1) * row['step_x'] + site_width
        row_top = row['y'] + (row['count_y'] - 1) * row['step_y'] + site_height
        left = row['x'] if left is None else min(left, row['x'])
        bottom = row['y'] if bottom is None else min(bottom, row['y'])
        right = row_right if right is None else max(right, row_right)
        top = row_top if top is None else max(top, row_top)
    core_width = (right - left) / dbu
    core_height = (top - bottom) / dbu
    core_area = core_width * core_height

    # Compare with the targets
    utilization = 100.0 * (cell_area + macro_area) / core_area
    aspect = core_width / core_height
    print(f'utilization: {counts["cells"]} cells ({counts["scan flops"]} scan flops) {cell_area:.1f} um2, '
          f'{counts["macros"]} macros {macro_area:.1f} um2, {counts["left out"]} taps and fill left out')
    print(f'utilization: core {core_width:.3f} x {core_height:.3f} um = {core_area:.1f} um2')
    print(f'utilization: {utilization:.2f}% (target {TARGET_PCT:.0f} +- {TOLERANCE_POINTS:.0f} points)')
    print(f'utilization: aspect {aspect:.4f}:1 (target {ASPECT}:1 +- {100 * ASPECT_TOLERANCE:.0f}%)')
    failed = False
    if abs(utilization - TARGET_PCT) > TOLERANCE_POINTS:
        print('utilization: FAIL, utilization off target')
        failed = True
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        print('utilization: FAIL, aspect ratio off target')
        failed = True
    if counts['scan flops'] == 0:
        print('utilization: FAIL, no scan flop, so the design is not after the scan swap')
        failed = True
    if failed:
        return 1
    print('utilization: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
