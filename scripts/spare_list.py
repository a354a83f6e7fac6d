#!/usr/bin/env python3
"""Table of the spare groups in a placed or final DEF, for the integration notes."""
import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def fail(text):
    print(f"FAIL  {text}", file=sys.stderr)
    sys.exit(1)


def read_spares(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or COMPONENTS section")
    scale = int(units.group(1))
    groups = {}
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        match = SPARE.match(fields[1].replace("\\", ""))
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not place:
            fail(f"{path}: {fields[1]} is not placed")
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        groups.setdefault(int(match.group(1)), []).append((match.group(2), fields[2], x, y))
    if not groups:
        fail(f"{path}: no spare cells (spare_<group>_<kind>)")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Spare groups of a DEF as a table")
    parser.add_argument("def_file")
    parser.add_argument("--title", default="Spare cells")
    parser.add_argument("--out", help="file for the table, else standard output")
    arguments = parser.parse_args()

    groups = read_spares(arguments.def_file)
    masters = {}
    for cells in groups.values():
        for kind, master, _, _ in cells:
            masters.setdefault(kind, set()).add(master)
    kinds = sorted(masters)
    flops = sum(1 for cells in groups.values() for kind, _, _, _ in cells if kind == "flop")

    lines = [
        f".. list-table:: {arguments.title} ({len(groups)} groups, "
        f"{sum(len(cells) for cells in groups.values())} cells, {flops} flip-flops)",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - x (um)",
        "     - y (um)",
        "     - Cells",
    ]
    for group in sorted(groups):
        cells = groups[group]
        x = min(cell[2] for cell in cells)
        y = min(cell[3] for cell in cells)
        found = sorted(kind for kind, _, _, _ in cells)
        lines += [f"   * - ``spare_{group}_*``", f"     - {x:.3f}", f"     - {y:.3f}",
                  f"     - {'all' if found == kinds else ' '.join(found)}"]
    lines += ["", "Positions are the south-west corner of the group's cells. Cells of a group: " + ", ".join(f"{kind} ({' '.join(sorted(masters[kind]))})" for kind in kinds)
              + "."]

    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


main()
