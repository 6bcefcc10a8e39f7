#!/usr/bin/env python3
"""Signal wiring of a routed DEF stays on Metal1 to Metal5."""

import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SIGNAL_VIAS = ("Via1", "Via2", "Via3", "Via4")
KEYWORDS = {"RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "USE", "SOURCE", "WEIGHT", "PROPERTY"}


def wiring_of(text):
    """(net, layer or via) for every routed segment in NETS, supply nets aside."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit("FAIL routing_layers: the DEF has no NETS section")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        net = statement.split()[1]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        for segment in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", statement):
            yield net, segment.group(1)
        for via in re.finditer(r"\)\s+(\w+)(?=\s|$)", statement):
            yield net, via.group(1)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_routing_layers.py ROUTED.def")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    segments = 0
    above = {}
    for net, name in wiring_of(text):
        segments += 1
        if name in SIGNAL_LAYERS or name.startswith(SIGNAL_VIAS) or name in KEYWORDS:
            continue
        above.setdefault(net, name)

    if segments == 0:
        raise SystemExit("FAIL routing_layers: no routed signal wiring found")
    if above:
        names = ", ".join(f"{net} on {layer}" for net, layer in list(above.items())[:5])
        raise SystemExit(f"FAIL routing_layers: {len(above)} signal nets wired outside Metal1 to Metal5: {names}")
    print(f"PASS routing_layers: {segments} signal segments and vias, all on Metal1 to Metal5")


if __name__ == "__main__":
    main()
