#!/usr/bin/env python3
"""Keep-out rectangles over the signal wiring of one layer of a routed DEF, for placing ECO cells
where no other net's wire runs over their pins, so that the router need not move it."""

import argparse
import re

VIA_HALF = {'Metal2': 190}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--layer', default='Metal2')
    parser.add_argument('--width', type=float, default=0.2, help='default wire width, um')
    parser.add_argument('--margin', type=float, default=0.3, help='room kept on each side, um')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    units = 1000
    rectangles = []
    inside = False
    point = r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)'
    with open(arguments.def_file) as layout:
        for line in layout:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            match = re.search(r'(?:ROUTED|NEW)\s+(\S+)\s+(.*)', line)
            if not match or match.group(1) != arguments.layer:
                continue
            half = int(arguments.width * units / 2)
            margin = int(arguments.margin * units)
            rest = match.group(2)
            points = re.findall(point, rest)
            coordinates = []
            for x, y in points:
                last = coordinates[-1] if coordinates else (0, 0)
                coordinates.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
            patch = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', rest)
            if patch and coordinates:
                x, y = coordinates[0]
                left, bottom, right, top = (int(value) for value in patch.groups())
                rectangles.append((x + left - margin, y + bottom - margin, x + right + margin, y + top + margin))
            elif len(coordinates) >= 2:
                for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                    rectangles.append((min(x1, x2) - half - margin, min(y1, y2) - half - margin,
                                       max(x1, x2) + half + margin, max(y1, y2) + half + margin))
            elif len(coordinates) == 1 and re.search(r'\)\s+Via\w+', rest):
                x, y = coordinates[0]
                size = VIA_HALF.get(arguments.layer, half) + margin
                rectangles.append((x - size, y - size, x + size, y + size))
    with open(arguments.out, 'w') as out:
        for rectangle in rectangles:
            out.write('%d %d %d %d\n' % rectangle)
    print(f'{len(rectangles)} keep-out rectangles on {arguments.layer}')


if __name__ == '__main__':
    main()
