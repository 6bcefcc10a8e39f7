#!/usr/bin/env python3
"""Planted fault for the reset simulation: the reset pin of the TAP's TDO register tied inactive in a netlist."""

import re
import sys

from planted import finish, open_target

REGISTER = "u_core.u_tap.tdo$_DFF_PN0_"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: tdo_reset_tied_off.py NETLIST.v OUT.v")
    source, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()

    start = re.search(r"\s" + re.escape("\\" + REGISTER + " ") + r"\s*\(", text)
    if not start:
        raise SystemExit(f"no instance {REGISTER} in {source}")
    end = text.index(");", start.end())
    reset = re.compile(r"\.RESET_B\(([^()]*)\)").search(text, start.end(), end)
    if not reset:
        raise SystemExit(f"no RESET_B pin on {REGISTER}")
    text = text[:reset.start(1)] + "1'b1" + text[reset.end(1):]

    with open_target(target) as out:
        out.write(text)
    finish(target)
    print(f"fault: RESET_B of {REGISTER} tied to 1 (was {reset.group(1)}), in {target}")


if __name__ == "__main__":
    main()
