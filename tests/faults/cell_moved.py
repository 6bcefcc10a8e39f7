#!/usr/bin/env python3
"""Planted fault for the base-layer digest: one logic cell of a routed DEF moved east by one site."""

import re
import sys

from planted import finish, open_target

CELL = "u_core.u_reset_control.u_core_reset.stage[1]$_DFF_PN0_"
SITE_UM = 0.48


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: cell_moved.py ROUTED.def OUT.def")
    source, target = sys.argv[1:]

    escaped = CELL.replace("[", "\\[").replace("]", "\\]")
    placement = re.compile(r"^(    - " + re.escape(escaped) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))")
    units = None
    moved = None
    with open(source) as lines, open_target(target) as out:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif moved is None and units:
                match = placement.match(line)
                if match:
                    x = int(match.group(2))
                    moved = (x, x + round(SITE_UM * units))
                    line = placement.sub(lambda m: f"{m.group(1)}{moved[1]}{m.group(3)}", line, count=1)
            out.write(line)
    if moved is None:
        raise SystemExit(f"no placed {CELL} in {source}")
    finish(target)
    print(f"fault: {CELL} moved from x {moved[0] / units:.3f} to {moved[1] / units:.3f} um in {target}")


if __name__ == "__main__":
    main()
