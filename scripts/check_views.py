#!/usr/bin/env python3
"""Loads every hand-off view in the tool that consumes it and compares the timing models with the
flat sign-off. Prints a PASS or FAIL line for each check."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

# Camera inputs must match the flat timing, since neither side shares a clock path with the board.
# Host outputs launch on core_clk and are timed against host_clk, which the chip forwards from
# core_clk, so the flat timing credits the clock path that the two share inside the chip (its
# reconvergence pessimism, 0.29 ns on host_valid at the slow corner). The model cannot, so a host
# output may read up to 0.3 ns worse there, and never better.
CAMERA_TOLERANCE = 0.010
HOST_OPTIMISM = 0.010
HOST_PESSIMISM = 0.300

# Warnings that a session may print: the bond pad has a layout view and no timing view
ALLOWED_WARNINGS = [r"\[WARNING ORD-2011\] LEF master bondpad_70x70 has no liberty cell"]

results = []


def result(passed, name, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def session(command, script, log, environment, limit=900, allowed=()):
    """Runs a tool session; returns its log text, or None when it failed, crashed or timed out."""
    started = time.time()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(command) + [script], stdout=stream, stderr=subprocess.STDOUT,
                                    env={**os.environ, **environment}, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    with open(log) as stream:
        text = stream.read()
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if "CHECK SESSION END" not in text:
        problems.append("no end marker")
    errors = [line for line in text.splitlines() if "[ERROR" in line or line.startswith("Error")]
    warnings = [line for line in text.splitlines() if "[WARNING" in line
                and not any(re.search(pattern, line) for pattern in ALLOWED_WARNINGS + list(allowed))]
    problems += errors[:3] + warnings[:3]
    if len(warnings) > 3:
        problems.append(f"{len(warnings)} warnings in all")
    return text, problems, time.time() - started


def ports_of(netlist):
    with open(netlist) as stream:
        text = stream.read()
    declared = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M)
    ports = {}
    for direction, high, low, name in declared:
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports, declared


def unwired_nets(def_path):
    """Signal nets of a DEF without any wire, and the count of all signal nets. The nets from a
    signal port to its pad and bond pad are special nets there."""
    unwired = set()
    count = 0
    section = None
    name = None
    with open(def_path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith(("SPECIALNETS ", "NETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END ") and stripped[4:] == section:
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                wired = False
                signal = True
            if re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)\b", stripped) or stripped.startswith("NEW "):
                wired = True
            if re.search(r"\+ USE (POWER|GROUND)\b", stripped):
                signal = False
            if name is not None and stripped.endswith(";"):
                if signal:
                    count += 1
                    if not wired:
                        unwired.add(name.replace("\\", ""))
                name = None
    return unwired, count


def die_of(def_path):
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                return (values[2] - values[0]) / units, (values[3] - values[1]) / units
    raise SystemExit(f"{def_path}: no DIEAREA")


def flat_slacks(table):
    """Worst flat setup and hold slack of every port, from the timing run's table."""
    slacks = {}
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            kind = "setup" if fields[1] == "max" else "hold"
            for point in (fields[5], fields[6]):
                if "/" not in point:
                    key = (point, kind)
                    slacks[key] = min(slacks.get(key, float("inf")), float(fields[4]))
    return slacks


