#!/usr/bin/env python3
"""Design description of a patched source copy: the RTL, bench, cases and model are taken from
the copy, while the specification, flow and constraints stay the project's."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', help='design.json of the patched copy')
    parser.add_argument('--root', help='folder of the copy, from the project root')
    parser.add_argument('--out')
    parser.add_argument('--files', help='print the RTL files of this description')
    arguments = parser.parse_args()

    if arguments.files:
        print(' '.join(json.load(open(arguments.files))['files']))
        return

    design = json.load(open(arguments.design))

    def moved(path):
        target = os.path.join(arguments.root, path)
        if not os.path.exists(target):
            raise SystemExit(f'{target} is not in the copy')
        return target

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    bench = design['bench']
    bench['files'] = [moved(path) for path in bench['files']]
    bench['inc'] = [moved(path) for path in bench['inc']]
    bench['data'] = [moved(path) for path in bench['data']]
    design['model'] = moved(design['model'])
    with open(arguments.out, 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')


if __name__ == '__main__':
    main()
