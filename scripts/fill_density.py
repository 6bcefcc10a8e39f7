#!/usr/bin/env python3
"""Density fill for the routed chip GDS (Activ, GatPoly and Metal1 to Metal4 filler shapes); an ECO
fills its changed layers again and copies the rest from the chip it started from."""

import argparse
import glob
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db


# Kit layers (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
TRANS = (26, 0)
NOMETFILLER = (160, 0)
DEVICE_LAYERS = [
    (1, 0), (1, 20), (1, 22), (5, 0), (5, 22), (6, 0), (7, 21), (14, 0),
    (26, 0), (28, 0), (31, 0), (32, 0), (46, 21),
]
DEVICE_NOFILL = [(1, 23), (5, 23)]

FILLER = 22
NOFILL = 23
SLIT = 24
PIN = 2

METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
VIAS = [19, 29, 49, 66, 125, 133]

# Fill rules in um (SG13G2 layout rules, sections 5.6, 5.9, 5.18 and 6.10)
DEVICE_SPACE = 1.5      # largest of AFil.c, AFil.c1, AFil.d, AFil.e, AFil.i, GFil.d, GFil.e, GFil.f
METAL_TO_METAL = 0.42   # MFil.b, MFil.c
METAL_TO_TRANS = 1.0    # MFil.d
SEAL_SPACE = 4.9        # Seal.b

# Every computed spacing gets this on top, so no fill edge sits exactly on a rule value.
MARGIN = 0.05
GRID = 0.005

# Fill patterns in um: (cell, footprint), tried in order on what the previous ones left.
# A device tile holds an Activ block and a GatPoly block side by side. They never overlap,
# so the GatPoly:filler end cap rule over Activ:filler does not apply.
ACTIV_FILL = (ACTIV[0], FILLER)
POLY_FILL = (GATPOLY[0], FILLER)
DEVICE_PATTERNS = [
    ([(ACTIV_FILL, (0.25, 0.45, 2.25, 4.55)), (POLY_FILL, (2.75, 0.45, 4.75, 4.55))], (5.0, 5.0)),
    ([(ACTIV_FILL, (0.25, 0.45, 1.45, 2.05)), (POLY_FILL, (1.7, 0.45, 2.45, 2.05))], (2.5, 2.5)),
]


def metal_patterns(name, square_space):
    """Squares first, then bars both ways for the slots between wires, then small squares."""
    spec = (METALS[name], FILLER)
    shapes = [(4.0, 4.0, square_space), (1.0, 4.0, 0.5), (4.0, 1.0, 0.5), (1.0, 1.0, 0.5)]
    return [([(spec, (space / 2, space / 2, space / 2 + width, space / 2 + height))],
             (width + space, height + space)) for width, height, space in shapes]


# Fill keeps 1 um from drawn metal, as the router's own fill does, to limit the coupling it adds.
# Metal2 and Metal3 are short in the core windows, so they go down to the rule spacing, and
# the Metal2 squares sit closer together because its global density starts far below the minimum.
METAL_TO_DRAWN = {"Metal1": 1.0, "Metal2": METAL_TO_METAL, "Metal3": METAL_TO_METAL, "Metal4": 1.0}
# Metal5 and the top metals pass every density rule without fill.
METAL_FILL = {
    "Metal1": metal_patterns("Metal1", 1.2),
    "Metal2": metal_patterns("Metal2", 0.6),
    "Metal3": metal_patterns("Metal3", 1.2),
    "Metal4": metal_patterns("Metal4", 1.2),
}

TILE_SIZE = 200.0
TILE_BORDER = 6.0


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file or folder (default: the platform and SRAM LEFs)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", default="Activ,GatPoly,Metal1,Metal2,Metal3,Metal4",
                        help="layers to fill (Activ and GatPoly go together)")
    parser.add_argument("--keep-fill", help="GDS whose fill on the other layers is copied as it is")
    args = parser.parse_args()
    args.layers = args.layers.split(",")
    unknown = [name for name in args.layers if name not in ("Activ", "GatPoly") and name not in METAL_FILL]
    if unknown or ("Activ" in args.layers) != ("GatPoly" in args.layers):
        fail(f"--layers: {args.layers}")
    return args


