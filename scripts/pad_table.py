#!/usr/bin/env python3
"""Pad table of the integration notes, from the routed DEF."""

import argparse
import hashlib
import os
import re
import sys

EDGE_ORDER = ["south", "east", "north", "west"]

# Orientations whose placed outline swaps width and height
ROTATED = {"E", "W", "FE", "FW"}

# Offsets within a pin turned by the pin's orientation
PIN_TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

SECTION_START = re.compile(r"^([A-Z]+)\s+\d+\s*;")
SECTION_END = re.compile(r"^END\s+([A-Z]+)\b")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_NET = re.compile(r"\+\s+NET\s+(\S+)")
PORT_SHAPE = re.compile(
    r"\+\s+LAYER\s+\S+(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
)


class TableError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise TableError(f"{path}: unreadable SIZE of {name}: {line.strip()}")
                    macros[name]["size"] = (float(match.group(1)), float(match.group(2)))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not macros:
        raise TableError("no MACRO in the LEF files")
    return macros


def read_def(path):
    """Die, units, components, pins and net connections of a DEF, read statement by statement."""
    layout = {"units": None, "die": None, "components": {}, "pins": {}, "connections": {}}
    section = None
    statement = []
    net_header = None

    def finish_net(header):
        text = " ".join(header)
        words = text.split()
        if len(words) < 2:
            raise TableError(f"unreadable net statement: {text[:80]}")
        net = unescape(words[1])
        pairs = []
        index = 2
        while index < len(words) and words[index] not in ("+", ";") and not words[index].endswith(";"):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise TableError(f"unreadable connection in net {net}: {' '.join(words[index:index + 4])}")
            pairs.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        layout["connections"].setdefault(net, []).extend(pairs)

    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            end = SECTION_END.match(stripped)
            if end and section == end.group(1):
                if statement or net_header:
                    raise TableError(f"section {section} ends inside a statement")
                section = None
                continue
            start = SECTION_START.match(stripped)
            if section is None and start:
                section = start.group(1)
                continue

            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise TableError(f"die area is not a rectangle: {stripped}")
                    layout["die"] = numbers
                continue

            if section in ("COMPONENTS", "PINS"):
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        read_component(text, layout)
                    else:
                        read_pin(text, layout)
            elif section in ("NETS", "SPECIALNETS"):
                if stripped.startswith("- "):
                    if net_header:
                        raise TableError(f"net statement without connections end: {net_header[0][:80]}")
                    net_header = [stripped]
                elif net_header:
                    net_header.append(stripped)
                if net_header and re.search(r"(^|\s)\+(\s|$)|;\s*$", net_header[-1]):
                    finish_net(net_header)
                    net_header = None

    if layout["units"] is None or layout["die"] is None:
        raise TableError("the DEF has no UNITS or DIEAREA")
    if not layout["components"]:
        raise TableError("the DEF has no COMPONENTS")
    return layout


def read_component(text, layout):
    match = COMPONENT.match(text)
    if not match:
        raise TableError(f"unreadable component: {text[:80]}")
    name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
    place = PLACEMENT.search(rest)
    location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
    layout["components"][name] = {"master": master, "location": location}


def read_pin(text, layout):
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        raise TableError(f"unreadable pin: {text[:80]}")
    net = PIN_NET.search(text)
    if not net:
        raise TableError(f"pin {words[1]} names no net")
    centres = []
    for port in re.split(r"\+\s+PORT\b", text):
        shape = PORT_SHAPE.search(port)
        place = PLACEMENT.search(port)
        if not shape or not place:
            continue
        x1, y1, x2, y2 = (int(value) for value in shape.groups())
        orient = place.group(4)
        if orient not in PIN_TURNS:
            raise TableError(f"pin {words[1]}: unknown orientation {orient}")
        dx, dy = PIN_TURNS[orient]((x1 + x2) / 2, (y1 + y2) / 2)
        centres.append((int(place.group(2)) + dx, int(place.group(3)) + dy))
    layout["pins"][unescape(words[1])] = {"net": unescape(net.group(1)), "centres": centres}


