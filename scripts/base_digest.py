#!/usr/bin/env python3
"""Digest of the routed base layers: every component of the final DEF, with the tool and kit versions."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

# Pads, I/O fillers, corners and macros are listed in full rather than by row
STANDARD_EXCEPT = r"sg13g2_(IOPad|Filler\d|Corner)"
RELEASE_NOTES = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "doc", "ReleaseNotes.txt")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def tool_version(command):
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"base_digest: '{command}' gave no answer in 120 s")
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        raise SystemExit(f"base_digest: '{command}' exited with {result.returncode} and printed "
                         f"{len(lines)} line(s): {result.stderr.strip()[:200]}")
    return " / ".join(lines)


def kit_version():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), RELEASE_NOTES)
    if not os.path.isfile(path):
        raise SystemExit(f"base_digest: no release notes of the standard cells at {path}")
    with open(path) as notes:
        for line in notes:
            match = re.match(r"\s*Revision\s*:\s*(\S+)", line)
            if match:
                return f"ihp-sg13g2 standard cells {match.group(1)}"
    raise SystemExit(f"base_digest: no Revision line in {path}")


def microns(value, digits, units):
    """A DEF coordinate in um, exact to the DEF's database unit."""
    scaled = abs(value) * 10 ** digits // units
    whole, fraction = divmod(scaled, 10 ** digits)
    sign = "-" if value < 0 else ""
    return f"{sign}{whole}.{fraction:0{digits}d}" if digits else f"{sign}{whole}"


def components(path):
    design = None
    units = None
    declared = None
    rows = []
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if declared is None:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"- (\S+) (\S+)", text)
            if not match:
                raise SystemExit(f"base_digest: unread component statement in {path}: {text[:200]}")
            place = PLACEMENT.search(text)
            if place:
                rows.append((match.group(1), match.group(2), int(place.group(2)), int(place.group(3)),
                             place.group(4), place.group(1)))
            elif re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\b", text):
                raise SystemExit(f"base_digest: unread placement in {path}: {text[:200]}")
            else:
                rows.append((match.group(1), match.group(2), None, None, "-", "UNPLACED"))
    if design is None or units is None or declared is None:
        raise SystemExit(f"base_digest: no DESIGN, UNITS or COMPONENTS in {path}")
    if statement or len(rows) != declared:
        raise SystemExit(f"base_digest: {len(rows)} components read from {path}, which declares {declared}")
    return design, units, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="digest to write")
    parser.add_argument("--full", help="also write every instance's line here, to find what changed")
    parser.add_argument("--versions", required=True, help="ROLE=COMMAND entries that print the tools' versions, separated by ';'")
    args = parser.parse_args()

    # Versions by role; a version line that starts with the tool's own name loses it
    header = []
    for entry in args.versions.split(";"):
        if not entry.strip():
            continue
        role, separator, command = entry.partition("=")
        if not separator or not role.strip() or not command.strip():
            raise SystemExit(f"base_digest: version entry '{entry.strip()}' is not ROLE=COMMAND")
        version = tool_version(command.strip())
        name = os.path.basename(command.split()[0])
        if version.split()[0] == name:
            version = version[len(name):].strip()
        header.append(f"{role.strip()}: {version}")
    if not header:
        raise SystemExit("base_digest: no version commands")
    header.append(f"kit: {kit_version()}")

    design, units, rows = components(args.def_file)
    digits = next((d for d in range(10) if 10 ** d % units == 0), None)
    if digits is None:
        raise SystemExit(f"base_digest: {units} DEF units per um have no exact decimal form")

    listing = []
    for name, master, x, y, orient, status in sorted(rows):
        if x is None:
            listing.append((None, f"{name} {master} - - {orient} {status}"))
        else:
            listing.append((y, f"{name} {master} {microns(x, digits, units)} {microns(y, digits, units)} {orient} {status}"))
    if args.full:
        with open(args.full, "w") as out:
            out.write("".join(line + "\n" for _, line in listing))

    # Standard cells by row, as a count and a SHA-256 of the row's sorted lines; the pads, macros
    # and other cells off the rows in full
    standard = {master for _, master, *_ in rows if master.startswith("sg13g2_") and not re.match(STANDARD_EXCEPT, master)}
    by_row = {}
    others = []
    for (y, line), row in zip(listing, sorted(rows)):
        if row[1] in standard and y is not None:
            by_row.setdefault(y, []).append(line)
        else:
            others.append(line)

    # Written beside the target and renamed, so that a failed run leaves no partial digest
    with open(args.out + ".next", "w") as out:
        out.write(f"# base layers of {design}, {len(rows)} components, written by scripts/base_digest.py "
                  f"(make base-digest)\n")
        for line in header:
            out.write(f"# {line}\n")
        out.write("# row y_um, standard cells in it, SHA-256 of their lines "
                  "'instance master x_um y_um orientation status' sorted by name\n")
        for y in sorted(by_row):
            lines = by_row[y]
            digest = hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()
            out.write(f"row {microns(y, digits, units)} {len(lines)} {digest}\n")
        out.write("# other instances: instance master x_um y_um orientation status\n")
        for line in others:
            out.write(line + "\n")
    os.replace(args.out + ".next", args.out)
    print(f"base_digest: {len(rows)} components of {design} in {args.out}: {len(by_row)} rows, "
          f"{len(others)} other instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