def broken_model(model, path, port):
    """A copy of a model with the setup arc of one input taken out."""
    with open(model) as stream:
        text = stream.read()
    start = text.index(f'pin("{port}")')
    arc = text.index("timing_type : setup_rising;", start)
    group = text.rindex("timing() {", start, arc)
    depth = 0
    for end in range(group, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0 and text[end] == "}":
            break
    with open(path, "w") as stream:
        stream.write(text[:group] + text[end + 1:])
    print(f"fault: the setup arc of {port} taken out of a copy of {model}")


def broken_copy(source, path, start, end, what):
    """A copy of a text file with the lines from the first match of start to the next match of end
    taken out."""
    with open(source) as stream:
        lines = stream.readlines()
    first = next(index for index, line in enumerate(lines) if re.search(start, line))
    last = next(index for index in range(first, len(lines)) if re.search(end, lines[index]))
    with open(path, "w") as stream:
        stream.writelines(lines[:first] + lines[last + 1:])
    print(f"fault: {what} taken out of a copy of {source}")
    return path


def open_output_copy(source, path):
    """A copy of a netlist with the output of the first inverter outside the spare islands on no net."""
    with open(source) as stream:
        text = stream.read()
    for cell in re.finditer(r"^ sg13g2_inv_\d+ (\S+) \((.*?)\);", text, re.M | re.S):
        name = cell.group(1).replace("\\", "")
        output = re.search(r"\.Y\([^()]+\)", cell.group(2))
        if name.startswith("spare_") or not output:
            continue
        start = cell.start(2) + output.start()
        with open(path, "w") as stream:
            stream.write(text[:start] + ".Y()" + text[cell.start(2) + output.end():])
        print(f"fault: the output of {name} taken off its net in a copy of {source}")
        return path
    raise SystemExit(f"no inverter with a connected output in {source}")


# What each fault breaks, and the checks that run on it
FAULTS = {"arc": "models", "spef": "netlists", "lef": "lef", "sdc": "netlists", "open": "netlists", "manifest": "manifest",
          "gds": "gds"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts' logs")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that the run judged")
    parser.add_argument("--gds", dest="gds_path", default="build/kirkconnel/final/kirkconnel.gds",
                        help="the GDS that the run judged, as its report names it")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--session", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--python", required=True, help="a Python with KLayout's module")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="check a broken copy of one view: a slow model without one arc, the slow SPEF without "
                             "one net, the LEF without one pin, the func SDC without the tap_tdo setup budget, the "
                             "netlist with one inverter's output on no net, a "
                             "manifest with one digest changed, or the flow's GDS from before the density fill")
    parser.add_argument("--unfilled-gds", help="the flow's GDS from before the density fill, for the gds fault")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    views = args.views
    slow = args.corners[0]
    with open(os.path.join(args.run, "report.json")) as stream:
        report = json.load(stream)
    checks = lambda name: args.fault is None or FAULTS[args.fault] == name
    width, height = die_of(args.def_path)
    ports, declared = ports_of(os.path.join(views, "kirkconnel.v"))

    # Manifest: every file as listed
    if checks("manifest"):
        with open(os.path.join(views, "manifest.json")) as stream:
            manifest = json.load(stream)
        if args.fault == "manifest":
            manifest["files"][0]["sha256"] = manifest["files"][0]["sha256"][::-1]
            print(f"fault: the digest of {manifest['files'][0]['file']} reversed in a copy of the manifest")
        wrong = [entry["file"] for entry in manifest["files"]
                 if not os.path.isfile(os.path.join(views, entry["file"]))
                 or os.path.getsize(os.path.join(views, entry["file"])) != entry["bytes"]
                 or digest(os.path.join(views, entry["file"])) != entry["sha256"]]
        result(not wrong, "manifest", f"{len(manifest['files'])} files, commit {manifest['commit'][:12]}"
               + (f", differing: {', '.join(wrong)}" if wrong else ", sizes and SHA-256 as listed"))

    # GDS in KLayout
    if checks("gds"):
        gds = os.path.join(views, "kirkconnel.gds")
        if args.fault == "gds":
            gds = args.unfilled_gds
            print(f"fault: {gds} checked in place of the hand-off GDS")
        code = ("import klayout.db as db, sys\nlayout = db.Layout()\nlayout.read(sys.argv[1])\n"
                "tops = layout.top_cells()\nbox = tops[0].dbbox()\n"
                "print('GDS', len(tops), tops[0].name, box.left, box.bottom, box.right, box.top, layout.cells())\n")
        try:
            output = subprocess.run(shlex.split(args.python) + ["-c", code, gds], capture_output=True, text=True,
                                    timeout=600).stdout
            fields = output.split()
            top_ok = fields[:3] == ["GDS", "1", "kirkconnel_chip"]
            box = [float(value) for value in fields[3:7]]
            judged = report["inputs"].get(args.gds_path) == digest(gds)
            result(top_ok and box == [0.0, 0.0, width, height] and judged, "GDS",
                   f"top cell {fields[2]}, {fields[7]} cells, extent {box[2]:g} x {box[3]:g} um against a die of "
                   f"{width:g} x {height:g}, {'the' if judged else 'not the'} file the sign-off judged")
        except (IndexError, ValueError, subprocess.TimeoutExpired) as error:
            result(False, "GDS", f"KLayout did not read it ({error})")

    # LEF abstract in OpenROAD
    if checks("lef"):
        lef = os.path.join(views, "kirkconnel.lef")
        if args.fault == "lef":
            lef = broken_copy(lef, os.path.join(args.work, "kirkconnel_broken.lef"), r"^  PIN tap_tdo$", r"^  END tap_tdo$", "the pin tap_tdo")
        text, problems, seconds = session(args.session, "flow/views/check_abstract.tcl",
                                          os.path.join(args.work, "lef.log"), {"LEF_FILE": lef})
        macro = re.search(r"^MACRO kirkconnel_chip (\S+) ([\d.]+) ([\d.]+)", text, re.M)
        pins = {name: (io, use, shapes.split()) for name, io, use, shapes in
                re.findall(r"^PIN (\S+) (\S+) (\S+) ?(.*)$", text, re.M)}
        obstructions = dict(re.findall(r"^OBS (\S+) (\d+)", text, re.M))
        expected = {name: (direction.upper(), "SIGNAL") for name, direction in ports.items()}
        expected.update({"VDD": ("INPUT", "POWER"), "IOVDD": ("INPUT", "POWER"),
                         "VSS": ("INPUT", "GROUND"), "IOVSS": ("INPUT", "GROUND")})
        shapes = [shape for io, use, found in pins.values() for shape in found]
        if not macro or macro.group(1) != "BLOCK" or (float(macro.group(2)), float(macro.group(3))) != (width, height):
            problems.append(f"macro {macro.groups() if macro else 'missing'}, die {width} x {height}")
        if {name: value[:2] for name, value in pins.items()} != expected:
            problems.append("pins differ from the netlist's ports and the four supplies")
        if len(shapes) != 72 or set(shape.split(":")[1] for shape in shapes) != {"70x70"}:
            problems.append(f"{len(shapes)} pin shapes, sizes {sorted(set(shapes))[:3]}")
        if not all(layer in obstructions for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")):
            problems.append(f"obstructions only on {', '.join(obstructions)}")
        result(not problems, "LEF", f"{len(pins)} pins ({len(ports)} signals and four supplies) on {len(shapes)} bond pads, "
               f"obstructions on {', '.join(obstructions)}, {seconds:.0f} s" + (": " + "; ".join(problems) if problems else ""))

    # Netlists, parasitics and mode constraints in OpenROAD, timed as the sign-off timed them
    unwired, net_count = unwired_nets(args.def_path)
    with open(os.path.join(views, "kirkconnel.v")) as stream:
        instances = len(re.findall(r"^ (?:sg13g2_|RM_IHPSG13_)\w+ ", stream.read(), re.M))
    runs = [(corner, "func") for corner in args.corners] + [(slow, mode) for mode in args.modes if mode != "func"]
    if not checks("netlists"):
        runs = []
    elif args.fault:
        runs = [(slow, "func")]
    for corner, mode in runs:
        spef = os.path.join(views, f"kirkconnel_{corner}.spef")
        sdc = os.path.join(views, f"kirkconnel_{mode}.sdc")
        if args.fault == "spef":
            spef = broken_copy(spef, os.path.join(args.work, "kirkconnel_broken.spef"), r"^\*D_NET ", r"^\*END",
                               "the first net's parasitics")
        if args.fault == "sdc":
            sdc = broken_copy(sdc, os.path.join(args.work, "kirkconnel_broken.sdc"), r"set_output_delay .* -max .*tap_tdo",
                              r"set_output_delay .* -max .*tap_tdo", "the setup budget of tap_tdo")
        netlist = os.path.join(views, "kirkconnel.v")
        if args.fault == "open":
            netlist = open_output_copy(netlist, os.path.join(args.work, "kirkconnel_broken.v"))
        environment = {"CORNER": corner, "NETLIST_FILE": netlist,
                       "SPEF_FILE": spef, "SDC_FILE": sdc, "THREADS": args.threads}
        text, problems, seconds = session(args.session, "flow/views/check_netlist.tcl",
                                          os.path.join(args.work, f"netlist.{mode}.{corner}.log"), environment)
        linked = re.search(r"^LINKED (\d+) instances, (\d+) ports", text, re.M)
        if not linked or int(linked.group(1)) != instances or int(linked.group(2)) != len(ports):
            problems.append(f"linked {linked.groups() if linked else 'nothing'}, {instances} instances and "
                            f"{len(ports)} ports in the file")
        if mode == "func":
            missing = {net.replace("\\", "") for net in re.findall(r"^UNANNOTATED \S+ (\S+)", text, re.M)}
            partial = re.search(r"Found (\d+) partially unannotated drivers", text)
            wired = sorted(missing - unwired)
            if wired or not partial or partial.group(1) != "0":
                problems.append(f"nets with wire but no parasitics: {', '.join(wired[:3]) or 'none'}, "
                                f"partially annotated: {partial.group(1) if partial else 'not reported'}")
            # Only spare gates may have an output on no net
            open_outputs = [pin.replace("\\", "") for pin in re.findall(r"^UNCONNECTED (\S+)", text, re.M)]
            stray = [pin for pin in open_outputs if not pin.startswith("spare_")]
            if stray:
                problems.append(f"outputs on no net outside the spare islands: {', '.join(stray[:3])}")
            result(not problems, f"netlist and SPEF {corner}",
                   f"linked {instances} instances, {net_count - len(missing)} of {net_count} nets annotated, "
                   f"{len(missing & unwired)} without wire in the DEF (each from a signal port to its pad and bond pad) "
                   f"left out, {len(open_outputs) - len(stray)} spare gate outputs on no net, {seconds:.0f} s" + (": " + "; ".join(problems) if problems else ""))
            problems = []
        worst = re.search(r"^WORST setup (\S+) hold (\S+)", text, re.M)
        signed = (report["figures"].get(f"setup_slack_{mode}_{corner}_ns"), report["figures"].get(f"hold_slack_{mode}_{corner}_ns"))
        if not worst or None in signed:
            problems.append("no worst slack to compare")
            figures = ""
        else:
            now = (float(worst.group(1)), float(worst.group(2)))
            figures = f"setup {now[0]:.4f} ns, hold {now[1]:.4f} ns"
            if max(abs(now[0] - signed[0]), abs(now[1] - signed[1])) > 0.001:
                problems.append(f"{figures}, where the sign-off read setup {signed[0]:.4f} and hold {signed[1]:.4f}")
        result(not problems, f"SDC {mode} at {corner}", f"with the netlist and SPEF: {figures}, as at sign-off"
               if not problems else "; ".join(problems))

    # The kit's cell Liberty has no supply pins, so the netlist with supplies links against the LEF views alone
    if checks("netlists") and not args.fault:
        text, problems, seconds = session(args.session, "flow/views/check_netlist.tcl", os.path.join(args.work, "netlist.power.log"),
                                          {"NETLIST_FILE": os.path.join(views, "kirkconnel_pg.v"), "THREADS": args.threads},
                                          allowed=[r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell"])
        linked = re.search(r"^LINKED (\d+) instances, (\d+) ports", text, re.M)
        if not linked or int(linked.group(1)) != instances:
            problems.append(f"linked {linked.groups() if linked else 'nothing'}")
        result(not problems, "netlist with supplies", f"linked to the LEF views, {linked.group(1) if linked else 0} instances and "
               f"{linked.group(2) if linked else 0} ports, {seconds:.0f} s" + (": " + "; ".join(problems) if problems else ""))

    # Timing models inside a board netlist, against the flat sign-off
    board = os.path.join(args.work, "board.v")
    with open(board, "w") as stream:
        names = [name for direction, high, low, name in declared]
        stream.write("// Generated by scripts/check_views.py: the chip's model alone on a board\n")
        stream.write("module kirkconnel_board (" + ", ".join(names) + ");\n")
        for direction, high, low, name in declared:
            stream.write(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};\n")
        stream.write("  kirkconnel_chip u_chip (" + ", ".join(f".{name}({name})" for name in names) + ");\nendmodule\n")
    comparison = []
    for corner in args.corners if checks("models") else []:
        model = os.path.join(views, f"kirkconnel_{corner}.lib")
        if args.fault == "arc" and corner == slow:
            broken = os.path.join(args.work, f"kirkconnel_{corner}_broken.lib")
            broken_model(model, broken, "cam_data[3]")
            model = broken
        text, problems, seconds = session(args.session, "flow/views/check_model.tcl", os.path.join(args.work, f"model.{corner}.log"),
                                          {"CORNER": corner, "LEF_FILE": os.path.join(views, "kirkconnel.lef"),
                                           "MODEL_FILE": model, "BOARD_FILE": board})
        flat = flat_slacks(os.path.join(args.run, "timing", "func", corner, "sta.tsv"))
        measured = {name: (setup, hold) for name, setup, hold in re.findall(r"^PORT (\S+) (\S+) (\S+)$", text, re.M)}
        wanted = [name for name in ports if re.match(r"cam_(data|fval|lval|dval)|host_(data|valid)", name)]
        spread = {"cam": [], "host": []}
        for name in wanted:
            side = "cam" if name.startswith("cam") else "host"
            for kind, value in zip(("setup", "hold"), measured.get(name, ("none", "none"))):
                if value == "none" or (name, kind) not in flat:
                    problems.append(f"{name} {kind}: {'no path in the model' if value == 'none' else 'no flat figure'}")
                    continue
                difference = float(value) - flat[(name, kind)]
                spread[side].append(difference)
                low, high = ((-CAMERA_TOLERANCE, CAMERA_TOLERANCE) if side == "cam" else (-HOST_PESSIMISM, HOST_OPTIMISM))
                if not low <= difference <= high:
                    problems.append(f"{name} {kind}: model {float(value):.4f}, flat {flat[(name, kind)]:.4f}")
                comparison.append([corner, name, kind, f"{flat[(name, kind)]:.4f}", f"{float(value):.4f}", f"{difference:+.4f}"])
        ranges = ", ".join(f"{label} {min(values):+.4f} to {max(values):+.4f} ns" for label, values in
                           (("camera inputs", spread["cam"]), ("host outputs", spread["host"])) if values)
        result(not problems, f"model {corner}", f"{len(wanted)} ports against the flat sign-off, model minus flat: "
               f"{ranges}, {seconds:.0f} s" + (": " + "; ".join(problems[:4]) if problems else ""))

    with open(os.path.join(args.work, "comparison.tsv"), "w") as stream:
        stream.write("corner\tport\tcheck\tflat_ns\tmodel_ns\tmodel_minus_flat_ns\n")
        for row in comparison:
            stream.write("\t".join(row) + "\n")

    passed = sum(results)
    print(f"views check: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