def outline(component, macros, name, units):
    if component["location"] is None:
        raise TableError(f"{name} is not placed")
    master = component["master"]
    if master not in macros or macros[master]["size"] is None:
        raise TableError(f"{name}: no LEF size for {master}")
    x, y, orient = component["location"]
    width, height = (round(size * units) for size in macros[master]["size"])
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def pad_rows(layout, macros, bond_master):
    units = layout["units"]
    die_x1, die_y1, die_x2, die_y2 = (value / units for value in layout["die"])

    def box(name):
        x1, y1, x2, y2 = outline(layout["components"][name], macros, name, units)
        return x1 / units, y1 / units, x2 / units, y2 / units

    pads = sorted(name for name, component in layout["components"].items()
                  if macros.get(component["master"], {}).get("class", "").startswith("PAD")
                  and "SPACER" not in macros[component["master"]]["class"])
    bonds = sorted(name for name, component in layout["components"].items()
                   if component["master"] == bond_master)
    if not pads:
        raise TableError("no pad cells in the DEF")
    if len(bonds) != len(pads):
        raise TableError(f"{len(pads)} pads but {len(bonds)} bond pads of {bond_master}")

    net_of = {}
    for net, pairs in layout["connections"].items():
        for instance, pin in pairs:
            if pin == "pad":
                net_of.setdefault(instance, set()).add(net)

    bond_boxes = {name: box(name) for name in bonds}
    taken = {}
    rows = []
    for pad in pads:
        x1, y1, x2, y2 = box(pad)
        distances = {"west": x1 - die_x1, "east": die_x2 - x2, "south": y1 - die_y1, "north": die_y2 - y2}
        edge = min(distances, key=distances.get)
        if sorted(distances.values())[1] == distances[edge]:
            raise TableError(f"{pad} lies as near one edge as another")

        beside = []
        for bond, (bx1, by1, bx2, by2) in bond_boxes.items():
            centre_x, centre_y = (bx1 + bx2) / 2, (by1 + by2) / 2
            if edge in ("south", "north"):
                along = x1 <= centre_x <= x2
                outside = by2 <= y1 if edge == "south" else by1 >= y2
            else:
                along = y1 <= centre_y <= y2
                outside = bx2 <= x1 if edge == "west" else bx1 >= x2
            if along and outside:
                beside.append((bond, centre_x, centre_y))
        if len(beside) != 1:
            raise TableError(f"{pad}: {len(beside)} bond pads beside it on the {edge} edge")
        bond, centre_x, centre_y = beside[0]
        if bond in taken:
            raise TableError(f"{bond} lies beside both {taken[bond]} and {pad}")
        taken[bond] = pad

        nets = net_of.get(bond, set())
        if len(nets) != 1:
            raise TableError(f"{bond}: its pad pin is on {len(nets)} nets")
        net = next(iter(nets))
        if pad in net_of and net_of[pad] != nets:
            raise TableError(f"{pad} is on {sorted(net_of[pad])} but its bond pad {bond} on {net}")

        ports = [pin for pin in layout["pins"].values() if pin["net"] == net]
        matched = any(abs(px / units - centre_x) < 1.5 / units and abs(py / units - centre_y) < 1.5 / units
                      for pin in ports for px, py in pin["centres"])
        if not matched:
            raise TableError(f"{bond} at ({centre_x:.3f}, {centre_y:.3f}) is under no port of {net}")

        rows.append({"edge": edge, "net": net, "pad": pad, "master": layout["components"][pad]["master"],
                     "bond": bond, "x": centre_x, "y": centre_y})

    # Counter-clockwise from the south-west corner, seen from above
    def ring_position(row):
        keys = {"south": row["x"], "east": row["y"], "north": -row["x"], "west": -row["y"]}
        return EDGE_ORDER.index(row["edge"]), keys[row["edge"]]

    return sorted(rows, key=ring_position)


def microns(value):
    return f"{value:.3f}"


def write_table(rows, def_path, digest, out_path):
    lines = [
        f".. Generated by scripts/pad_table.py from {def_path} (sha256 {digest[:12]}); do not edit.",
        "",
        ".. list-table:: Pads and bond pads, counter-clockwise from the south-west corner",
        "   :header-rows: 1",
        "   :widths: 5 8 14 25 18 30 9 9",
        "",
        "   * - No.",
        "     - Edge",
        "     - Signal or supply",
        "     - Pad",
        "     - Master",
        "     - Bond pad",
        "     - x (um)",
        "     - y (um)",
    ]
    for number, row in enumerate(rows, start=1):
        lines += [
            f"   * - {number}",
            f"     - {row['edge']}",
            f"     - ``{row['net']}``",
            f"     - ``{row['pad']}``",
            f"     - {row['master']}",
            f"     - ``{row['bond']}``",
            f"     - {microns(row['x'])}",
            f"     - {microns(row['y'])}",
        ]
    temporary = out_path + ".next"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, out_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bond-pad", default="bondpad_70x70")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef_macros(args.lef)
        layout = read_def(args.def_path)
        rows = pad_rows(layout, macros, args.bond_pad)
    except (OSError, TableError) as error:
        print(f"pad table: {error}", file=sys.stderr)
        return 1

    sha = hashlib.sha256()
    with open(args.def_path, "rb") as def_file:
        for block in iter(lambda: def_file.read(1 << 20), b""):
            sha.update(block)
    write_table(rows, args.def_path, sha.hexdigest(), args.out)

    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGE_ORDER)
    print(f"pad table: {len(rows)} pads ({counts}) written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
