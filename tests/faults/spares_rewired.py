#!/usr/bin/env python3
"""Clean counterpart of spare_used_open.py: a routed DEF with one spare gate and one spare flop joined to logic, and their used-spare list."""

import argparse
import os
import re
import sys

from planted import finish, open_target

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import REPEATERS, TIES, lef_pins  # noqa: E402

GATE = ("spare_5_inv_0", "A", "Y")
FLOP = "spare_5_dff_0"
PIN_TOKEN = re.compile(r"\( (\S+) (\S+) \)")
# Loads that may move: pins of plain gates, so that no scan path, clock or repeater is touched
SEQUENTIAL = re.compile(r"^sg13g2_(sdf|dff|dfr|dlh|dll|dlat|sdl|ebuf|tie|antenna|fill|decap)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("spares_used", help="used-spare list to write")
    args = parser.parse_args()

    library = lef_pins(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"))
    with open(args.source) as stream:
        lines = stream.readlines()

    # Components and the NETS statements, with the lines that hold them
    masters = {}
    nets = []
    section = None
    in_pins = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section == "COMPONENTS" and words[:1] == ["-"]:
            masters[words[1]] = words[2]
        elif section == "NETS":
            if words[:1] == ["-"]:
                nets.append({"name": words[1], "first": number, "pins": [], "text": ""})
                in_pins = True
            nets[-1]["text"] += line
            if in_pins:
                head = line.split("+", 1)[0]
                nets[-1]["pins"] += [(inst, pin, number) for inst, pin in PIN_TOKEN.findall(head)]
                in_pins = "+" not in line and ";" not in line
    by_name = {net["name"]: net for net in nets}
    pin_net = {(inst, pin): net["name"] for net in nets for inst, pin, _ in net["pins"]}

    def direction(inst, pin):
        cell = library.get(masters.get(inst, ""), {})
        return "in" if pin in cell.get("inputs", []) else "out" if pin in cell.get("outputs", []) else None

    def movable(inst, pin):
        master = masters.get(inst, "")
        return (direction(inst, pin) == "in" and not SEQUENTIAL.match(master) and not REPEATERS.match(master)
                and not inst.startswith("spare_"))

    # Plain logic nets: one gate output driving two or more plain gate inputs
    def logic_nets():
        for net in nets:
            if net["name"].startswith(("spare_", "clknet", "scan_")) or "+ USE SIGNAL" not in net["text"]:
                continue
            pins = [(inst, pin) for inst, pin, _ in net["pins"]]
            if any(inst == "PIN" or inst.startswith(("spare_", "scan_")) for inst, _ in pins):
                continue
            drivers = [p for p in pins if direction(*p) == "out"]
            loads = [p for p in pins if movable(*p)]
            if len(drivers) == 1 and len(loads) >= 2 and not SEQUENTIAL.match(masters[drivers[0][0]]):
                yield net["name"], loads

    picked = []
    for name, loads in logic_nets():
        picked.append((name, loads[0]))
        if len(picked) == 3:
            break
    reset = next(net["name"] for net in nets if not net["name"].startswith("spare_") and any(
        pin == "RESET_B" and not inst.startswith("spare_") for inst, pin, _ in net["pins"]))
    if len(picked) < 3:
        raise SystemExit(f"fewer than three plain logic nets in {args.source}")
    (gate_in, moved_to_gate), (flop_d, _), (flop_load_net, moved_to_flop) = picked

    gate, gate_input, gate_output = GATE
    gate_net = f"eco_{gate}_{gate_output.lower()}"
    flop_q = pin_net[(FLOP, "Q")]
    for pin in [(gate, gate_input), (FLOP, "D"), (FLOP, "RESET_B")]:
        if not any(TIES.get(masters.get(inst)) == tie_pin for inst, tie_pin in
                   [(i, p) for i, p, _ in by_name[pin_net[pin]]["pins"]]):
            raise SystemExit(f"{'/'.join(pin)} is not on a tie net in {args.source}")

    # Pins leave their nets on the line that holds them and join a net after its name
    removals = {}
    for inst, pin in [(gate, gate_input), (FLOP, "D"), (FLOP, "RESET_B"), moved_to_gate, moved_to_flop]:
        net = by_name[pin_net[(inst, pin)]]
        number = next(n for i, p, n in net["pins"] if (i, p) == (inst, pin))
        removals.setdefault(number, []).append(re.compile(r" ?\( " + re.escape(inst) + " " + re.escape(pin) + r" \)"))
    additions = {by_name[gate_in]["first"]: [f"( {gate} {gate_input} ) "],
                 by_name[flop_d]["first"]: [f"( {FLOP} D ) "],
                 by_name[reset]["first"]: [f"( {FLOP} RESET_B ) "],
                 by_name[flop_q]["first"]: [f"( {moved_to_flop[0]} {moved_to_flop[1]} ) "]}

    with open_target(args.target) as out:
        for number, line in enumerate(lines):
            for token in removals.get(number, []):
                line, count = token.subn("", line, count=1)
                if not count:
                    raise SystemExit(f"line {number + 1} lost its pin {token.pattern}")
            for token in additions.get(number, []):
                line = re.sub(r"^(\s*- \S+ )", lambda match: match.group(1) + token, line, count=1)
            if re.match(r"^NETS \d+ ;", line):
                line = f"NETS {int(line.split()[1]) + 1} ;\n"
            if line.startswith("END NETS"):
                out.write(f"    - {gate_net} ( {gate} {gate_output} ) ( {moved_to_gate[0]} {moved_to_gate[1]} ) "
                          f"+ USE SIGNAL ;\n")
            out.write(line)
    finish(args.target)

    with open_target(args.spares_used) as out:
        out.write("# spare cells joined by spares_rewired.py\n")
        out.write(f"{gate} inverter between {gate_in} and {moved_to_gate[0]}/{moved_to_gate[1]}\n")
        out.write(f"{FLOP} register of {flop_d}, reset by {reset}, driving {moved_to_flop[0]}/{moved_to_flop[1]}"
                  "  # its Q keeps the scan path\n")
    finish(args.spares_used)
    print(f"rewired: {gate} from {gate_in} to {'/'.join(moved_to_gate)} on {gate_net}; {FLOP} D on {flop_d}, "
          f"RESET_B on {reset}, Q also to {'/'.join(moved_to_flop)} (from {flop_load_net}); "
          f"{args.target} and {args.spares_used}")


if __name__ == "__main__":
    main()
