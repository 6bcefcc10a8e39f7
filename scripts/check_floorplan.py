#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan, scan and spare-cell targets."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 52.0
UTILIZATION_MARGIN = 2.0
CHAINS = 8
CHAIN_BALANCE = 0.02
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
REPEATERS = re.compile(r"^sg13g2_(buf|dlygate|inv)")

CAMERA = ["cam_clk"] + [f"cam_data[{i}]" for i in range(15, -1, -1)] + ["cam_fval", "cam_lval", "cam_dval"]
HOST = ["host_clk"] + [f"host_data[{i}]" for i in range(15, -1, -1)] + ["host_valid", "host_ready"]
SIDES = {
    "south": CAMERA + HOST,
    "north": ["core_clk", "rst_n", "scan_en", "test_mode"],
    "east": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"],
    "west": ["tap_tck", "tap_tms", "tap_tdi", "tap_tdo", "tap_trst_n"],
}
SUPPLIES = {
    "sg13g2_IOPadVdd": {"south": 1, "north": 3, "east": 1, "west": 1},
    "sg13g2_IOPadVss": {"south": 1, "north": 3, "east": 1, "west": 1},
    "sg13g2_IOPadIOVdd": {"south": 3, "north": 1, "east": 0, "west": 0},
    "sg13g2_IOPadIOVss": {"south": 3, "north": 1, "east": 0, "west": 0},
}
NORTH_ROW = ["bg0", "bg1", "bg2", "bg3", "deque"]
SOUTH_ROW = ["mask0", "mask1", "contour0", "contour1", "event"]

# Spare-cell islands (spare_<N>_<role>)
SPARE = re.compile(r"^spare_(\d+)_")
SPARE_FLOP = "sg13g2_sdfrbpq_1"
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
ISLAND = {
    "sg13g2_inv_2": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
    "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1, "sg13g2_buf_4": 1, SPARE_FLOP: 2, "sg13g2_tielo": 2, "sg13g2_tiehi": 2,
}
TIE_FANOUT = 8
SPARE_REACH = 250.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_pins(path):
    """CLASS and signal pin directions of each macro of a LEF."""
    cells = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                cells[macro] = {"class": "", "inputs": [], "outputs": []}
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin is None and words[0] == "CLASS":
                cells[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and words[1] == pin:
                if use == "SIGNAL" and direction in ("INPUT", "OUTPUT"):
                    cells[macro]["inputs" if direction == "INPUT" else "outputs"].append(pin)
                pin = None
    return cells


def def_statements(path, section):
    """Yields the statements of one DEF section, each joined onto one line."""
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if line.startswith(section + " "):
                inside = True
                continue
            if inside and line.startswith("END " + section):
                return
            if not inside:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, def_path, sizes):
        self.path = def_path
        self.units = 1000.0
        self.rows = []
        with open(def_path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) / self.units for w in words if re.fullmatch(r"-?\d+", w)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    x, y, count = float(words[3]), float(words[4]), int(words[7])
                    step = float(words[11])
                    self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                elif words[0] == "COMPONENTS":
                    break

        self.components = {}
        for statement in def_statements(def_path, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+)(.*)", statement)
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                x, y = float(place.group(2)) / self.units, float(place.group(3)) / self.units
                orient, status = place.group(4), place.group(1)
            else:
                x = y = None
                orient, status = None, "UNPLACED"
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            self.components[name] = {"master": master, "x": x, "y": y, "orient": orient, "status": status,
                                     "width": width, "height": height}

        self.blockages = []
        for statement in def_statements(def_path, "BLOCKAGES"):
            if statement.startswith("- PLACEMENT") and "SOFT" not in statement and "PARTIAL" not in statement:
                numbers = [float(n) / self.units for n in re.findall(r"-?\d+", statement.split("RECT")[1])]
                self.blockages.append(tuple(numbers[:4]))

        self.nets = {}
        self.pin_net = {}
        for section in ("NETS", "SPECIALNETS"):
            for statement in def_statements(def_path, section):
                match = re.match(r"- (\S+)", statement)
                net = unescape(match.group(1))
                pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])]
                pins = [(inst, pin) for inst, pin in pins if inst == "PIN" or inst in self.components]
                self.nets.setdefault(net, []).extend(pins)
                for pin in pins:
                    self.pin_net[pin] = net

        core_rows = [row for row in self.rows]
        self.core = (min(r[0] for r in core_rows), min(r[1] for r in core_rows),
                     max(r[2] for r in core_rows), max(r[1] for r in core_rows))

    def box(self, name):
        c = self.components[name]
        return (c["x"], c["y"], c["x"] + c["width"], c["y"] + c["height"])


