#!/usr/bin/env python3
"""Flattened comparison of two GDS files by KLayout's deep-mode region XOR per layer and datatype, labels as multisets."""

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

KIT_LAYERS = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# Read once in the parent; the forked workers inherit them
SIDES = []

# One store for each worker: it maps the two hierarchies onto each other once, for every layer
STORE = []


class Failure(Exception):
    pass


def kit_layers(path):
    """The kit's layer names: base name to GDS layer, and NAME.PURPOSE to (layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer properties {path}: {error}")
    numbers = {}
    purposes = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        base = name.split(".")[0]
        if numbers.setdefault(base, key[0]) != key[0]:
            raise Failure(f"{base} has layers {numbers[base]} and {key[0]} in {path}")
        purposes[name] = key
    if not numbers:
        raise Failure(f"no layer names in {path}")
    return numbers, purposes


def allowed_layers(text, numbers):
    """GDS layer numbers of a list such as 'Metal1,Via1,Metal2'; a bare number is taken as a layer."""
    layers = set()
    for name in re.split(r"[,\s]+", text.strip()):
        if not name:
            continue
        if name in numbers:
            layers.add(numbers[name])
        elif name.isdigit():
            layers.add(int(name))
        else:
            raise Failure(f"--may-change names {name}, which is not a layer of the kit")
    return layers


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).strip()}")
    if not layout.has_cell(top_name):
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise Failure(f"no cell {top_name} in {path} (top cells: {tops})")
    return layout, layout.cell(top_name).cell_index()


def placement(instance):
    """An instance's transformation and array steps, without its cell."""
    if instance.is_regular_array():
        return (str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)
    return (str(instance.cplx_trans),)


def text_digests(layout, index):
    """Digest of each cell's texts on one layer with those of its children, for cells that hold any."""
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = sorted((shape.text.string, shape.text.x, shape.text.y)
                     for shape in cell.shapes(index).each(db.Shapes.STexts))
        children = []
        if any(child in digests for child in cell.each_child_cell()):
            children = sorted((placement(instance), digests[instance.cell_index])
                              for instance in cell.each_inst() if instance.cell_index in digests)
        if own or children:
            digests[cell_index] = hashlib.sha256(repr((own, children)).encode()).hexdigest()
    return digests


def flat_texts(layout, cell_index, index, transformations):
    """Texts of a cell and its children under each of the given transformations."""
    texts = Counter()
    iterator = layout.cell(cell_index).begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text
        for outer in transformations:
            placed = text.transformed(outer * iterator.trans())
            texts[(placed.string, placed.x, placed.y)] += 1
        iterator.next()
    return texts


def top_texts(layout, top, key):
    """The top cell's own texts on one layer, and its instances that carry texts there."""
    index = layout.find_layer(*key)
    if index is None:
        return None, Counter(), Counter(), {}
    digests = text_digests(layout, index)
    cell = layout.cell(top)
    own = Counter((shape.text.string, shape.text.x, shape.text.y)
                  for shape in cell.shapes(index).each(db.Shapes.STexts))
    placed = Counter()
    example = {}
    for instance in cell.each_inst():
        if instance.cell_index in digests:
            item = (placement(instance), digests[instance.cell_index])
            placed[item] += 1
            example.setdefault(item, instance)
    return index, own, placed, example


def text_difference(key):
    """Texts only in the old and only in the new top cell, flattened."""
    sides = [top_texts(layout, top, key) for layout, top in SIDES]

    # Instances with the same placement and text digest on both sides carry the same texts, so
    # only the others are flattened. On an unchanged hierarchy that leaves the top cell's own texts.
    common = sides[0][2] & sides[1][2]
    texts = []
    for (layout, top), (index, own, placed, example) in zip(SIDES, sides):
        flat = Counter(own)
        for item, count in (placed - common).items():
            instance = example[item]
            transformations = list(instance.cell_inst.each_cplx_trans())
            for _ in range(count):
                flat.update(flat_texts(layout, instance.cell_index, index, transformations))
        texts.append(flat)
    return texts[0] - texts[1], texts[1] - texts[0]


