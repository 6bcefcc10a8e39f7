#!/usr/bin/env python3
"""Planted fault for the shift simulation: the scan inputs of two flops of one chain swapped in a netlist."""

import json
import re
import sys

from planted import finish, open_target

CHAIN = "chain5"


def scan_input(text, instance, pin):
    """Span of the net on one scan input pin of an escaped instance in a flat netlist."""
    start = re.search(r"\s" + re.escape("\\" + instance + " ") + r"\s*\(", text)
    if not start:
        raise SystemExit(f"no instance {instance} in the netlist")
    end = text.index(");", start.end())
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start.end(), end)
    if not match:
        raise SystemExit(f"no {pin} pin on {instance}")
    return match.span(1)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: scan_chain_swap.py NETLIST.v SCAN.json OUT.v")
    source, description, target = sys.argv[1:]

    with open(description) as stream:
        chain = next(c for c in json.load(stream)["chains"] if c["name"] == CHAIN)
    flops = [e for e in chain["elements"] if e["kind"] == "flop"]
    first, second = len(flops) // 4, 3 * len(flops) // 4
    with open(source) as stream:
        text = stream.read()

    # The later span is replaced first, so that the earlier one keeps its offsets
    spans = sorted([(scan_input(text, flops[i]["instance"], flops[i]["in"]), i) for i in (first, second)])
    (early, _), (late, _) = spans
    early_net, late_net = text[early[0]:early[1]], text[late[0]:late[1]]
    text = text[:late[0]] + early_net + text[late[1]:]
    text = text[:early[0]] + late_net + text[early[1]:]

    with open_target(target) as out:
        out.write(text)
    finish(target)
    print(f"fault: scan inputs of {flops[first]['instance']} and {flops[second]['instance']} "
          f"({CHAIN} flops {first} and {second} of {len(flops)}) swapped, in {target}")


if __name__ == "__main__":
    main()
