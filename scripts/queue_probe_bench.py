#!/usr/bin/env python3
"""The testbench's runs on the RTL with the event queue probe, which the sign-off's bench leaves out."""

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
PROBE = os.path.join(ROOT, "tests", "queue", "queue_probe.sv")
PROBE_LINE = "INFO queue probe on"


def kit_models(macros):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(kit, "sg13g2_sram", "verilog", macro + ".v") for macro in macros]
    return models


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_one(command, plusargs, period_ns, log_path, timeout):
    started = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command) + plusargs.split() + [f"+period_ns={period_ns}"],
                                    cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    seconds = time.time() - started
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failed = [line for line in lines if line.startswith("ERROR") or "%Error" in line or "BENCH FAIL" in line]
    passed = (status == 0 and verdicts == ["BENCH PASS"] and not failed
              and any(line.startswith(PROBE_LINE) for line in lines))
    return passed, status, seconds, failed, verdicts[-1] if verdicts else "no verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the build, the file list and the logs")
    parser.add_argument("--build", required=True, help="build command; the file list is appended")
    parser.add_argument("--run", required=True, help="command that runs the built bench; plusargs are appended")
    parser.add_argument("--only", default="", help="runs whose name contains this text")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--design", default="design.json", help="design description, from the project root")
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as stream:
        design = json.load(stream)
    os.makedirs(args.work, exist_ok=True)

    design_files = [os.path.join(ROOT, name) for name in design["files"]]
    bench_files = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    files = kit_models(design["macros"]) + design_files + bench_files + [PROBE]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        print("\n".join(f"missing: {name}" for name in missing))
        print("queue probe bench FAILED: missing sources")
        return 1
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(name) for name in files) + "\n")

    build_log = os.path.join(args.work, "build.log")
    with open(build_log, "w") as log:
        status = subprocess.run(shlex.split(args.build) + ["-f", file_list], cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(build_log) as log:
            print("".join(log.readlines()[-20:]))
        print(f"queue probe bench FAILED: build exit {status}")
        return 1

    period_ns = design["clocks"][0]["period_ns"]
    runs = [plusargs for plusargs in design["bench"]["plusargs"] if args.only in run_name(plusargs)]
    if not runs:
        print(f"queue probe bench FAILED: no run matches '{args.only}'")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {plusargs: pool.submit(run_one, args.run, plusargs, period_ns,
                                         os.path.join(args.work, f"run.{run_name(plusargs)}.log"), args.timeout)
                   for plusargs in runs}
    all_passed = True
    for plusargs, future in results.items():
        passed, status, seconds, failed, last = future.result()
        all_passed = all_passed and passed
        print(f"{'PASS' if passed else 'FAIL'}  {run_name(plusargs)}: exit {status}, {seconds:.1f} s, {last}")
        for line in failed[:10]:
            print(f"        {line}")
    print(f"queue probe bench {'passed' if all_passed else 'FAILED'}: {len(runs)} runs")
    return 0 if all_passed else 1


if __name__ == "__main__":
    sys.exit(main())
