#!/usr/bin/env python3
"""Writes a copy of the routed DEF whose VSS special net also holds the density fill of the GDS.

The density fill goes into the GDS after the layout database is written, so the sign-off's extraction
does not see it. This copy puts every Metal1 to Metal4 fill shape of the GDS into the DEF as a rectangle
of VSS, so that an extraction of it counts the fill as grounded metal: an upper bound on the capacitance
that the floating fill adds. make fill-timing-check times the copy with the sign-off's parasitics and
slack checks.

Run with the KLayout Python module: $PYTHON_EXE scripts/fill_as_ground.py --gds GDS --def DEF --out DEF
"""

import argparse
import sys

import klayout.db as db

# Kit layer numbers of the metals that the fill covers; the fill shapes have datatype 22
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4"}
FILLER = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the routed GDS with density fill")
    parser.add_argument("--def", dest="def_in", required=True, help="the routed DEF")
    parser.add_argument("--out", required=True, help="the DEF to write")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    text = open(args.def_in).read()
    units = text.split("UNITS DISTANCE MICRONS", 1)[1].split(";", 1)[0].strip()
    scale = int(units) * layout.dbu

    lines = []
    for number, name in METALS.items():
        index = layout.find_layer(number, FILLER)
        count = 0
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    print(f"error: a fill shape on {name} is not a rectangle", file=sys.stderr)
                    return 1
                box = shape.box
                lines.append(f"    + RECT {name} ( {round(box.left * scale)} {round(box.bottom * scale)} ) "
                             f"( {round(box.right * scale)} {round(box.top * scale)} )")
                count += 1
        print(f"{name}: {count} fill shapes")
        if count == 0:
            print(f"error: no fill on {name}; is this the GDS after the density fill?", file=sys.stderr)
            return 1

    start = text.find("\nSPECIALNETS")
    net = text.find("\n    - VSS ", start) if start >= 0 else -1
    if net < 0:
        print("error: no VSS special net in the DEF", file=sys.stderr)
        return 1
    end = text.index(";", net)
    with open(args.out, "w") as out:
        out.write(text[:end] + "\n" + "\n".join(lines) + "\n" + text[end:])
    print(f"wrote {args.out} with {len(lines)} fill rectangles on VSS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
