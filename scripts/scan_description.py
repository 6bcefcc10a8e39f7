#!/usr/bin/env python3
"""Scan description of the routed chip: the stitched chains traced through the final netlist."""

import argparse
import json
import re
import sys
from collections import Counter

# Output pins of the kit's cells and pads; every other pin is an input
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "p2c"}
# Cells that pass a bit on: buffers, hold delay cells and the inverters of repair, which come in pairs
PASSING = re.compile(r"sg13g2_(buf_|dlygate|inv_)")


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def drivers(instances):
    found = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                found[net] = (name, pin, master)
    return found


def source(instances, driven_by, net):
    """The pin that drives a net once buffers, delay cells and inverter pairs are passed, and the
    cells passed. An odd number of inverters shows as a ~ before the pin."""
    passed = []
    while net in driven_by:
        name, pin, master = driven_by[net]
        if not PASSING.match(master):
            inverted = sum(cell.startswith("sg13g2_inv_") for cell in passed) % 2
            return ("~" if inverted else "") + f"{name}/{pin}", passed
        passed.append(master)
        net = instances[name][1]["A"]
    return None, passed


def pad_of(instances, port):
    """Pad instance whose pad pin is the port's net."""
    for name, (master, pins) in instances.items():
        if master.startswith("sg13g2_IOPad") and pins.get("pad") == port:
            return name
    raise SystemExit(f"no pad on port {port}")


