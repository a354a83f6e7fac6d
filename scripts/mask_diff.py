#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one top cell."""

import argparse
import collections
import itertools
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
LOCATIONS = 3


class MapError(Exception):
    pass


def read_layer_map(paths):
    """Names of GDS layer/datatype pairs, the first file that names a pair winning."""
    names = {}
    for path in paths:
        entries = []
        if path.endswith(".lyt"):
            text = open(path).read()
            block = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
            if not block:
                raise MapError(f"{path}: no LEF/DEF layer map")
            for name, layer, datatype in re.findall(r"'([^':]+?) : (\d+)/(\d+)'", block.group(1)):
                entries.append((name, int(layer), int(datatype)))
        else:
            for properties in ElementTree.parse(path).getroot().iter("properties"):
                source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", properties.findtext("source") or "")
                label = re.fullmatch(r"\d+\s*/\s*\d+\s+(.+)", properties.findtext("name") or "")
                if not source or not label:
                    continue
                words = label.group(1).split()
                if len(words) > 1 and words[-1].lower() in PURPOSES:
                    name = "_".join(words[:-1]) + PURPOSES[words[-1].lower()]
                else:
                    name = "_".join(words)
                entries.append((name, int(source.group(1)), int(source.group(2))))
        if not entries:
            raise MapError(f"{path}: no layer names")
        for name, layer, datatype in entries:
            names.setdefault((layer, datatype), name)
    return names


def layer_group(name):
    return name.split(".")[0]


