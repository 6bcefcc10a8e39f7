#!/usr/bin/env python3
"""Draws the spare-cell islands of a placed or routed DEF over its core, macros and logic."""

import argparse
import re
import subprocess

SCALE = 0.5  # pixels per um


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")

    width = round((die[2] - die[0]) * SCALE)
    height = round((die[3] - die[1]) * SCALE)

    def pixel(x, y):
        return round((x - die[0]) * SCALE), round(height - (y - die[1]) * SCALE)

    # Logic cells as points, macros as boxes, islands as red squares of 24 um
    logic = []
    macros = []
    islands = {}
    for match in placed.finditer(components):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master.startswith("RM_IHPSG13"):
            macros.append((x, y))
        elif name.startswith("spare_"):
            islands.setdefault(name.split("_")[1], []).append((x, y))
        elif master.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap|IOPad|Filler|Corner)", master):
            logic.append((x, y))

    draw = ["-fill", "#909090"]
    for x, y in logic[::2]:
        px, py = pixel(x, y)
        draw += ["-draw", f"point {px},{py}"]
    draw += ["-fill", "#5070a0"]
    for match in placed.finditer(components):
        if match.group(2).startswith("RM_IHPSG13"):
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            w, h = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
                    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
                    "RM_IHPSG13_1P_512x16_c2_bm_bist": (236.8, 191.34)}[match.group(2)]
            x0, y1 = pixel(x, y)
            x1, y0 = pixel(x + w, y + h)
            draw += ["-draw", f"rectangle {x0},{y0} {x1},{y1}"]
    draw += ["-fill", "#d02020"]
    for number, cells in islands.items():
        cx = sum(c[0] for c in cells) / len(cells) + 17
        cy = sum(c[1] for c in cells) / len(cells) + 4
        x0, y1 = pixel(cx - 12, cy - 12)
        x1, y0 = pixel(cx + 12, cy + 12)
        draw += ["-draw", f"rectangle {x0},{y0} {x1},{y1}"]

    lines = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0,0 {width},{height}"]
    for option, value in zip(draw[0::2], draw[1::2]):
        lines.append(f"fill '{value}'" if option == "-fill" else value)
    subprocess.run(["convert", "mvg:-", args.out], input="\n".join(lines) + "\n", text=True, check=True)
    print(f"spare map: {len(islands)} islands, {len(logic)} logic cells, {len(macros)} macros in {args.out}")


if __name__ == "__main__":
    main()
