#!/usr/bin/env python3
"""Scan shift and capture simulation of a stitched netlist against its scan description."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

CELL_LIBRARY = "sg13g2_stdcell_typ_1p20V_25C.lib"
MEMORIES = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
            "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist"]
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan")


def escaped(name):
    return "\\" + name + " "


def flops(chain):
    return [element for element in chain["elements"] if element["kind"] == "flop"]


def write_chains(description, path):
    chains = description["chains"]
    longest = max(chain["length"] for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam int LOCKUPS [CHAINS] = '{" + ", ".join(str(c["lockups"]) for c in chains) + "};",
        "wire [MAX_LENGTH-1:0] state [CHAINS];",
    ]
    for index, chain in enumerate(chains):
        members = flops(chain)
        if len(members) != chain["length"]:
            raise SystemExit(f"{chain['name']}: {len(members)} flops listed for a length of {chain['length']}")
        bits = [f"dut.{escaped(element['instance'])}.{element['out']}" for element in reversed(members)]
        if len(members) < longest:
            bits.insert(0, f"{longest - len(members)}'d0")
        lines.append(f"assign state[{index}] = {{\n  " + ",\n  ".join(bits) + "\n};")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def instance_span(text, name):
    """Start and end of one instance's connection list in a flat netlist."""
    match = re.search(r"\s" + re.escape(escaped(name)) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"no instance {name} in the netlist")
    return match.end(), text.index(");", match.end())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body = re.sub(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def break_netlist(netlist, description, fault, path):
    """A copy of the netlist with one scan input left open, or two elements of a chain swapped."""
    with open(netlist) as stream:
        text = stream.read()
    chain = description["chains"][0]
    members = chain["elements"]

    def flop_pair(start):
        return next(i for i in range(start, len(members) - 1)
                    if members[i]["kind"] == members[i + 1]["kind"] == "flop")

    first, second = flop_pair(len(members) // 3), flop_pair(2 * len(members) // 3)
    position = {i: sum(e["kind"] == "flop" for e in members[:i]) for i in (first, second)}
    if fault == "open":
        name = members[first]["instance"]
        text = set_pin(text, name, "SCD", "")
        print(f"fault: scan input of {name} ({chain['name']} flop {position[first]}) left open")
    else:
        # The two elements trade places: each takes the other's scan input, and the elements
        # behind them take their scan data from the other one
        a, b = members[first]["instance"], members[second]["instance"]
        after_a, after_b = members[first + 1]["instance"], members[second + 1]["instance"]
        scan_a, scan_b = pin_net(text, a, "SCD"), pin_net(text, b, "SCD")
        out_a, out_b = pin_net(text, a, "Q"), pin_net(text, b, "Q")
        text = set_pin(text, a, "SCD", scan_b)
        text = set_pin(text, b, "SCD", scan_a)
        text = set_pin(text, after_a, "SCD", out_b)
        text = set_pin(text, after_b, "SCD", out_a)
        print(f"fault: {a} and {b} ({chain['name']} flops {position[first]} and {position[second]}) swapped")
    with open(path, "w") as stream:
        stream.write(text)


def run(command, log_path, limit):
    """Exit status and seconds; a time-out ends the script with an error."""
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
    return result.returncode, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--description", required=True, help="scan description (JSON)")
    parser.add_argument("--work", required=True, help="folder for models, generated include, build and logs")
    parser.add_argument("--build", required=True,
                        help="simulator build command, with the work folder on the include path; sources are appended")
    parser.add_argument("--run", required=True, help="command that runs the built bench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=["open", "swap"], help="simulate a broken copy of the netlist")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.description) as stream:
        description = json.load(stream)

    netlist = args.netlist
    if args.fault:
        netlist = os.path.join(args.work, f"netlist_{args.fault}.v")
        break_netlist(args.netlist, description, args.fault, netlist)

    # Standard cells from their Liberty functions; the clock gate comes from the bench folder
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    cells = os.path.join(args.work, "cells.v")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {os.path.join(platform, CELL_LIBRARY)}; "
                    f"write_verilog -noattr {cells}"], check=True)
    write_chains(description, os.path.join(args.work, "scan_chains.svh"))

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sources = [os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]
    sources += [os.path.join(kit, "sg13g2_sram", "verilog", m + ".v") for m in MEMORIES]
    sources += [cells, os.path.join(BENCH, "clock_gate_cells.sv"), netlist, os.path.join(BENCH, "scan_shift_tb.sv")]
    build_log = os.path.join(args.work, "build.log")
    status, build_time = run(shlex.split(args.build) + sources, build_log, 3600)
    if status:
        with open(build_log) as log:
            print("".join(log.readlines()[-20:]), end="")
        print(f"scan shift simulation: the bench did not build ({build_time:.0f} s)")
        return 1

    log_path = os.path.join(args.work, "simulation.log")
    status, run_time = run(shlex.split(args.run) + [f"+seed={args.seed}"], log_path, 600)
    with open(log_path) as log:
        report = [line.rstrip() for line in log if line.startswith(("chain", "capture", "bits", "scan shift"))]
    print("\n".join(report[-16:]))
    passed = status == 0 and "scan shift simulation passed" in report
    print(f"scan shift simulation {'passed' if passed else 'FAILED'}"
          + (f" on the {args.fault} fault" if args.fault else "")
          + f": build {build_time:.0f} s, run {run_time:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
