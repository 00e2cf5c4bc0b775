#!/usr/bin/env python3
# Copy of a SPEF file with only the named nets

import sys


def plain(name):
    return name.replace('\\', '')


def main():
    if len(sys.argv) != 4:
        print('usage: spef_subset.py SPEF NET_LIST OUT')
        return 2
    source, net_list, target = sys.argv[1:]
    with open(net_list) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    # Copy the header with its name map, then only the wanted nets
    names = {}
    kept = set()
    in_header = True
    keep = True
    with open(source) as spef, open(target, 'w') as out:
        for line in spef:
            if line.startswith('*D_NET'):
                in_header = False
                net = line.split()[1]
                name = plain(names.get(net, net))
                keep = name in wanted
                if keep:
                    kept.add(name)
            elif in_header and line.startswith('*') and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
            if keep:
                out.write(line)
    print(f'spef_subset: kept {len(kept)} of the {len(wanted)} nets asked for')
    missing = sorted(wanted - kept)
    if missing:
        print(f'spef_subset: no parasitics for {len(missing)} nets, such as {" ".join(missing[:5])}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
