#!/usr/bin/env python3
"""Routed length of named nets per metal layer, from a DEF's NETS section.

Usage: probe_net_layers.py DEF NET...

Counts each routed segment's length in microns on its layer; vias and patches count nothing. Run R2's record shows by it
on which layers run R1's final databases routed the leaves that missed the clock-pin slew limit. Exits with an error if
the DEF has no NETS section or a named net is missing or has no routed segment.
"""
import re
import sys

SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?(?:\+ \w+ \w+ )?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)'
                     r'\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)')


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    path, names = sys.argv[1], sys.argv[2:]
    wanted = set(names)
    units = None
    texts = {}
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('NETS '):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                break
            if line.lstrip().startswith('- '):
                current = line.split()[1]
                if current in wanted:
                    texts[current] = []
            if current in wanted:
                texts[current].append(line)
            if line.rstrip().endswith(';'):
                current = None
    if not in_nets or units is None:
        sys.exit(f'probe_net_layers: {path} has no UNITS or NETS section')
    for name in names:
        if name not in texts:
            sys.exit(f'probe_net_layers: net {name} not in {path}')
        lengths = {}
        for match in SEGMENT.finditer(''.join(texts[name])):
            layer, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == '*' else int(x1)
            y1 = y0 if y1 == '*' else int(y1)
            lengths[layer] = lengths.get(layer, 0) + (abs(x1 - x0) + abs(y1 - y0)) / units
        if not lengths:
            sys.exit(f'probe_net_layers: net {name} has no routed segment')
        total = sum(lengths.values())
        print(name, ' '.join(f'{layer} {length:.1f}' for layer, length in sorted(lengths.items())), f'total {total:.1f} um')


if __name__ == '__main__':
    main()