def fail(message):
    print(f"fill_density: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


START = time.time()


def log(message):
    print(f"[{time.time() - START:6.1f}s] {message}", flush=True)


# LEF and DEF
def lef_files(paths):
    if not paths:
        paths = [
            os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef"),
            os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef"),
        ]
    files = []
    for path in paths:
        if os.path.isdir(path):
            files += sorted(glob.glob(os.path.join(path, "*.lef")))
        elif os.path.isfile(path):
            files.append(path)
        else:
            fail(f"LEF path not found: {path}")
    return files


def read_lef_macros(files):
    macros = {}
    for path in files:
        name = None
        in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros.setdefault(name, {"class": "", "size": None, "obs": set()})
                    in_obs = False
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "OBS":
                    in_obs = True
                elif in_obs and words[0] == "LAYER":
                    macros[name]["obs"].add(words[1])
                elif in_obs and words[0] == "END":
                    in_obs = False
    return macros


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = 1.0 / int(units.group(1))
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M):
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          match.group(3))
        if place:
            x, y = int(place.group(1)) * scale, int(place.group(2)) * scale
            components.append((match.group(1), match.group(2), x, y, place.group(3)))
    if len(components) != int(section.group(1)):
        fail(f"{path}: {section.group(1)} components declared, {len(components)} placed")
    die_box = db.DBox(*(int(v) * scale for v in die.groups()))
    return die_box, components


def outline(component, macros):
    name, macro, x, y, orient = component
    if macro not in macros or macros[macro]["size"] is None:
        fail(f"no LEF size for {macro} ({name})")
    width, height = macros[macro]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# GDS
def routing_only_cells(layout):
    routing = set(METALS.values()) | set(VIAS)
    plain = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty()
               and layout.get_info(index).layer not in routing
               for index in layout.layer_indexes()):
            continue
        if all(inst.cell_index in plain for inst in cell.each_inst()):
            plain.add(cell_index)
    return plain


def grown(region, distance, dbu):
    return region.sized(int(round((distance + MARGIN) / dbu)))


