#!/usr/bin/env python3
"""Planted fault for the routing-layer check: one signal wire of a routed DEF moved to TopMetal1."""

import re
import sys

from planted import finish, open_target

WIRE = re.compile(r"^(\s+NEW )(Metal[2-5])( \( -?\d+ -?\d+ \) \( \S+ \S+ \))")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: wire_on_top_metal.py ROUTED.def OUT.def")
    source, target = sys.argv[1:]

    inside = False
    net = None
    moved = None
    with open(source) as lines, open_target(target) as out:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside and line.startswith("    - "):
                net = line.split()[1] if "+ USE SIGNAL" in line else None
            elif inside and net and moved is None:
                match = WIRE.match(line)
                if match:
                    moved = (net, match.group(2))
                    line = WIRE.sub(r"\1TopMetal1\3", line, count=1)
            out.write(line)
    if moved is None:
        raise SystemExit(f"no signal wire on Metal2 to Metal5 in {source}")
    finish(target)
    print(f"fault: a {moved[1]} wire of net {moved[0]} moved to TopMetal1 in {target}")


if __name__ == "__main__":
    main()
