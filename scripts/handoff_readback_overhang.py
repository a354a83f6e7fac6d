"""Copy of a GDS with one small box past the north edge of its top cell, a planted fault of the read-back."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", required=True, help="the LEF whose SIZE gives the north edge")
    parser.add_argument("--layer", required=True, help="layer/datatype, e.g. 50/0")
    parser.add_argument("--past", type=float, required=True, help="overhang in um")
    arguments = parser.parse_args()

    size = re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", open(arguments.lef).read(), re.M)
    if not size:
        sys.exit(f"no SIZE in {arguments.lef}")
    height = float(size.group(1))

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    centre = top.dbbox().center().x
    top.shapes(layout.layer(layer, datatype)).insert(
        db.DBox(centre, height - 0.1, centre + 0.048, height + arguments.past))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"{arguments.out}: a {arguments.layer} box {arguments.past * 1000:g} nm past y = {height:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
