#!/usr/bin/env python3
"""Planted fault for the TopMetal2 table check: a TopMetal2 bar 8 um wide and 100 um long, 3 um below
the core ring's outer south band, where the kit's recommended rule wants 5 um."""

import argparse

import klayout.db as db

from planted import finish, open_target

TOP_METAL2 = (134, 0)
BAR_UM = (100.0, 8.0)
GAP_UM = 3.0
CLEAR_UM = 6.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="routed GDS")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--top", default="kirkconnel_chip")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no cell {args.top} in {args.source}")
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        raise SystemExit(f"no TopMetal2 in {args.source}")
    um = 1.0 / layout.dbu

    # The outer south band: the lowest top-cell TopMetal2 shape over half the die wide
    die = top.bbox()
    bands = [shape.bbox() for shape in top.shapes(index).each()
             if shape.bbox().width() > die.width() / 2 and shape.bbox().center().y < die.center().y]
    if not bands:
        raise SystemExit("no core ring band on TopMetal2 in the south half")
    band = min(bands, key=lambda box: box.bottom)

    top_y = band.bottom - round(GAP_UM * um)
    for step in range(200):
        left = band.left + round((50.0 + 20.0 * step) * um)
        bar = db.Box(left, top_y - round(BAR_UM[1] * um), left + round(BAR_UM[0] * um), top_y)
        clear = bar.enlarged(round(CLEAR_UM * um), round(CLEAR_UM * um))
        clear = db.Box(clear.left, clear.bottom, clear.right, top_y)
        if top.begin_shapes_rec_touching(index, clear).at_end():
            break
    else:
        raise SystemExit("no free place below the south band")

    top.shapes(index).insert(bar)
    open_target(args.target).close()
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.target + ".planted", options)
    finish(args.target)
    print(f"fault: TopMetal2 bar at {bar.left / um:.3f},{bar.bottom / um:.3f} to {bar.right / um:.3f},{bar.top / um:.3f}, "
          f"{GAP_UM} um below the band at y = {band.bottom / um:.3f}")


if __name__ == "__main__":
    main()