def drawn_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def texts(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter((shape.text_string, shape.text_trans.to_s())
                               for shape in cell.shapes(index).each(db.Shapes.STexts))


def instances(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        found[(instance.cell.name, array.trans.to_s(), array.a.to_s(), array.b.to_s(), array.na, array.nb)] += 1
    return found


def local_region(cell, index):
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def box_text(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="GDS before the change")
    parser.add_argument("final", help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--layer-map", nargs="+", required=True,
                        help="layer names: the platform's technology (.lyt) and layer properties (.lyp)")
    parser.add_argument("--name", nargs="*", default=[], metavar="NAME=LAYER/DATATYPE",
                        help="a name for a layer that the map leaves out")
    parser.add_argument("--held", nargs="+", required=True, help="layers that must not change")
    parser.add_argument("--free", nargs="+", required=True,
                        help="layers that may change; every other layer counts as base and must not change")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    def error(text):
        print(f"mask diff: ERROR {text}")
        print("masks: not compared")
        return 2

    # Layer names
    try:
        names = read_layer_map(args.layer_map)
    except (OSError, ElementTree.ParseError, MapError) as problem:
        return error(f"layer map: {problem}")
    for item in args.name:
        match = re.fullmatch(r"([^=]+)=(\d+)/(\d+)", item)
        if not match:
            return error(f"--name {item} is not NAME=LAYER/DATATYPE")
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    groups = {layer_group(name) for name in names.values()}
    for name in args.held + args.free:
        if name not in groups:
            return error(f"layer {name} is not in the layer map")
    both = set(args.held) & set(args.free)
    if both:
        return error(f"layers both held and free: {' '.join(sorted(both))}")

    def layer_class(name):
        group = layer_group(name)
        return "held" if group in args.held else "free" if group in args.free else "base"

    # Layouts
    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as problem:
            return error(f"{path}: {problem}")
        if not layout.has_cell(args.top):
            return error(f"{path}: no cell {args.top}")
        layouts.append(layout)
    start, final = layouts
    if abs(start.dbu - final.dbu) > 1e-12:
        return error(f"database units differ: {start.dbu} and {final.dbu}")
    dbu = start.dbu
    start_layers, final_layers = drawn_layers(start), drawn_layers(final)
    pairs = sorted(set(start_layers) | set(final_layers))
    unmapped = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
    if unmapped:
        return error(f"layers without a name in the layer map: {' '.join(unmapped)}")
    print(f"start: {args.start}")
    print(f"final: {args.final}")
    print(f"top cell {args.top}, {len(pairs)} layers drawn, {len(names)} names in the layer map")
    print(f"held: {' '.join(args.held)}; free: {' '.join(args.free)}; every other layer is base")

    # Each layer flattened from the top, in deep mode so that the cells are
    # compared once and not once for each instance
    store = db.DeepShapeStore()
    store.threads = args.threads
    start_top, final_top = start.cell(args.top), final.cell(args.top)
    differing = []
    locations = []
    print()
    print(f"{'layer':<14} {'gds':<8} {'class':<6} {'result':<8} {'xor um2':>12} {'texts':>6}")
    for pair in pairs:
        name = names[pair]
        start_index, final_index = start_layers.get(pair), final_layers.get(pair)
        start_region = db.Region(start_top.begin_shapes_rec(start_index), store) if start_index is not None \
            else db.Region()
        final_region = db.Region(final_top.begin_shapes_rec(final_index), store) if final_index is not None \
            else db.Region()
        difference = start_region ^ final_region
        area = difference.area() * dbu * dbu
        # Labels of the top itself, since the cells' own are compared below
        start_texts, final_texts = texts(start_top, start_index), texts(final_top, final_index)
        text_changes = sum(((start_texts - final_texts) + (final_texts - start_texts)).values())
        same = difference.is_empty() and text_changes == 0
        if not same:
            differing.append(name)
            for polygon in itertools.islice(difference.each(), LOCATIONS):
                locations.append(f"  {name} {pair[0]}/{pair[1]}: {box_text(polygon.bbox(), dbu)} um")
        gds = f"{pair[0]}/{pair[1]}"
        print(f"{name:<14} {gds:<8} {layer_class(name):<6} "
              f"{'same' if same else 'differs':<8} {area:>12.4f} {text_changes:>6}")
    if locations:
        print()
        print(f"first differences of each layer (up to {LOCATIONS}), as boxes in um:")
        print("\n".join(locations))

    # Every cell below the top on its own, since a change inside a cell on a
    # free layer does not show as a held or base difference once flattened
    start_cells = {cell.name for cell in start.each_cell()} - {args.top}
    final_cells = {cell.name for cell in final.each_cell()} - {args.top}
    changed_cells = []
    for cell_name in sorted(start_cells & final_cells):
        start_cell, final_cell = start.cell(cell_name), final.cell(cell_name)
        reasons = []
        for pair in pairs:
            start_index, final_index = start_layers.get(pair), final_layers.get(pair)
            if not (local_region(start_cell, start_index) ^ local_region(final_cell, final_index)).is_empty() \
                    or texts(start_cell, start_index) != texts(final_cell, final_index):
                reasons.append(names[pair])
        if instances(start_cell) != instances(final_cell):
            reasons.append("instances")
        if reasons:
            changed_cells.append(f"{cell_name} ({' '.join(reasons)})")

    # A cell of one file only may be wiring (a via of the router), which the
    # flattened layers judge. It must not hold instances or base layers.
    lone_cells = []
    for layout, cells, label in ((start, start_cells - final_cells, "start"), (final, final_cells - start_cells, "final")):
        layers = drawn_layers(layout)
        for cell_name in sorted(cells):
            cell = layout.cell(cell_name)
            base = [names[pair] for pair, index in layers.items()
                    if layer_class(names[pair]) == "base" and not cell.shapes(index).is_empty()]
            print(f"cell {cell_name} only in the {label} GDS")
            if cell.child_instances() or base:
                lone_cells.append(f"{cell_name} ({label} only, "
                                  f"{'instances' if cell.child_instances() else 'base layers ' + ' '.join(base)})")
    print()
    print(f"cells below the top: {len(start_cells & final_cells)} in both, {len(changed_cells)} differing, "
          f"{len(start_cells - final_cells)} only in the start, {len(final_cells - start_cells)} only in the final")
    for line in changed_cells + lone_cells:
        print(f"  cell differs: {line}")

    # Verdict
    held = [name for name in differing if layer_class(name) == "held"]
    base = [name for name in differing if layer_class(name) == "base"]
    print(f"time {time.time() - started:.0f} s")
    summary = f"masks differing: {len(differing)} of {len(pairs)}"
    if differing:
        summary += f" ({' '.join(differing)})"
    summary += f"; held layers differing: {' '.join(held)}" if held else "; held layers unchanged"
    summary += f"; base layers differing: {' '.join(base)}" if base else "; base layers unchanged"
    if changed_cells or lone_cells:
        summary += f"; cells differing: {len(changed_cells) + len(lone_cells)}"
    else:
        summary += f"; {len(start_cells & final_cells)} cells unchanged"
    print(summary)
    return 1 if held or base or changed_cells or lone_cells else 0


if __name__ == "__main__":
    sys.exit(main())
