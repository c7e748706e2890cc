#!/usr/bin/env python3
"""Copies the routing of some nets from one DEF into another, whose NETS entries are otherwise kept."""
import argparse
import re
import sys
from pathlib import Path

ENTRY_START = re.compile(r'^\s*- (\S+)')


def net_entries(text, path):
    """{net name: entry text} of the NETS section, and the section's span in the text."""
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = re.search(r'^END NETS\n', text, re.M)
    if not start or not end:
        raise ValueError(f'{path}: no NETS section')
    entries = {}
    order = []
    current = None
    lines = []
    for line in text[start.end():end.start()].splitlines(keepends=True):
        if current is None:
            found = ENTRY_START.match(line)
            if not found:
                raise ValueError(f'{path}: unread line in NETS: {line.strip()[:80]}')
            current = found.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(';'):
            entries[current] = ''.join(lines)
            order.append(current)
            current = None
    if current is not None:
        raise ValueError(f'{path}: NETS entry {current} has no end')
    return entries, order, start, end


def connections(entry):
    head = entry.split('+', 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', type=Path, required=True)
    parser.add_argument('--routed', type=Path, required=True)
    parser.add_argument('--nets', type=Path, nargs='+', required=True, help='files of net names, one a line')
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()

    try:
        base_text = args.base.read_text()
        base, order, start, end = net_entries(base_text, args.base)
        routed, _, _, _ = net_entries(args.routed.read_text(), args.routed)
        names = sorted({name for path in args.nets for name in path.read_text().split()})
    except (OSError, ValueError) as error:
        print(f'def_splice: FAIL {error}')
        return 1

    # DEF escapes the hierarchy's brackets in names
    def def_name(name):
        return re.sub(r'([\[\]])', r'\\\1', name)

    problems = []
    spliced = 0
    for name in names:
        # Port buses keep their brackets plain and other names have them escaped, and a list written from a
        # database read from DEF has them escaped already.
        candidates = [name, def_name(name), name.replace('\\', '')]
        key = next((candidate for candidate in candidates if candidate in base), candidates[1])
        if key not in base:
            problems.append(f'{name} is not in {args.base.name}')
            continue
        if key not in routed:
            problems.append(f'{name} is not in {args.routed.name}')
            continue
        if connections(base[key]) != connections(routed[key]):
            problems.append(f'{name} connects other pins in {args.routed.name}')
            continue
        pins = len(connections(base[key]))
        if pins > 1 and '+ ROUTED' not in routed[key]:
            problems.append(f'{name} has {pins} pins and no wires in {args.routed.name}')
            continue
        base[key] = routed[key]
        spliced += 1
    if problems:
        for problem in problems[:40]:
            print(f'def_splice: FAIL {problem}')
        print(f'def_splice: FAIL {len(problems)} nets not spliced')
        return 1

    body = ''.join(base[name] for name in order)
    args.out.write_text(base_text[:start.end()] + body + base_text[end.start():])
    print(f'def_splice: routing of {spliced} nets copied from {args.routed.name} into {args.out.name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
