#!/usr/bin/env python3
"""Planted fault for the floorplan check: one scan chain of a placed DEF cut short at its middle flop."""

import json
import sys

from planted import finish, open_target

CHAIN = "chain3"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: scan_chain_cut.py PLACED.def SCAN.json OUT.def")
    source, description, target = sys.argv[1:]

    with open(description) as stream:
        chain = next(c for c in json.load(stream)["chains"] if c["name"] == CHAIN)
    flops = [e for e in chain["elements"] if e["kind"] == "flop"]
    middle = flops[len(flops) // 2]
    output = f"( {escaped(middle['instance'])} {middle['out']} )"
    scan_out = "( {} {} )".format(*chain["scan_out_pin"].rsplit("/", 1))

    # The scan output pin leaves the net of the chain's last element for that of the middle flop
    inside = False
    removed = added = 0
    with open(source) as lines, open_target(target) as out:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                if scan_out in line:
                    line = line.replace(" " + scan_out, "", 1)
                    removed += 1
                if output in line and not added:
                    line = line.replace(output, f"{output} {scan_out}", 1)
                    added += 1
            out.write(line)
    if removed != 1 or added != 1:
        raise SystemExit(f"{chain['scan_out_pin']} or the output of {middle['instance']} not found once in {source}")
    finish(target)
    print(f"fault: {CHAIN} cut short after {len(flops) // 2 + 1} of {len(flops)} flops, "
          f"{chain['scan_out_pin']} now on {middle['instance']}/{middle['out']}, in {target}")


if __name__ == "__main__":
    main()