class Chip:
    """Layout and keep-out areas shared by the fill workers."""

    def __init__(self, args):
        self.layout = db.Layout()
        self.layout.read(args.gds)
        self.dbu = self.layout.dbu
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds}: expected one top cell, found {len(tops)}")
        self.top = tops[0]
        log(f"read {args.gds}, top cell {self.top.name}")

        # DEF against GDS
        macros = read_lef_macros(lef_files(args.lef))
        die, components = read_def(args.def_file)
        boundary = self.region(EDGESEAL_BOUNDARY).merged()
        if boundary.is_empty():
            fail("no EdgeSeal boundary in the GDS")
        if boundary.bbox() != die.to_itype(self.dbu):
            fail(f"DEF die {die} differs from the GDS chip boundary "
                 f"{boundary.bbox().to_dtype(self.dbu)}")
        gds_counts = {}
        for inst in self.top.each_inst():
            gds_counts[inst.cell.name] = gds_counts.get(inst.cell.name, 0) + 1
        def_counts = {}
        for component in components:
            def_counts[component[1]] = def_counts.get(component[1], 0) + 1
        for macro, count in sorted(def_counts.items()):
            if gds_counts.get(macro, 0) != count:
                fail(f"{macro}: {count} in the DEF, {gds_counts.get(macro, 0)} in the GDS")

        # Cell outlines from the DEF, widened to every instance's GDS extent
        outlines = db.Region()
        block_names = set()
        for component in components:
            outlines.insert(outline(component, macros).to_itype(self.dbu))
            if macros[component[1]]["class"] == "BLOCK":
                block_names.add(component[1])
        plain = routing_only_cells(self.layout)
        seal_layer = self.layout.layer(*EDGESEAL)
        self.seal = None
        self.block_cells = [self.layout.cell(name).cell_index() for name in sorted(block_names)]
        blocks = db.Region()
        for inst in self.top.each_inst():
            if inst.cell_index in plain:
                continue
            if not inst.cell.bbox_per_layer(seal_layer).empty():
                self.seal = inst
                continue
            outlines.insert(inst.bbox())
            if inst.cell_index in self.block_cells:
                blocks.insert(inst.bbox())
        if self.seal is None:
            fail("no seal ring instance in the top cell")
        for component in components:
            if component[1] in block_names:
                blocks.insert(outline(component, macros).to_itype(self.dbu))
        outlines.merge()
        self.blocks = grown(blocks.merged(), max(METAL_TO_METAL, METAL_TO_TRANS), self.dbu)
        self.block_obs = {}
        for name in block_names:
            for layer in macros[name]["obs"]:
                self.block_obs.setdefault(layer, set()).add(name)
        log(f"{len(components)} components, {len(block_names)} memory macro types, "
            f"cell outlines {self.area(outlines):.3f} mm2")

        # Usable area inside the seal ring
        seal_ring = self.region(EDGESEAL).merged()
        self.inner = seal_ring.holes().merged() - grown(seal_ring, SEAL_SPACE, self.dbu)
        if self.inner.is_empty():
            fail("no area inside the seal ring")

        # Device keep-out: every cell, grown by the largest device spacing, so no shape
        # inside a cell needs to be looked at.
        local = db.Region()
        for spec in DEVICE_LAYERS:
            index = self.layout.layer(*spec)
            local.insert(self.top.shapes(index))
            seal_shapes = db.Region(self.seal.cell.begin_shapes_rec(index))
            local += seal_shapes.transformed(self.seal.cplx_trans)
        nofill = db.Region()
        for spec in DEVICE_NOFILL:
            nofill += self.region(spec)
        self.device_keepout = (grown(outlines, DEVICE_SPACE, self.dbu)
                               + grown(local, DEVICE_SPACE, self.dbu) + nofill).merged()

    def region(self, spec, box=None, skip_blocks=False):
        index = self.layout.layer(*spec)
        if box is None:
            shapes = self.top.begin_shapes_rec(index)
        else:
            shapes = self.top.begin_shapes_rec_touching(index, box)
        if skip_blocks:
            shapes.unselect_cells(self.block_cells)
        return db.Region(shapes)

    def area(self, region):
        return region.area() * self.dbu * self.dbu / 1e6

    def tiles(self):
        frame = self.inner.bbox()
        step = int(round(TILE_SIZE / self.dbu))
        return [(x, y, min(x + step, frame.right), min(y + step, frame.top))
                for x in range(frame.left, frame.right, step)
                for y in range(frame.bottom, frame.top, step)]

    def metal_keepout(self, name, tile):
        number = METALS[name]
        search = tile.enlarged(db.Vector(int(TILE_BORDER / self.dbu), int(TILE_BORDER / self.dbu)))
        drawn = db.Region()
        for datatype in (0, PIN):
            drawn += self.region((number, datatype), search, skip_blocks=True)
        keepout = grown(drawn, METAL_TO_DRAWN[name], self.dbu)
        keepout += grown(self.region((number, FILLER), search, skip_blocks=True), METAL_TO_METAL,
                         self.dbu)
        keepout += grown(self.region(TRANS, search), METAL_TO_TRANS, self.dbu)
        for spec in ((number, NOFILL), (number, SLIT), NOMETFILLER):
            keepout += self.region(spec, search)
        # Memory macros stay as delivered on the layers their LEF obstructs or they draw on.
        layer = self.layout.layer(number, 0)
        if any(name in self.block_obs or not self.layout.cell(cell).bbox_per_layer(layer).empty()
               for cell in self.block_cells):
            keepout += self.blocks
        return keepout


