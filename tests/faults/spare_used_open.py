#!/usr/bin/env python3
"""Planted fault for the floorplan check's used-spare list: a spare gate whose output is open listed as used."""

import argparse
import os
import sys

from planted import finish, open_target

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import SPARE, SPARE_FLOP, TIES, Layout, lef_pins  # noqa: E402

FUNCTION = "listed by the planted fault, output left open"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("target", help="used-spare list to write")
    parser.add_argument("--list", help="used-spare list to extend (it may be the target)")
    args = parser.parse_args()

    kept = ""
    listed = set()
    if args.list:
        with open(args.list) as stream:
            kept = stream.read()
        listed = {line.split("#", 1)[0].split()[0] for line in kept.splitlines() if line.split("#", 1)[0].split()}
        if kept and not kept.endswith("\n"):
            kept += "\n"

    library = lef_pins(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"))
    layout = Layout(args.def_file, {})

    # The last island's gates first, so that the choice stays clear of the ECO's own spares
    def order(name):
        return (-int(SPARE.match(name).group(1)), name)

    chosen = None
    for name in sorted((n for n in layout.components if SPARE.match(n)), key=order):
        master = layout.components[name]["master"]
        outputs = library.get(master, {}).get("outputs", [])
        if master in TIES or master == SPARE_FLOP or name in listed or not outputs:
            continue
        if all(layout.pin_net.get((name, pin)) is None for pin in outputs):
            chosen = (name, master, outputs[0])
            break
    if chosen is None:
        raise SystemExit(f"no spare gate with an open output in {args.def_file}")

    name, master, pin = chosen
    with open_target(args.target) as out:
        out.write(kept)
        out.write(f"{name} {master.replace('sg13g2_', '')} {FUNCTION}\n")
    finish(args.target)
    print(f"fault: {name} ({master}, {pin} open) listed as used in {args.target}")


if __name__ == "__main__":
    main()
