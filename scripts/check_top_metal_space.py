#!/usr/bin/env python3
"""TopMetal2 space beside wide lines, the kit's recommended rule TM2.bR, on a GDS.

Beside a TopMetal2 line wider than 5.0 um, other TopMetal2 over a parallel run of more than 50.0 um
stays at least 5.0 um away. The wide parts are the merged TopMetal2, cells included, sized in by
2.5 um and out again. Every pair under 5.0 um between a wide part and any TopMetal2 counts, however
much metal lies between them: a shape is never taken to shield another. Pairs are counted once. The
layout has no inductor, so no region is left out. Any pair fails the check, and so does a GDS
without the top cell or without TopMetal2.
"""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"FAIL top_metal_space: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="kirkconnel_chip")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as problem:
        fail(f"can't read {args.gds}: {problem}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        fail(f"no TopMetal2 in {args.gds}")
    um = 1.0 / layout.dbu

    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"no TopMetal2 shape under {args.top}")
    half = round(WIDE_UM / 2 * um)
    wide = metal.sized(-half).sized(half) & metal

    pairs = metal.separation_check(wide, round(SPACE_UM * um), False, db.Region.Euclidian, None,
                                   round(RUN_UM * um) + 1, None, False)
    places = {}
    for pair in pairs.each():
        box = pair.bbox()
        shorter = min(pair.first.length(), pair.second.length())
        places.setdefault((box.left, box.bottom, box.right, box.top), (pair.distance(), shorter))

    if places:
        count = len(places)
        print(f"FAIL top_metal_space: {count} pair{'' if count == 1 else 's'} of TopMetal2 closer than {SPACE_UM} um beside a line "
              f"wider than {WIDE_UM} um over a run of more than {RUN_UM} um (TM2.bR)")
        for (left, bottom, right, top_y), (distance, shorter) in sorted(places.items())[:20]:
            print(f"  TM2.bR space {distance / um:.2f} um, shorter edge {shorter / um:.2f} um, "
                  f"at ({(left + right) / 2 / um:.2f}, {(bottom + top_y) / 2 / um:.2f}) in {args.top}")
        sys.exit(1)
    print(f"PASS top_metal_space: {metal.count()} TopMetal2 shapes of {args.top}, {wide.count()} with wide parts; "
          f"no space under {SPACE_UM} um beside a line wider than {WIDE_UM} um over a run of more than {RUN_UM} um (TM2.bR)")


if __name__ == "__main__":
    main()
