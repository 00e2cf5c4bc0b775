#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_reader  # noqa: E402

LIMIT_PCT = 32.0

# ASAP7 cell names end in the threshold flavor
FLAVOR = re.compile(r'_ASAP7_75t_(R|L|SL)$')
NAMES = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}

# Fill, decap and tap cells are left out, because they carry no logic and come in one flavor only
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


def netlist_masters(path):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    masters = []
    for statement in text.split(';'):
        match = re.match(r'\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(', statement, flags=re.S)
        if match and match.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign',
                                             'reg', 'logic', 'endmodule', 'supply0', 'supply1'):
            masters.append(match.group(1))
    if 'module' not in text:
        raise def_reader.ParseError(f'{path}: no module')
    return masters


def main():
    parser = argparse.ArgumentParser(description='SLVT share of the standard cells in a netlist or DEF')
    parser.add_argument('design', help='final netlist (.v) or DEF')
    parser.add_argument('--limit', type=float, default=LIMIT_PCT, help='highest share, percent')
    options = parser.parse_args()

    print(f'slvt: reading {options.design}')
    try:
        if options.design.endswith('.def'):
            masters = [component['master'] for component in
                       def_reader.read_def(options.design, ('COMPONENTS',))['components']]
        else:
            masters = netlist_masters(options.design)
    except (OSError, def_reader.ParseError, ValueError, IndexError) as error:
        print(f'slvt: FAIL, cannot read the design: {error}')
        return 1

    flavors = Counter()
    other = Counter()
    for master in masters:
        match = FLAVOR.search(master)
        if match is None:
            other[master] += 1
        elif not PHYSICAL.match(master):
            flavors[match.group(1)] += 1
    total = sum(flavors.values())
    if total == 0:
        print(f'slvt: FAIL, no standard cell found among {len(masters)} instances')
        return 1

    for flavor in ('R', 'L', 'SL'):
        print(f'slvt: {NAMES[flavor]:4} {flavors[flavor]:7d} cells {100.0 * flavors[flavor] / total:6.2f}%')
    for master, count in sorted(other.items()):
        print(f'slvt: not counted: {count} x {master}')
    share = 100.0 * flavors['SL'] / total
    print(f'slvt: share {share:.2f}% of {total} standard cells (limit {options.limit:.0f}%)')
    if share > options.limit:
        print('slvt: FAIL, SLVT share above the limit')
        return 1
    print('slvt: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
