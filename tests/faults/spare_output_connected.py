#!/usr/bin/env python3
"""Planted fault for the floorplan check: the output of a spare gate joined to a logic net of a placed DEF."""

import sys

from planted import finish, open_target

SPARE = "spare_0_nand2_0"
PIN = "Y"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: spare_output_connected.py PLACED.def OUT.def")
    source, target = sys.argv[1:]

    # The first signal net that joins logic cells only takes the spare output as a second driver
    inside = False
    found = False
    joined = None
    with open(source) as lines, open_target(target) as out:
        for line in lines:
            if line.startswith(f"    - {SPARE} "):
                found = True
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside and joined is None and line.startswith("    - ") and "+ USE SIGNAL" in line:
                net = line.split()[1]
                if "spare_" not in line and "( PIN " not in line:
                    line = line.replace(f"- {net} ", f"- {net} ( {SPARE} {PIN} ) ", 1)
                    joined = net
            out.write(line)
    if not found or joined is None:
        raise SystemExit(f"no {SPARE} or no logic net in {source}")
    finish(target)
    print(f"fault: {SPARE}/{PIN} joined to net {joined} in {target}")


if __name__ == "__main__":
    main()
