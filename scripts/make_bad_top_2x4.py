#!/usr/bin/env python3
"""Planted faults in a copy of the placed top in two rows of four, for the floorplan check."""
import argparse
import re
import sys

PLACEMENT = r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)"


def component(text, name):
    match = re.search(rf"^ *- {re.escape(name)} \S+ {PLACEMENT}", text, re.M)
    if not match:
        sys.exit(f"no placed component {name}")
    return match


def pin(text, name):
    """The placement of a port, which stands a few lines below its name."""
    start = re.search(rf"^ *- {re.escape(name)} \+ NET ", text, re.M)
    if not start:
        sys.exit(f"no pin {name}")
    match = re.compile(PLACEMENT).search(text, start.end())
    following = re.compile(r"^ *- ", re.M).search(text, start.end())
    if not match or (following and following.start() < match.start()):
        sys.exit(f"pin {name} is not placed")
    return match


def moved(text, match, x, y):
    return text[:match.start(1)] + f"{x} {y}" + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", help="placed DEF of the top")
    parser.add_argument("bad", help="DEF to write")
    arguments = parser.parse_args()
    text = open(arguments.good).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # Tiles 2 and 3 swapped between the rows
    south, north = component(text, r"g_tile\[2\].u_tile"), component(text, r"g_tile\[3\].u_tile")
    south_xy = (int(south.group(1)), int(south.group(2)))
    north_xy = (int(north.group(1)), int(north.group(2)))
    if south_xy[1] == north_xy[1]:
        sys.exit("tiles 2 and 3 stand in one row")
    text = moved(text, south, *north_xy)
    text = moved(text, component(text, r"g_tile\[3\].u_tile"), *south_xy)

    # The last DAC port of column 1 between the first two of column 2
    first, second = pin(text, "dac_data[112]"), pin(text, "dac_data[113]")
    x = (int(first.group(1)) + int(second.group(1))) // 2
    text = moved(text, pin(text, "dac_data[111]"), x, int(first.group(2)))

    # Two north pins 0.1 um apart
    anchor = pin(text, "scan_in[0]")
    text = moved(text, pin(text, "scan_in[1]"), int(anchor.group(1)) + round(0.1 * units), int(anchor.group(2)))

    # A breakpoint table out of the column, over a tile of column 1
    sram = component(text, "u_shape_table.u_breakpoint_high.u_ram")
    text = moved(text, sram, south_xy[0] + 20 * units, south_xy[1] + 20 * units)

    with open(arguments.bad, "w") as file:
        file.write(text)


main()
