#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r'\s+(\S+_ASAP7_75t_\S+)\s+(\\?\S+)\s*\(')


def count(path):
    units = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match:
                continue
            parts = match.group(2).lstrip('\\').split('.')
            unit = parts[1] if parts[0].startswith('lane_') and len(parts) > 1 else parts[0]
            units[unit if unit.startswith('u_') else 'top level'] += 1
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlists', nargs='+')
    args = parser.parse_args()
    counts = [count(path) for path in args.netlists]
    if not all(sum(units.values()) for units in counts):
        sys.exit('unit_cells: a netlist holds no ASAP7 cell')
    names = sorted(set().union(*counts), key=lambda unit: -counts[0].get(unit, 0))
    print('unit'.ljust(24) + ''.join(path.rsplit('/', 2)[-2].rjust(16) for path in args.netlists))
    for name in names:
        print(name.ljust(24) + ''.join(str(units.get(name, 0)).rjust(16) for units in counts))
    print('total'.ljust(24) + ''.join(str(sum(units.values())).rjust(16) for units in counts))


if __name__ == '__main__':
    main()