CHIP = None
LAYERS = []


def fill_region(region, patterns, dbu):
    """Fills a region pattern by pattern and returns (layer, box) tuples on the 5 nm grid."""
    work = db.Layout()
    work.dbu = dbu
    canvas = work.create_cell("canvas")
    grid = int(round(GRID / dbu))
    for number, (shapes, pitch) in enumerate(patterns):
        if region.is_empty():
            break
        cell = work.create_cell(f"pattern{number}")
        for spec, box in shapes:
            cell.shapes(work.layer(*spec)).insert(db.DBox(*box))
        footprint = db.DBox(0, 0, *pitch).to_itype(dbu)
        remaining = db.Region()
        untouched = db.Region()
        canvas.fill_region(region, cell.cell_index(), footprint, None, remaining,
                           db.Vector(0, 0), untouched)
        region = remaining + untouched

    # The fill origin is free per polygon; it is moved to the nearest 5 nm grid point,
    # which the spacing margin covers.
    boxes = []
    for index in work.layer_indexes():
        info = work.get_info(index)
        shapes = canvas.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().box.transformed(shapes.trans())
            dx = round(box.left / grid) * grid - box.left
            dy = round(box.bottom / grid) * grid - box.bottom
            boxes.append(((info.layer, info.datatype),
                          (box.left + dx, box.bottom + dy, box.right + dx, box.top + dy)))
            shapes.next()
    return boxes


def fill_tile(corners):
    chip = CHIP
    tile = db.Box(*corners)
    area = chip.inner & db.Region(tile)
    boxes = []
    if "Activ" in LAYERS:
        boxes += fill_region(area - chip.device_keepout, DEVICE_PATTERNS, chip.dbu)
    for name, patterns in METAL_FILL.items():
        if name in LAYERS:
            boxes += fill_region(area - chip.metal_keepout(name, tile), patterns, chip.dbu)
    return boxes


def main():
    global CHIP, LAYERS
    args = parse_args()
    LAYERS = args.layers
    CHIP = Chip(args)
    tiles = CHIP.tiles()
    log(f"filling {len(tiles)} tiles on {args.threads} processes")

    # Workers are forked after the layout is read, so they share it.
    results = []
    if args.threads > 1:
        with multiprocessing.get_context("fork").Pool(args.threads) as pool:
            results = pool.map(fill_tile, tiles, chunksize=1)
    else:
        results = [fill_tile(tile) for tile in tiles]
    log("fill placed")

    # Fill shapes go straight into the top cell
    counts = {}
    layout = CHIP.layout
    for boxes in results:
        for spec, box in boxes:
            CHIP.top.shapes(layout.layer(*spec)).insert(db.Box(*box))
            counts[spec] = counts.get(spec, 0) + 1

    # Fill of the layers left out, copied from a filled GDS of the same chip
    if args.keep_fill:
        kept = db.Layout()
        kept.read(args.keep_fill)
        if kept.top_cell().name != CHIP.top.name:
            fail(f"{args.keep_fill}: top cell {kept.top_cell().name}, not {CHIP.top.name}")
        numbers = {ACTIV[0]: "Activ", GATPOLY[0]: "GatPoly"}
        numbers.update({number: name for name, number in METALS.items() if name in METAL_FILL})
        for number, name in sorted(numbers.items()):
            if name in LAYERS:
                continue
            index = kept.find_layer(number, FILLER)
            if index is None:
                fail(f"{args.keep_fill}: no fill on {name}")
            target = CHIP.top.shapes(layout.layer(number, FILLER))
            for shape in kept.top_cell().shapes(index).each():
                target.insert(shape)
                counts[(number, FILLER)] = counts.get((number, FILLER), 0) + 1
            log(f"{name} fill copied from {args.keep_fill}")
    for spec, count in sorted(counts.items()):
        log(f"{spec[0]}/{spec[1]}: {count} fill shapes")
    layout.write(args.out)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