def sdc_values(path, pattern):
    with open(path) as stream:
        return re.findall(pattern, stream.read())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stitched", required=True, help="scan description written when the chains were stitched")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--constraints", required=True, help="constraints folder")
    parser.add_argument("--bench", required=True, help="scan shift testbench")
    parser.add_argument("--json", required=True)
    parser.add_argument("--document", required=True)
    args = parser.parse_args()

    with open(args.stitched) as stream:
        stitched = json.load(stream)
    instances = read_netlist(args.netlist)
    driven_by = drivers(instances)
    problems = []

    test_mode_pad = pad_of(instances, "test_mode")
    scan_enable_pad = pad_of(instances, "scan_en")
    test_mode_pin = f"{test_mode_pad}/p2c"
    scan_enable_pin = f"{scan_enable_pad}/p2c"

    # Every chain traced backwards, element by element, from its scan output to its scan input
    chains = []
    passed_cells = Counter()
    for chain in stitched["chains"]:
        index = int(chain["name"].removeprefix("chain"))
        scan_in_pad = pad_of(instances, chain["scan_in"])
        previous = f"{scan_in_pad}/p2c"
        elements = []
        lockups = []
        for position, element in enumerate(chain["elements"]):
            name = element["instance"]
            if name not in instances:
                problems.append(f"{chain['name']}: {name} is not in the netlist")
                continue
            master, pins = instances[name]
            found, passed = source(instances, driven_by, pins.get(element["in"], ""))
            passed_cells.update(passed)
            if found != previous:
                problems.append(f"{chain['name']}: {name}/{element['in']} is driven by {found}, expected {previous}")
            if element["kind"] == "flop" and source(instances, driven_by, pins.get("SCE", ""))[0] != scan_enable_pin:
                problems.append(f"{chain['name']}: {name}/SCE is not on scan_en")
            if element["kind"] == "lockup":
                next_clock = chain["elements"][position + 1]["clock"]
                lockups.append({"instance": name, "position": position, "master": master,
                                "from_clock": element["clock"], "to_clock": next_clock})
            elements.append({"instance": name, "kind": element["kind"], "master": master,
                             "clock": element["clock"], "scan_in": element["in"], "scan_out": element["out"]})
            previous = f"{name}/{element['out']}"

        # Scan output: the chain end reaches a mux that test_mode switches ahead of the host_data pad
        mux = chain["scan_out_pin"].split("/")[0]
        mux_master, mux_pins = instances[mux]
        if source(instances, driven_by, mux_pins["A1"])[0] != previous:
            problems.append(f"{chain['name']}: {mux}/A1 is not driven by the chain end {previous}")
        if source(instances, driven_by, mux_pins["S"])[0] != test_mode_pin:
            problems.append(f"{chain['name']}: {mux}/S is not on test_mode")
        out_pad = pad_of(instances, chain["scan_out"])
        if source(instances, driven_by, instances[out_pad][1]["c2p"])[0] != f"{mux}/X":
            problems.append(f"{chain['name']}: the {chain['scan_out']} pad is not driven by {mux}")

        flops = sum(element["kind"] == "flop" for element in elements)
        if flops != chain["length"]:
            problems.append(f"{chain['name']}: {flops} flops traced for a length of {chain['length']}")
        chains.append({
            "name": chain["name"], "index": index,
            "scan_in": {"port": chain["scan_in"], "pin": f"{scan_in_pad}/p2c"},
            "scan_out": {"port": chain["scan_out"], "pin": f"{mux}/A1", "mux": mux, "pad": out_pad},
            "length": flops,
            "lockup_latches": lockups,
            "first_clock": elements[0]["clock"], "last_clock": elements[-1]["clock"],
            "elements": elements,
        })

    # Clock gates open in shift through their own test enable
    gates = [name for name, (master, pins) in instances.items() if master.startswith("sg13g2_slgcp")]
    closed_gates = [name for name in gates
                    if source(instances, driven_by, instances[name][1].get("SCE", ""))[0] != scan_enable_pin]
    if closed_gates:
        problems.append(f"{len(closed_gates)} clock gates with SCE off scan_en, such as {closed_gates[0]}")

    # Shift and capture settings from the mode constraints
    constraints = args.constraints
    cases = {mode: dict((port, int(value)) for value, port in
                        sdc_values(f"{constraints}/{mode}.sdc", r"set_case_analysis (\d) \[get_ports (\w+)\]"))
             for mode in ("shift", "capture")}
    periods = {name: float(period) for period, name in
               sdc_values(f"{constraints}/test_clocks.sdc", r"create_clock -name \w+ -period ([\d.]+) \[get_ports (\w+)\]")}
    budget_in = sdc_values(f"{constraints}/scan.sdc", r"set_input_delay -clock (\w+) -(max|min) ([\d.]+) \$tester_inputs")
    budget_out = sdc_values(f"{constraints}/scan.sdc", r"set_output_delay -clock (\w+) -(max|min) ([\d.]+) \$tester_outputs")
    if "core_clk" not in periods or periods.get("cam_clk") != periods["core_clk"]:
        problems.append("test_clocks.sdc: core_clk and cam_clk with one period not found")
    # capture leaves scan_en free, so that its change from shift is timed; the tester drives it low
    timed_in_capture = "scan_en" not in cases["capture"]
    cases["capture"].setdefault("scan_en", 0)
    for mode, values in cases.items():
        if set(values) != {"test_mode", "scan_en"}:
            problems.append(f"{mode}.sdc: case values for test_mode and scan_en not found")
    if cases["shift"].get("scan_en") != 1 or cases["capture"]["scan_en"] != 0:
        problems.append("scan_en is not 1 in shift and 0 or free in capture")

    # Pins the bench holds through shift and capture, and its clock
    with open(args.bench) as stream:
        bench = stream.read()
    held = {port: int(value) for port, value in re.findall(r"\.(\w+)\s*\(1'b([01])\)", bench)}
    half_period = re.search(r"always #(\d+) clock = ~clock", bench)
    if not half_period or "rst_n = 1'b1" not in bench:
        problems.append("the scan bench's clock or reset release was not found")
    bench_period = 2 * float(half_period.group(1)) if half_period else None

    if problems:
        for problem in problems[:20]:
            print(problem)
        print(f"scan description: {len(problems)} problems")
        return 1

    period = periods["core_clk"]
    description = {
        "generated_by": "scripts/scan_description.py",
        "design": stitched["design"],
        "frequency_mhz": round(1000.0 / period, 3),
        "clocks": [{"port": port, "period_ns": periods[port]} for port in ("core_clk", "cam_clk")],
        "modes": {mode: cases[mode] for mode in ("shift", "capture")},
        "scan_en_timed_in_capture": timed_in_capture,
        "held_pins": held,
        "rst_n": 1,
        "tester_inputs": [{"clock": clock, "edge": side, "delay_ns": float(delay)} for clock, side, delay in budget_in],
        "tester_outputs": [{"clock": clock, "edge": side, "delay_ns": float(delay)} for clock, side, delay in budget_out],
        "bench_period_ns": bench_period,
        "clock_gates_on_scan_en": len(gates),
        "cells_passed_between_elements": dict(passed_cells),
        "chains": chains,
    }
    with open(args.json, "w") as stream:
        json.dump(description, stream, indent=1)
        stream.write("\n")
    write_document(description, args.document)
    total = sum(chain["length"] for chain in chains)
    print(f"scan description: {len(chains)} chains, {total} flops, "
          f"{sum(len(chain['lockup_latches']) for chain in chains)} lockup latches, "
          f"{sum(passed_cells.values())} buffers and delay cells inside the chains, all traced")
    return 0


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_document(description, path):
    shift, capture = description["modes"]["shift"], description["modes"]["capture"]
    period = description["clocks"][0]["period_ns"]
    chains = description["chains"]
    inputs = {entry["edge"]: entry for entry in description["tester_inputs"]}
    outputs = {entry["edge"]: entry for entry in description["tester_outputs"]}
    held = ", ".join(f"``{port}`` = {value}" for port, value in sorted(description["held_pins"].items())
                     if port not in ("test_mode", "scan_en"))
    passed = sum(description["cells_passed_between_elements"].values())
    total = sum(chain["length"] for chain in chains)

    chain_rows = [[chain["name"], chain["scan_in"]["port"], chain["scan_out"]["port"], chain["length"],
                   len(chain["lockup_latches"]), chain["elements"][0]["instance"], chain["elements"][-1]["instance"]]
                  for chain in chains]
    lockup_rows = [[chain["name"], latch["instance"], latch["position"], latch["from_clock"], latch["to_clock"]]
                   for chain in chains for latch in chain["lockup_latches"]]
    pin_rows = [[chain["name"], chain["scan_in"]["pin"], chain["scan_out"]["pin"], chain["scan_out"]["pad"]]
                for chain in chains]

    text = f"""Kirkconnel-RTDC scan chains
===========================

Generated by ``scripts/scan_description.py`` from the chains as stitched and the final netlist.

The chip holds {total} scan flops in {len(chains)} chains. Each chain starts on a ``cam_data`` pin and
ends on the ``host_data`` pin of the same index, and each passes once from the ``cam_clk`` tree to the
``core_clk`` tree through a lockup latch. Every link of every chain was traced through the final
netlist, across the {passed} buffers and hold delay cells that timing repair put into the chains.
The element order of each chain, from scan input to scan output, is in ``kirkconnel_scan.json``.

Chains
------

{table(["Chain", "Scan in", "Scan out", "Flops", "Lockups", "First element", "Last element"], chain_rows)}

The scan input is taken at the core side of the input pad, and the chain end reaches the output pad
through a mux that ``test_mode`` switches.

{table(["Chain", "Scan in pin", "Scan out pin", "Output pad"], pin_rows)}

Lockup latches
--------------

A lockup latch is open while the launching clock is low, so the bit launched on the ``cam_clk``
tree is held for half a cycle past its edge against the skew to the ``core_clk`` tree. The position
counts elements from the scan input, starting at 0.

{table(["Chain", "Latch", "Position", "Launching clock", "Next clock"], lockup_rows)}

Test pins
---------

{table(["Pin", "Shift", "Capture"], [["test_mode", shift["test_mode"], capture["test_mode"]], ["scan_en", shift["scan_en"], capture["scan_en"]]])}

In test mode every internal reset follows the ``rst_n`` pin, which must be held high through shift
and capture. The scan testbench also holds {held}. The {description["clock_gates_on_scan_en"]} clock
gates take ``scan_en`` as their test enable, so every gated clock runs in shift.
{"The capture constraints leave ``scan_en`` free, so that its change between shift and capture is timed against the tester budget below, and the tester drives it low for the capture cycle." if description["scan_en_timed_in_capture"] else ""}

Clocking
--------

Both scanned clocks, ``core_clk`` and ``cam_clk``, come from one tester clock of {period:g} ns
({description["frequency_mhz"]:g} MHz) with the same waveform, rising at 0 and falling at {period / 2:g} ns.
Shift and capture run at this rate. In shift, one bit enters each chain and one bit leaves it at every
rising edge. Capture is a single cycle with ``scan_en`` low, after which shift unloads the captured
state while the next pattern is loaded.

The tester drives ``scan_en``, ``test_mode`` and the scan inputs between {inputs["min"]["delay_ns"]:g} and {inputs["max"]["delay_ns"]:g} ns
after the rising edge of ``{inputs["max"]["clock"]}``. A scan output is valid {outputs["max"]["delay_ns"]:g} ns before the next rising
edge of ``{outputs["max"]["clock"]}`` and holds until that edge. The scan testbench changes its inputs and reads the
outputs at the falling edge of its {description["bench_period_ns"]:g} ns clock. The first bit shifted in comes out of a
chain after as many rising edges as the chain has flops, and the last flop of a chain is the first
bit unloaded.
"""
    with open(path, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    sys.exit(main())
