#!/usr/bin/env python3
"""Windows of a DRC sample that hold an ECO's new cells and new wiring."""

import argparse
import glob
import math
import os
import re
import sys

# Window grid of the sign-off's DRC sample on the top: 51 x 9 windows
GRID_COLUMNS = 51
GRID_ROWS = 9

# Via layers, clipped to the window in both directions, whose shapes give
# its place: the first that the window holds, from the lowest up (a window
# over a tile holds only the top's upper vias). A window that ends just past
# a tile's edge can hold a sliver of the top's lower vias there, which places
# it one column off, so --place union takes the box around all of them.
PLACE_LAYERS = ((21, 0), (25, 0), (35, 0), (55, 0), (65, 0), (75, 0), (85, 0))


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    return units, die, components, nets


def cells(components):
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def connections(nets):
    """Each net's cell pins and ports, from the part of its entry ahead of the wiring."""
    found = {}
    for block in re.split(r"(?m)^\s*- ", nets)[1:]:
        name = block.split(None, 1)[0]
        head = re.split(r"\s\+\s|;", block, maxsplit=1)[0]
        found[name] = set(re.findall(r"\( (\S+) (\S+) \)", head))
    return found


def wiring(nets):
    """Each net's routed pieces: a layer and its points, or a via at a point."""
    found = {}
    for block in re.split(r"(?m)^\s*- ", nets)[1:]:
        name = block.split(None, 1)[0]
        pieces = set()
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", block)[1:]:
            piece = " ".join(piece.replace(";", " ").split())
            piece = re.split(r"\s\+\s", piece)[0]
            if piece:
                pieces.add(piece)
        found[name] = pieces
    return found


def piece_box(piece):
    points = []
    last = None
    for x_text, y_text in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
        x = last[0] if x_text == "*" else int(x_text)
        y = last[1] if y_text == "*" else int(y_text)
        last = (x, y)
        points.append(last)
    if not points:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def windows_of(box, die, units):
    width = (die[2] - die[0]) / GRID_COLUMNS
    height = (die[3] - die[1]) / GRID_ROWS
    columns = range(max(0, math.floor((box[0] - die[0]) / width)), min(GRID_COLUMNS - 1, math.floor((box[2] - die[0]) / width)) + 1)
    rows = range(max(0, math.floor((box[1] - die[1]) / height)), min(GRID_ROWS - 1, math.floor((box[3] - die[1]) / height)) + 1)
    return {(column, row) for column in columns for row in rows}


def checked_windows(folder, die, units, place="first"):
    """Windows of a drc folder, each placed by its lowest via layer (first) or by all of them (union)."""
    import klayout.db as db

    found = set()
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        raise ValueError(f"no window GDS in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        box = db.Box()
        for layer in PLACE_LAYERS:
            index = layout.find_layer(*layer)
            if index is not None:
                box += db.Region(layout.top_cell().begin_shapes_rec(index)).bbox()
                if not box.empty() and place == "first":
                    break
        if box.empty():
            raise ValueError(f"{path}: no shape on any of the via layers {PLACE_LAYERS}")
        scale = units * layout.dbu
        centre = ((box.left + box.right) / 2 * scale, (box.bottom + box.top) / 2 * scale)
        found |= windows_of((centre[0], centre[1], centre[0], centre[1]), die, units)
    return found, len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the ECO's start")
    parser.add_argument("--final", required=True, help="DEF of the ECO's result")
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs on the final layout, as NAME=FOLDER")
    parser.add_argument("--grid", help="columns x rows of the sample's window grid, as 52x9")
    parser.add_argument("--touched", action="store_true",
                        help="also the windows of removed wiring and removed cells, and of cells whose pins changed nets")
    parser.add_argument("--place", choices=("first", "union"), default="first",
                        help="place each window GDS by its lowest via layer or by the box around all its via layers")
    args = parser.parse_args()

    global GRID_COLUMNS, GRID_ROWS
    if args.grid:
        match = re.fullmatch(r"(\d+)x(\d+)", args.grid)
        if not match:
            print(f"eco drc windows: FAIL grid {args.grid} is not COLUMNSxROWS")
            return 1
        GRID_COLUMNS, GRID_ROWS = int(match.group(1)), int(match.group(2))

    units, die, start_components, start_nets = def_sections(args.start)
    _, _, final_components, final_nets = def_sections(args.final)

    # New cells and new wiring
    changed = {}

    def mark(box, label):
        for window in windows_of(box, die, units):
            changed.setdefault(window, set()).add(label)

    start_cells = cells(start_components)
    final_cells = cells(final_components)
    for name, (master, x, y) in final_cells.items():
        if name not in start_cells and not master.startswith(("FILLER", "TAPCELL")):
            mark((x, y, x, y), f"cell {name}")
    start_wiring = wiring(start_nets)
    final_wiring = wiring(final_nets)
    for name, pieces in final_wiring.items():
        for piece in pieces - start_wiring.get(name, set()):
            box = piece_box(piece)
            if box:
                mark(box, f"net {name}")

    # Removed cells and wiring, and pins that changed nets
    if args.touched:
        for name, (master, x, y) in start_cells.items():
            if name not in final_cells and not master.startswith(("FILLER", "TAPCELL")):
                mark((x, y, x, y), f"cell {name}")
        for name, pieces in start_wiring.items():
            for piece in pieces - final_wiring.get(name, set()):
                box = piece_box(piece)
                if box:
                    mark(box, f"net {name}")
        start_connections = connections(start_nets)
        final_connections = connections(final_nets)
        for name in set(start_connections) | set(final_connections):
            for instance, _ in start_connections.get(name, set()) ^ final_connections.get(name, set()):
                place = final_cells.get(instance) or start_cells.get(instance)
                if place:
                    mark((place[1], place[2], place[1], place[2]), f"cell {instance}")
    kind = "changed" if args.touched else "new"
    if not changed:
        print(f"eco drc windows: FAIL no {kind} cell or wiring found between the two DEFs")
        return 1
    print(f"{len(changed)} windows hold {kind} cells or {kind} wiring")

    # Draws that checked each changed window
    draws = {}
    for item in args.drc:
        label, folder = item.split("=", 1)
        try:
            checked, count = checked_windows(folder, die, units, args.place)
        except (OSError, ValueError) as error:
            print(f"eco drc windows: FAIL {label}: {error}")
            return 1
        covered = set(changed) & checked
        print(f"{label}: {count} windows checked, {len(covered)} of {len(changed)} changed windows among them")
        for window in covered:
            draws.setdefault(window, []).append(label)

    missed = 0
    for column, row in sorted(changed, key=lambda window: (window[1], window[0])):
        labels = draws.get((column, row), [])
        missed += not labels
        print(f"  c{column}r{row}: {len(changed[(column, row)])} changes, checked by {', '.join(labels) or 'no draw'}")
    if missed:
        print(f"eco drc windows: FAIL {missed} of {len(changed)} changed windows checked by no draw")
        return 1
    print(f"eco drc windows: PASS every one of {len(changed)} changed windows checked by a draw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