def compare(key):
    started = time.time()
    if not STORE:
        STORE.append(db.DeepShapeStore())
        STORE[0].threads = 1
    store = STORE[0]
    regions = []
    for layout, top in SIDES:
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.cell(top).begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    polygons, area, box = 0, 0, None
    if not difference.is_empty():
        difference.flatten()
        polygons = difference.count()
        area = difference.area()
        box = difference.bbox()
    regions = difference = None
    removed, added = text_difference(key)
    return key, polygons, area, box, sum(removed.values()), sum(added.values()), time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="reference GDS")
    parser.add_argument("--new", required=True, help="GDS to hold to it")
    parser.add_argument("--top", required=True, help="top cell, compared flattened")
    parser.add_argument("--may-change", required=True, help="kit layer names that may differ, such as Metal1,Via1,Metal2")
    parser.add_argument("--layer-properties", help="the kit's KLayout layer properties (default: the kit's sg13g2.lyp)")
    parser.add_argument("--processes", type=int, default=3, help="worker processes, one layer each at a time")
    args = parser.parse_args()
    started = time.time()

    properties = args.layer_properties or os.path.join(os.environ.get("PDK_ROOT", ""), KIT_LAYERS)
    numbers, purposes = kit_layers(properties)
    names = {number: name for name, number in numbers.items()}
    purpose_of = {key: name.split(".", 1)[1] for name, key in purposes.items() if "." in name}
    allowed = allowed_layers(args.may_change, numbers)

    def label(key):
        text = f"{names.get(key[0], 'unnamed')} {key[0]}/{key[1]}"
        return text + (f" ({purpose_of[key]})" if key in purpose_of else "")

    for path in (args.old, args.new):
        SIDES.append(read_layout(path, args.top))
        print(f"read {path} in {time.time() - started:.0f} s")
    (old, _), (new, _) = SIDES
    if abs(old.dbu - new.dbu) > 1e-12:
        raise Failure(f"database units differ: {old.dbu} um in {args.old}, {new.dbu} um in {args.new}")

    keys = set()
    for (layout, top), path in zip(SIDES, (args.old, args.new)):
        if all(layout.cell(top).bbox(index).empty() for index in layout.layer_indexes()):
            raise Failure(f"no shapes under {args.top} in {path}")
        keys.update((info.layer, info.datatype) for info in layout.layer_infos())

    # Largest layers first, so that no worker is left with a big one at the end
    def size(key):
        total = 0
        for layout, top in SIDES:
            index = layout.find_layer(*key)
            if index is not None:
                total += sum(layout.cell(c).shapes(index).size() for c in layout.each_cell_bottom_up())
        return total
    order = sorted(keys, key=size, reverse=True)

    processes = max(1, min(args.processes, len(order)))
    if processes > 1:
        with multiprocessing.get_context("fork").Pool(processes) as pool:
            results = list(pool.imap_unordered(compare, order, chunksize=1))
    else:
        results = [compare(key) for key in order]

    changed = []
    outside = []
    for key, polygons, area, box, removed, added, seconds in sorted(results):
        if not (polygons or removed or added):
            continue
        parts = []
        if polygons:
            where = f"{box.left * old.dbu:.3f},{box.bottom * old.dbu:.3f} to {box.right * old.dbu:.3f},{box.top * old.dbu:.3f}"
            parts.append(f"XOR {polygons} polygon(s), {area * old.dbu ** 2:.4f} um2 within {where}")
        if removed or added:
            parts.append(f"labels {removed} only in the old file, {added} only in the new")
        kind = "may change" if key[0] in allowed else "NOT ALLOWED"
        print(f"differs {label(key)}: {'; '.join(parts)} [{kind}]")
        (changed if key[0] in allowed else outside).append(label(key))

    slowest = max(results, key=lambda result: result[-1])
    print(f"compared {len(results)} layer/datatypes of {args.top} flattened, {len(changed) + len(outside)} differ; "
          f"{time.time() - started:.0f} s with {processes} processes (slowest {label(slowest[0])}, {slowest[-1]:.0f} s)")
    print("base layers changed (outside --may-change): " + (", ".join(outside) if outside else "none"))
    if outside:
        print(f"FAIL gds_layers: {len(outside)} layer/datatype(s) outside {args.may_change} differ: {', '.join(outside)}"
              + (f"; allowed changes on {', '.join(changed)}" if changed else ""))
        return 1
    print(f"PASS gds_layers: no layer outside {args.may_change} differs; changed: "
          + (", ".join(changed) if changed else "none"))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL gds_layers: {failure}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL gds_layers: the comparison stopped on {type(error).__name__}: {error}")
        sys.exit(1)
