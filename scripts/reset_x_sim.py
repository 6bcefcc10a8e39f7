#!/usr/bin/env python3
"""Four-state reset simulation of the RTL or a netlist: no output pin may be unknown after reset."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
BENCH = os.path.join(ROOT, "tests", "reset", "reset_x_tb.sv")
PASS_LINE = "reset X check passed"
HOST_REGISTERS = ["host_clk", "host_valid", "host_data"]


def kit_models(macros):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(kit, "sg13g2_sram", "verilog", macro + ".v") for macro in macros]
    return models


def unreset_copy(source, register, path):
    """A copy of host_if with the reset assignment of one output register taken out."""
    with open(source) as stream:
        text = stream.read()
    reset_branch = re.search(r"if \(host_rst\) begin\n(.*?)\n\s*end else begin", text, re.S)
    if not reset_branch:
        raise SystemExit(f"no reset branch in {source}")
    body = reset_branch.group(1)
    line = re.search(r"^\s*" + register + r"\s*<=.*\n", body + "\n", re.M)
    if not line:
        raise SystemExit(f"{register} is not reset in {source}")
    text = text[:reset_branch.start(1)] + body.replace(line.group(0).rstrip("\n"), "", 1) \
        + text[reset_branch.end(1):]
    with open(path, "w") as stream:
        stream.write(text)
    print(f"fault: {register} left without reset in a copy of host_if")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="flat netlist of kirkconnel_chip; the RTL of design.json without it")
    parser.add_argument("--work", required=True, help="folder for the file list and logs")
    parser.add_argument("--simulate", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--fault", choices=HOST_REGISTERS, help="RTL only: leave this host register without reset")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    os.makedirs(args.work, exist_ok=True)

    if args.netlist:
        if args.fault:
            raise SystemExit("--fault applies to the RTL only")
        if not os.path.isfile(args.netlist):
            print(f"reset X simulation FAILED: no netlist {args.netlist}")
            return 1
        design_files = [os.path.abspath(args.netlist)]
        subject = args.netlist
    else:
        design_files = [os.path.join(ROOT, name) for name in design["files"]]
        subject = "the RTL"
        if args.fault:
            faulty = os.path.join(args.work, "host_if.sv")
            unreset_copy(os.path.join(ROOT, "rtl", "host_if.sv"), args.fault, faulty)
            design_files = [faulty if name.endswith("/rtl/host_if.sv") else name for name in design_files]
            subject += f" with {args.fault} not reset"

    files = kit_models(design["macros"]) + design_files + [BENCH]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        print("\n".join(f"missing: {name}" for name in missing))
        print("reset X simulation FAILED: missing sources")
        return 1
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(name) for name in files) + "\n")

    log_path = os.path.join(args.work, "simulation.log")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.simulate) + ["-f", file_list], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    seconds = time.time() - started

    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    report = [line for line in lines if re.search(r"error|fatal|reset X check", line, re.I)]
    print("\n".join(report[-14:]))
    passed = status == 0 and any(PASS_LINE in line for line in lines)
    if not report:
        print("\n".join(lines[-10:]))
    print(f"reset X simulation {'passed' if passed else 'FAILED'} on {subject}: exit {status}, {seconds:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
