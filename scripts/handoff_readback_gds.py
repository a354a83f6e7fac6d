"""Read-back of the hand-off GDS: the extent of every layer against the LEF's SIZE."""

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    """(width, height) in um of a macro whose LEF ORIGIN is 0 0, else an error text."""
    try:
        text = open(path).read()
    except OSError as error:
        return f"LEF not read: {error.strerror}"
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        return f"no MACRO {macro} in the LEF"
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body.group(1), re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        return f"LEF ORIGIN {origin.group(1)} {origin.group(2)}, not 0 0"
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1), re.M)
    if not size:
        return "no SIZE in the LEF"
    return float(size.group(1)), float(size.group(2))


def layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    if not path:
        return {}
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)\s*</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


class Table:
    def __init__(self):
        self.misses = 0
        self.rows = []

    def row(self, *cells, passed):
        if not passed:
            self.misses += 1
        self.rows.append((*cells, "PASS" if passed else "FAIL"))

    def show(self, title, header):
        widths = [max(len(str(row[i])) for row in [header] + self.rows) for i in range(len(header))]
        print(f"\n{title}")
        for row in [header] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def check_cell(table, level, label, layout, cell, size, names):
    """One row a layer that reaches past the outline, one row for the rest."""
    dbu = layout.dbu
    width, height = (round(value / dbu) for value in size)
    if any(abs(value / dbu - round(value / dbu)) > 1e-6 for value in size):
        table.row(level, label, cell.name, "-", "-", f"SIZE {size[0]:g} x {size[1]:g} off the {dbu:g} um grid",
                  "-", "-", "-", "-", passed=False)
        return
    within, outside = 0, 0
    for index in layout.layer_indexes():
        box = cell.bbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        past = {"west": -box.left, "south": -box.bottom, "east": box.right - width, "north": box.top - height}
        if max(past.values()) <= 0:
            within += 1
            continue
        outside += 1
        extent = cell.dbbox_per_layer(index)
        table.row(level, label, cell.name, f"{info.layer}/{info.datatype}",
                  names.get((info.layer, info.datatype), "-"),
                  f"({extent.left:g}, {extent.bottom:g}) ({extent.right:g}, {extent.top:g})",
                  *(f"{max(value, 0) * dbu * 1000:g}" for value in past.values()), passed=False)
    table.row(level, label, cell.name, "others", f"{within} of {within + outside} layers",
              f"within (0, 0) ({size[0]:g}, {size[1]:g})", "0", "0", "0", "0", passed=within + outside > 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", nargs=3, action="append", required=True, metavar=("LEVEL", "GDS", "LEF"),
                        help="a level, its GDS and its LEF")
    parser.add_argument("--layer-names", help="KLayout layer properties file that names the layers")
    arguments = parser.parse_args()
    names = layer_names(arguments.layer_names)
    sizes = {level: lef_size(lef, level) for level, _, lef in arguments.block}

    table = Table()
    for level, gds, lef in arguments.block:
        label = gds.rsplit("/", 1)[-1]
        if isinstance(sizes[level], str):
            table.row(level, label, level, "-", "-", sizes[level], "-", "-", "-", "-", passed=False)
            continue
        layout = db.Layout()
        try:
            layout.read(gds)
        except RuntimeError as error:
            table.row(level, label, "-", "-", "-", f"GDS not read: {str(error).splitlines()[0]}",
                      "-", "-", "-", "-", passed=False)
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            table.row(level, label, " ".join(tops) or "-", "-", "-", f"top cells {tops}, not [{level}]",
                      "-", "-", "-", "-", passed=False)
            continue
        top = layout.top_cell()
        if top.bbox().empty():
            table.row(level, label, level, "-", "-", "empty layout", "-", "-", "-", "-", passed=False)
            continue
        check_cell(table, level, label, layout, top, sizes[level], names)

        # Blocks merged into this GDS, against their own LEF
        for other, size in sizes.items():
            if other == level or isinstance(size, str) or not layout.has_cell(other):
                continue
            merged = layout.cell(other)
            if merged.bbox().empty():
                table.row(level, label, other, "-", "-", "empty cell", "-", "-", "-", "-", passed=False)
            else:
                check_cell(table, level, label, layout, merged, size, names)

    table.show("GDS extent against the LEF's SIZE at origin 0 0, nm past each edge (tolerance 0)",
               ("level", "GDS", "cell", "layer", "name", "extent (um)", "west", "south", "east", "north", "result"))
    print(f"GDS read-back: {table.misses} failed")
    return 1 if table.misses else 0


if __name__ == "__main__":
    sys.exit(main())
