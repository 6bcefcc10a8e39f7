#!/usr/bin/env python3
"""Planted fault for the GDS layer comparison: a small box on each named kit layer of a routed GDS's top cell."""

import argparse
import os
import sys

import klayout.db as db

from planted import finish, open_target

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from compare_gds_layers import KIT_LAYERS, kit_layers  # noqa: E402

SIDE_UM = 0.5
STEP_UM = 1.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="routed GDS")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--top", default="kirkconnel_chip")
    parser.add_argument("--layers", default="Activ,Metal2", help="kit layer names, one drawing box on each")
    parser.add_argument("--label", help="also a text 'planted' on this NAME.PURPOSE, such as Metal1.text")
    args = parser.parse_args()

    numbers, purposes = kit_layers(os.path.join(os.environ["PDK_ROOT"], KIT_LAYERS))
    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no cell {args.top} in {args.source}")
    die = top.dbbox()
    side = SIDE_UM / layout.dbu

    # Each box goes where its layer holds nothing yet, so that it changes the flattened geometry
    def free_place(index):
        for step in range(2000):
            x = round((die.center().x + step * STEP_UM) / layout.dbu)
            y = round((die.center().y + step * STEP_UM / 2) / layout.dbu)
            box = db.Box(x, y, x + side, y + side)
            if top.begin_shapes_rec_touching(index, box).at_end():
                return box
        raise SystemExit(f"no free place for a box on layer {layout.get_info(index)}")

    planted = []
    for name in filter(None, args.layers.split(",")):
        if name not in numbers:
            raise SystemExit(f"{name} is not a layer of the kit")
        index = layout.layer(numbers[name], purposes.get(f"{name}.drawing", (numbers[name], 0))[1])
        box = free_place(index)
        top.shapes(index).insert(box)
        planted.append(f"{name} box at {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f}")
    if args.label:
        if args.label not in purposes:
            raise SystemExit(f"{args.label} is not a layer purpose of the kit")
        index = layout.layer(*purposes[args.label])
        box = free_place(index)
        top.shapes(index).insert(db.Text("planted", box.left, box.bottom))
        planted.append(f"{args.label} text 'planted' at {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f}")

    open_target(args.target).close()
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.target + ".planted", options)
    finish(args.target)
    print(f"fault: {'; '.join(planted)} um in {args.target}")


if __name__ == "__main__":
    main()