def overlaps(a, b, tolerance=0.01):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def memory_role(name):
    for pattern, role in ((r"g_bg\[(\d)\]", "bg"), (r"g_mask\[(\d)\]", "mask"), (r"g_contour\[(\d)\]", "contour")):
        match = re.search(pattern, name)
        if match:
            return role + match.group(1)
    for role in ("deque", "event"):
        if f"u_{role}." in name:
            return role
    return None


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed += 1


def check_utilization(layout, report, macros, row_height):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    cells = 0.0
    for name, c in layout.components.items():
        if c["x"] is None or c["master"].startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            continue
        if c["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cells += c["width"] * c["height"]
    utilization = 100.0 * cells / core_area
    macro_area = sum(layout.components[m]["width"] * layout.components[m]["height"] for m in macros.values())
    spare_area = sum(c["width"] * c["height"] for name, c in layout.components.items()
                     if SPARE.match(name) and c["x"] is not None)
    without = 100.0 * (cells - spare_area) / core_area
    report.item(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_MARGIN, "utilization",
                f"{utilization:.1f}% of the {core_area / 1e6:.3f} mm2 core by cells and macros "
                f"(macros {macro_area / 1e6:.3f} mm2, spare cells {spare_area:.0f} um2, {without:.1f}% without them), "
                f"target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_MARGIN:.0f}")


def check_macros(layout, report, macros, halo):
    core = layout.core
    missing = [role for role in NORTH_ROW + SOUTH_ROW if role not in macros]
    report.item(not missing, "macros_found", f"{len(macros)} memories found by master"
                + (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        return

    wrong = []
    for role in NORTH_ROW:
        c = layout.components[macros[role]]
        if c["orient"] != "N" or abs(c["y"] + c["height"] - (core[3] + 3.78)) > 4.0:
            wrong.append(f"{role} {c['orient']} at y {c['y']:.2f}")
    for role in SOUTH_ROW:
        c = layout.components[macros[role]]
        if c["orient"] != "FS" or abs(c["y"] - core[1]) > 0.01:
            wrong.append(f"{role} {c['orient']} at y {c['y']:.2f}")
    report.item(not wrong, "orientation", "north row R0 against the top edge, south row MX against the bottom edge"
                + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    order = []
    for row in (NORTH_ROW, SOUTH_ROW):
        xs = [layout.components[macros[role]]["x"] for role in row]
        if xs != sorted(xs):
            order.append(" ".join(row))
    report.item(not order, "row_order", "west to east: " + " | ".join(" ".join(r) for r in (NORTH_ROW, SOUTH_ROW))
                + (f"; out of order: {'; '.join(order)}" if order else ""))

    boxes = {role: layout.box(macros[role]) for role in macros}
    inside = all(b[0] >= core[0] - 0.01 and b[2] <= core[2] + 0.01 for b in boxes.values())
    roles = list(boxes)
    narrow = []
    for i, a in enumerate(roles):
        for b in roles[i + 1:]:
            grown = (boxes[a][0] - 2 * halo, boxes[a][1] - 2 * halo, boxes[a][2] + 2 * halo, boxes[a][3] + 2 * halo)
            if overlaps(grown, boxes[b]):
                narrow.append(f"{a}-{b}")
    report.item(inside and not narrow, "channels",
                f"macros inside the core and at least {2 * halo:.0f} um apart"
                + (f"; too close: {' '.join(narrow)}" if narrow else ""))

    # Cells count once legalized into rows; global placement may still leave a few over the
    # halos' blockages, and legalization moves them out since no row lies there.
    row_ys = {round(row[1], 3) for row in layout.rows}
    movable = [(name, c) for name, c in layout.components.items()
               if c["x"] is not None and name not in macros.values()
               and not c["master"].startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad"))]
    legal = all(round(c["y"], 3) in row_ys for _, c in movable)
    intruders = []
    for name, c in movable:
        cell = (c["x"], c["y"], c["x"] + c["width"], c["y"] + c["height"])
        for role, b in boxes.items():
            if overlaps(cell, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)):
                intruders.append(f"{name} in {role}")
                break
    if not legal:
        print(f"note: cells are not legalized yet, so only rows and blockages are held to the halos "
              f"({len(intruders)} cells still overlap them)")
        intruders = []

    unblocked = []
    for role, b in boxes.items():
        keep_out = (max(b[0] - halo, core[0]), max(b[1] - halo, core[1]), min(b[2] + halo, core[2]),
                    min(b[3] + halo, core[3] + 3.78))
        if not any(k[0] <= keep_out[0] + 0.01 and k[1] <= keep_out[1] + 0.01 and k[2] >= keep_out[2] - 0.01
                   and k[3] >= keep_out[3] - 0.01 for k in layout.blockages):
            unblocked.append(role)
    rows_in = 0
    for row in layout.rows:
        box = (row[0], row[1], row[2], row[1] + 3.78)
        for b in boxes.values():
            if overlaps(box, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)):
                rows_in += 1
                break
    report.item(not intruders and rows_in == 0 and not unblocked, "halos",
                f"a hard placement blockage, no row and no legal cell within {halo:.0f} um of each macro"
                + (f"; no blockage over the halo of {' '.join(unblocked)}" if unblocked else "")
                + (f"; {len(intruders)} cells inside, such as {intruders[0]}" if intruders else "")
                + (f"; {rows_in} rows inside" if rows_in else ""))


def check_pads(layout, report, macros):
    die = layout.die
    pad_of_port = {}
    for (inst, pin), net in layout.pin_net.items():
        if inst == "PIN":
            continue
    for net, pins in layout.nets.items():
        ports = [pin for inst, pin in pins if inst == "PIN"]
        pads = [inst for inst, pin in pins if inst in layout.components
                and layout.components[inst]["master"].startswith("sg13g2_IOPad")]
        for port in ports:
            if pads:
                pad_of_port[port] = pads[0]

    def side(inst):
        c = layout.components[inst]
        cx, cy = c["x"] + c["width"] / 2, c["y"] + c["height"] / 2
        distances = {"south": cy - die[1], "north": die[3] - cy, "west": cx - die[0], "east": die[2] - cx}
        return min(distances, key=distances.get)

    def position(inst):
        c = layout.components[inst]
        return c["x"] if side(inst) in ("south", "north") else c["y"]

    for edge, ports in SIDES.items():
        absent = [p for p in ports if p not in pad_of_port]
        misplaced = [p for p in ports if p in pad_of_port and side(pad_of_port[p]) != edge]
        report.item(not absent and not misplaced, f"pins_{edge}", f"{len(ports)} signal pads on the {edge} edge"
                    + (f"; no pad for {' '.join(absent)}" if absent else "")
                    + (f"; elsewhere: {' '.join(misplaced)}" if misplaced else ""))

    south = [p for p in SIDES["south"] if p in pad_of_port]
    xs = [position(pad_of_port[p]) for p in south]
    camera_end = max(position(pad_of_port[p]) for p in CAMERA if p in pad_of_port)
    host_start = min(position(pad_of_port[p]) for p in HOST if p in pad_of_port)
    report.item(xs == sorted(xs) and camera_end < host_start, "board_order",
                "camera then host pads west to east in board order on the south edge")

    tck, tdo = position(pad_of_port["tap_tck"]), position(pad_of_port["tap_tdo"])
    report.item(abs(tck - tdo) <= 80.0 + 0.01, "tdo_beside_tck", f"tap_tck and tap_tdo pads {abs(tck - tdo):.0f} um apart")

    if "bg1" in macros and "bg2" in macros:
        left = layout.box(macros["bg1"])[2]
        right = layout.box(macros["bg2"])[0]
        clock = layout.components[pad_of_port["core_clk"]]
        centre = clock["x"] + clock["width"] / 2
        report.item(left <= centre <= right, "clock_channel",
                    f"core_clk pad centre at x {centre:.1f} over the channel {left:.1f} to {right:.1f}")

    counts = defaultdict(lambda: defaultdict(int))
    for name, c in layout.components.items():
        if c["master"] in SUPPLIES and c["x"] is not None:
            counts[c["master"]][side(name)] += 1
    wrong = []
    for master, expected in SUPPLIES.items():
        for edge, number in expected.items():
            if counts[master][edge] != number:
                wrong.append(f"{master} {edge} {counts[master][edge]} (plan {number})")
    report.item(not wrong, "supply_pads", "6 VDD, 6 VSS, 4 IOVDD and 4 IOVSS pads on the planned edges"
                + (f"; {', '.join(wrong)}" if wrong else ""))


def check_layers(settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    good = low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1]
    report.item(good, "routing_layers", f"signals from {low} to {high}, within Metal1 to Metal5 and up to Metal5")


def check_chains(layout, report, description_path):
    flops = {name for name, c in layout.components.items() if SCAN_FLOPS.match(c["master"])}
    report.item(len(flops) > 0, "scan_flops", f"{len(flops)} scan flip-flops")
    if not os.path.exists(description_path):
        report.item(False, "chains", f"no scan description at {description_path}")
        return
    with open(description_path) as stream:
        chains = json.load(stream)["chains"]
    if not chains:
        report.item(False, "chains", f"no chains in {description_path}")
        return

    lengths = [chain["length"] for chain in chains]
    lockups = sum(chain["lockups"] for chain in chains)
    balanced = len(chains) == CHAINS and max(lengths) <= min(lengths) * (1 + CHAIN_BALANCE)
    report.item(balanced, "chains", f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
                f"({100 * (max(lengths) / min(lengths) - 1):.2f}%, plan {CHAINS} within {100 * CHAIN_BALANCE:.0f}%), "
                f"{lockups} lockup latches")

    # Every scan flop in one chain, a lockup latch at each change of clock tree, and each element's
    # scan input driven by the element before it, through any buffers that placement adds
    listed = [e["instance"] for chain in chains for e in chain["elements"] if e["kind"] == "flop"]
    faults = []
    if len(listed) != len(set(listed)) or set(listed) != flops:
        faults.append(f"{len(set(listed) ^ flops)} scan flops missing from the chains or not in the layout")

    def repeater(net):
        """The buffer or inverter that drives a net, and whether it inverts."""
        for inst, pin in layout.nets.get(net, []):
            match = REPEATERS.match(layout.components.get(inst, {}).get("master", ""))
            if match and pin == ("Y" if match.group(1) == "inv" else "X"):
                return inst, match.group(1) == "inv"
        return None, False

    def reaches(net, source):
        inverted = False
        for _ in range(64):
            if source in layout.nets.get(net, []):
                return not inverted
            inst, inverts = repeater(net)
            if inst is None:
                return False
            inverted ^= inverts
            net = layout.pin_net.get((inst, "A"))
        return False

    for chain in chains:
        elements = chain["elements"]
        source = tuple(chain["scan_in_pin"].rsplit("/", 1))
        for previous, element in zip([None] + elements, elements):
            if previous is not None and element["kind"] == "flop":
                changes = element["clock"] != previous["clock"]
                if changes != (previous["kind"] == "lockup"):
                    faults.append(f"{chain['name']}: {element['instance']} follows {previous['instance']} "
                                  f"{'without' if changes else 'with'} a lockup latch")
            if not reaches(layout.pin_net.get((element["instance"], element["in"])), source):
                faults.append(f"{chain['name']}: {element['instance']}/{element['in']} not driven by {'/'.join(source)}")
            source = (element["instance"], element["out"])
        if not reaches(layout.pin_net.get(tuple(chain["scan_out_pin"].rsplit("/", 1))), source):
            faults.append(f"{chain['name']}: {chain['scan_out_pin']} not driven by the last element")
        if sum(e["kind"] == "lockup" for e in elements) != chain["lockups"]:
            faults.append(f"{chain['name']}: lockup count differs from its elements")

    # The DEF's own scan chains must list the same elements in the same order
    scan_def = {}
    for statement in def_statements(layout.path, "SCANCHAINS"):
        name = re.match(r"- (\S+)", statement).group(1)
        scan_def[name] = [unescape(inst) for inst in re.findall(r"(\S+) \( IN ", statement)]
    for chain in chains:
        if scan_def.get(chain["name"]) != [e["instance"] for e in chain["elements"]]:
            faults.append(f"{chain['name']}: the DEF's SCANCHAINS differ from the description")

    report.item(not faults, "chain_order", "every scan flop in one chain, each scan input driven by the element "
                "before it, lockup latches exactly where the clock tree changes, SCANCHAINS as described"
                + (f"; {len(faults)} fault(s), such as {faults[0]}" if faults else ""))


def check_spares(layout, report, library, used=None):
    """Spare islands as placed in 2.0; with the list of spares an ECO used, only the others are held to it."""
    listed = set(used.entries) if used is not None else set()

    def area(names):
        return sum(layout.components[n]["width"] * layout.components[n]["height"] for n in names)

    # Logic cells are the kit's plain CORE cells apart from tie cells and spares. Fill and decap
    # cells (CORE SPACER), antenna diodes, pads, corners, bond pads and macros have other LEF
    # classes, and the kit has no well taps.
    spares = sorted(name for name in layout.components if SPARE.match(name))
    logic = sorted(name for name, c in layout.components.items()
                   if library.get(c["master"], {}).get("class") == "CORE"
                   and c["master"] not in TIES and not SPARE.match(name))
    decaps = [name for name, c in layout.components.items() if c["master"].startswith("sg13g2_decap")]
    fills = [name for name, c in layout.components.items() if c["master"].startswith("sg13g2_fill")]
    print(f"area: logic cells {len(logic)} ({area(logic):.0f} um2), spare cells {len(spares)} ({area(spares):.0f} um2), "
          f"decap cells {len(decaps)} ({area(decaps):.0f} um2), fill cells {len(fills)} ({area(fills):.0f} um2)")

    islands = defaultdict(list)
    for name in spares:
        islands[int(SPARE.match(name).group(1))].append(name)
    if not islands:
        report.item(False, "spare_islands", "no spare cells (spare_<N>_*) in the layout")
        return

    # Contents
    wrong = []
    for number, names in sorted(islands.items()):
        counts = defaultdict(int)
        for name in names:
            counts[layout.components[name]["master"]] += 1
        for master in sorted(set(counts) | set(ISLAND)):
            if counts[master] != ISLAND.get(master, 0):
                wrong.append(f"spare_{number} has {counts[master]} {master} (plan {ISLAND.get(master, 0)})")
    plan = ", ".join(f"{count} {master.replace('sg13g2_', '')}" for master, count in ISLAND.items())
    report.item(not wrong, "spare_islands", f"{len(islands)} islands of {sum(ISLAND.values())} cells each ({plan})"
                + (f"; {len(wrong)} difference(s), such as {', '.join(wrong[:3])}" if wrong else ""))

    # Placement status: the flops are not dont_touch, so PLACED is allowed for them
    flops = [name for name in spares if layout.components[name]["master"] == SPARE_FLOP]
    loose = [f"{name} {layout.components[name]['status']}" for name in spares
             if layout.components[name]["status"] != "FIXED"
             and not (name in flops and layout.components[name]["status"] == "PLACED")]
    fixed_flops = sum(layout.components[name]["status"] == "FIXED" for name in flops)
    report.item(not loose, "spare_fixed", f"every spare gate and tie cell FIXED, spare flops {fixed_flops} FIXED "
                f"and {len(flops) - fixed_flops} PLACED"
                + (f"; {len(loose)} not, such as {', '.join(loose[:3])}" if loose else ""))

    # Tied inputs
    def tie(net):
        for inst, pin in layout.nets.get(net, []):
            if TIES.get(layout.components.get(inst, {}).get("master")) == pin:
                return inst
        return None

    faults = [f"{master} has no signal pins in the LEF" for master in ISLAND
              if not library.get(master, {}).get("outputs") or not (master in TIES or library[master]["inputs"])]
    largest = 0
    for number, names in sorted(islands.items()):
        own_ties = {name for name in names if layout.components[name]["master"] in TIES}
        for name in names:
            master = layout.components[name]["master"]
            if name in listed and master not in TIES:
                continue
            if master in TIES:
                net = layout.pin_net.get((name, TIES[master]))
                fanout = len([p for p in layout.nets.get(net, []) if p != (name, TIES[master])])
                largest = max(largest, fanout)
                if fanout > TIE_FANOUT:
                    faults.append(f"{net} of {name} has fanout {fanout}")
            elif master == SPARE_FLOP:
                for pin, level in (("D", "sg13g2_tielo"), ("RESET_B", "sg13g2_tiehi")):
                    driver = tie(layout.pin_net.get((name, pin)))
                    if driver not in own_ties or layout.components[driver]["master"] != level:
                        faults.append(f"{name}/{pin} not on a {level.replace('sg13g2_', '')} net of its island")
                for pin in ("CLK", "SCE"):
                    net = layout.pin_net.get((name, pin))
                    if net is None or tie(net):
                        faults.append(f"{name}/{pin} {'unconnected' if net is None else 'tied'}")
            else:
                for pin in library.get(master, {}).get("inputs", []):
                    if tie(layout.pin_net.get((name, pin))) not in own_ties:
                        faults.append(f"{name}/{pin} not on a tie net of its island")
    report.item(not faults, "spare_inputs", ("every unused " if used is not None else "every ")
                + f"spare gate input on a tie net of its island, flop D low, RESET_B "
                f"high, CLK and SCE on nets, tie fanout at most {TIE_FANOUT} (largest {largest})"
                + (f"; {len(faults)} fault(s), such as {', '.join(faults[:3])}" if faults else ""))

    connected = []
    for name in spares:
        master = layout.components[name]["master"]
        if master in TIES or master == SPARE_FLOP or name in listed:
            continue
        for pin in library.get(master, {}).get("outputs", []):
            net = layout.pin_net.get((name, pin))
            if net is not None:
                connected.append(f"{name}/{pin} on {net}")
    if used is None:
        report.item(not connected, "spare_outputs", "no spare gate output on a net"
                    + (f"; {len(connected)} connected: {', '.join(connected[:3])}" if connected else ""))
    else:
        # An unused flop's Q stays on its scan path, which is all that it drove in 2.0
        for name in spares:
            if layout.components[name]["master"] == SPARE_FLOP and name not in listed:
                extra = used.new_loads(name)
                if extra:
                    connected.append(f"{name}/Q also drives {', '.join('/'.join(p) for p in extra[:2])}")
        report.item(not connected, "spare_outputs", "no unused spare gate output on a net, every unused spare flop's "
                    "Q on its scan path only"
                    + (f"; {len(connected)} connected: {', '.join(connected[:3])}" if connected else ""))

    # Reach of the islands: Manhattan distance from each logic cell's centre to the nearest island centre
    centres = {}
    for number, names in islands.items():
        boxes = [layout.box(name) for name in names if layout.components[name]["x"] is not None]
        if boxes:
            centres[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                               (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    unplaced = [name for name in logic if layout.components[name]["x"] is None]
    if not centres or unplaced or not logic:
        report.item(False, "spare_reach", f"{len(centres)} placed islands, {len(logic)} logic cells, "
                    f"{len(unplaced)} of them unplaced")
        return
    # Global placement leaves some cells over halos and channels, where no row lies; legalization
    # moves each to the nearest row, so they are measured from there
    row_height = 3.78
    segments = {}
    for x0, y0, x1 in layout.rows:
        segments.setdefault(round(y0, 3), []).append((x0, x1))
    bottom = min(segments)

    def on_row(x, y):
        level = round(bottom + math.floor((y - bottom) / row_height + 1e-6) * row_height, 3)
        for x0, x1 in segments.get(level, []):
            if x0 <= x < x1:
                return (x, y)
        best = None
        for x0, y0, x1 in layout.rows:
            px = min(max(x, x0), x1)
            shift = abs(px - x) + abs(y0 - y)
            if best is None or shift < best[0]:
                best = (shift, px, y0)
        return (best[1], best[2])

    farthest = (-1.0, None, None)
    moved = 0
    for name in logic:
        c = layout.components[name]
        x, y = on_row(c["x"], c["y"])
        if (x, y) != (c["x"], c["y"]):
            moved += 1
        x, y = x + c["width"] / 2, y + row_height / 2
        distance, number = min((abs(x - cx) + abs(y - cy), n) for n, (cx, cy) in centres.items())
        if distance > farthest[0]:
            farthest = (distance, name, number)
    distance, name, number = farthest
    if moved:
        print(f"note: {moved} logic cells off the rows, measured from the nearest row site")
    report.item(distance <= SPARE_REACH, "spare_reach", f"farthest logic cell {name} is {distance:.1f} um from "
                f"island spare_{number}, limit {SPARE_REACH:.0f} um")


class UsedSpares:
    """The spare cells that an ECO used, from its list, with the layout's drivers and loads."""

    def __init__(self, path, layout, directions, scan_path):
        self.path = path
        self.layout = layout
        self.directions = directions
        self.entries = {}
        self.faults = []
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            self.faults.append(f"cannot read {path}: {error.strerror}")
            lines = []
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split(None, 1)
            if not words:
                continue
            name = unescape(words[0])
            if len(words) < 2:
                self.faults.append(f"line {number} names {name} without its function")
            elif name in self.entries:
                self.faults.append(f"line {number} lists {name} a second time")
            else:
                self.entries[name] = words[1].strip()
        if not lines and not self.faults:
            self.faults.append(f"{path} is empty")
        elif not self.entries and not self.faults:
            self.faults.append(f"{path} lists no spare cell")

        self.ports = {}
        for statement in def_statements(layout.path, "PINS"):
            match = re.match(r"- (\S+) .*?\+ DIRECTION (\w+)", statement)
            if match:
                self.ports[unescape(match.group(1))] = match.group(2)

        # The scan path out of each element, as stitched in 2.0
        self.successor = {}
        if not os.path.exists(scan_path):
            self.faults.append(f"no scan description at {scan_path}")
        else:
            with open(scan_path) as stream:
                for chain in json.load(stream)["chains"]:
                    elements = chain["elements"]
                    for element, following in zip(elements, elements[1:] + [None]):
                        self.successor[element["instance"]] = (
                            (following["instance"], following["in"]) if following
                            else tuple(chain["scan_out_pin"].rsplit("/", 1)))

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "out", "OUTPUT": "in"}.get(self.ports.get(pin), "both")
        cell = self.directions.get(self.layout.components[inst]["master"], {})
        if pin in cell.get("inputs", []):
            return "in"
        return "out" if pin in cell.get("outputs", []) else None

    def loads(self, net, source):
        return [p for p in self.layout.nets.get(net, []) if p != source and self.direction(*p) in ("in", "both")]

    def drivers(self, net, source=None):
        return [p for p in self.layout.nets.get(net, []) if p != source and self.direction(*p) in ("out", "both")]

    def tie(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if TIES.get(self.layout.components.get(inst, {}).get("master")) == pin:
                return inst
        return None

    def new_loads(self, flop):
        """Loads of a spare flop's Q besides its scan path, through any repeaters on that path."""
        target = self.successor.get(flop)

        def on_path(pin, depth=0):
            if pin == target:
                return True
            match = REPEATERS.match(self.layout.components.get(pin[0], {}).get("master", ""))
            if not match or pin[1] != "A" or depth > 16:
                return False
            out = self.layout.pin_net.get((pin[0], "Y" if match.group(1) == "inv" else "X"))
            return any(on_path(p, depth + 1) for p in self.loads(out, None))

        net = self.layout.pin_net.get((flop, "Q"))
        return [p for p in self.loads(net, (flop, "Q")) if not on_path(p)]


def check_used_spares(layout, report, used):
    spares = [name for name in layout.components if SPARE.match(name)]
    counts = {master: [0, 0] for master in ISLAND if master not in TIES}
    for name in spares:
        master = layout.components[name]["master"]
        if master in counts:
            counts[master][0 if name in used.entries else 1] += 1
    print("spare cells by kind: " + ", ".join(f"{master.replace('sg13g2_', '')} {n_used} used {n_unused} unused"
                                             for master, (n_used, n_unused) in counts.items()))

    faults = list(used.faults)
    for name, function in used.entries.items():
        component = layout.components.get(name)
        if component is None:
            faults.append(f"{name} ({function}) is not in the layout")
            continue
        master = component["master"]
        if not SPARE.match(name) or master not in ISLAND:
            faults.append(f"{name} ({function}) is a {master}, not a spare cell of an island")
            continue
        if master in TIES:
            faults.append(f"{name} ({function}) is a tie cell of its island, not a spare gate or flop")
            continue

        def driven(pin):
            net = layout.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} unconnected")
            elif not used.drivers(net, (name, pin)):
                faults.append(f"{name}/{pin} on {net}, which has no driver")
            return net

        if master == SPARE_FLOP:
            net = layout.pin_net.get((name, "Q"))
            if name not in used.successor:
                faults.append(f"{name} is in no chain of the scan description")
            elif net is None:
                faults.append(f"{name}/Q output open ({function})")
            elif not used.new_loads(name):
                faults.append(f"{name}/Q drives nothing besides its scan path ({function})")
            if net is not None and used.drivers(net, (name, "Q")):
                faults.append(f"{name}/Q shares {net} with {'/'.join(used.drivers(net, (name, 'Q'))[0])}")
            for pin in ("D", "RESET_B"):
                net = driven(pin)
                if net is not None and used.tie(net):
                    faults.append(f"{name}/{pin} still on the tie net {net}")
            for pin in ("CLK", "SCE"):
                net = layout.pin_net.get((name, pin))
                if net is None or used.tie(net):
                    faults.append(f"{name}/{pin} {'unconnected' if net is None else 'tied'}")
            continue

        cell = used.directions.get(master, {})
        for pin in cell.get("outputs", []):
            net = layout.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} output open ({function})")
                continue
            if not used.loads(net, (name, pin)):
                faults.append(f"{name}/{pin} on {net}, which has no load ({function})")
            others = used.drivers(net, (name, pin))
            if others:
                faults.append(f"{name}/{pin} shares {net} with {'/'.join(others[0])}")
        nets = [driven(pin) for pin in cell.get("inputs", [])]
        if nets and all(net is not None and used.tie(net) for net in nets):
            faults.append(f"{name}: every input still on a tie net, so it drives a constant")

    report.item(not faults, "spare_used", f"{len(used.entries)} cell(s) listed in {used.path}"
                + (f", {len(faults)} fault(s): {'; '.join(faults)}" if faults else
                   ": each a spare gate or flop of an island, each output driving a load on a net of its own, "
                   "each gate with an input off the tie nets, each flop's Q driving logic besides its scan path, "
                   "D and RESET_B off the tie nets, CLK and SCE on nets"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed layout")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings")
    parser.add_argument("--scan", help="scan description (default: scan/kirkconnel_scan.json beside the layout's folder)")
    parser.add_argument("--spares-used", metavar="FILE",
                        help="spare cells that an ECO used, one 'INSTANCE FUNCTION...' a line ('#' starts a comment)")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, f) for f in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(sram, f) for f in sorted(os.listdir(sram)) if f.startswith("RM_IHPSG13_1P_")]

    layout = Layout(args.def_file, lef_sizes(lefs))
    library = lef_pins(lefs[0])
    settings = read_settings(args.config)
    halo = float(settings.get("MACRO_HALO", "40"))

    macros = {}
    for name, c in layout.components.items():
        if c["master"].startswith("RM_IHPSG13_"):
            role = memory_role(name)
            if role:
                macros[role] = name

    report = Report()
    check_utilization(layout, report, macros, 3.78)
    check_macros(layout, report, macros, halo)
    check_pads(layout, report, macros)
    check_layers(settings, report)
    scan = args.scan or os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "..", "scan", "kirkconnel_scan.json")
    check_chains(layout, report, scan)
    used = None
    if args.spares_used:
        directions = {}
        for path in lefs:
            directions.update(lef_pins(path))
        used = UsedSpares(args.spares_used, layout, directions, scan)
    check_spares(layout, report, library, used)
    if used is not None:
        check_used_spares(layout, report, used)
    print(f"{report.failed} item(s) failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
