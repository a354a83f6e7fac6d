#!/usr/bin/env python3
"""Which draw of the sign-off's DRC sample checked each window of a layout."""

import argparse
import re
import sys

import eco_drc_windows as windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--grid", required=True, help="columns x rows of the sample's window grid, as 6x8")
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs, as NAME=FOLDER")
    parser.add_argument("--table", help="file for the table of windows and draws")
    parser.add_argument("--list-missed", action="store_true",
                        help="list the windows that no draw checked, as not checked, without failing")
    args = parser.parse_args()

    match = re.fullmatch(r"(\d+)x(\d+)", args.grid)
    if not match:
        print(f"drc coverage: FAIL grid {args.grid} is not COLUMNSxROWS")
        return 1
    windows.GRID_COLUMNS, windows.GRID_ROWS = int(match.group(1)), int(match.group(2))
    units, die, _, _ = windows.def_sections(args.def_file)

    # Draws that checked each window
    draws = {}
    for item in args.drc:
        label, _, folder = item.partition("=")
        try:
            checked, count = windows.checked_windows(folder, die, units)
        except (OSError, ValueError) as error:
            print(f"drc coverage: FAIL {label}: {error}")
            return 1
        print(f"{label}: {count} windows checked")
        for window in checked:
            draws.setdefault(window, []).append(label)

    lines = []
    missed = []
    for row in range(windows.GRID_ROWS):
        for column in range(windows.GRID_COLUMNS):
            labels = draws.get((column, row), [])
            lines.append(f"c{column}r{row} {' '.join(labels) if labels else '-'}")
            if not labels:
                missed.append(f"c{column}r{row}")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    total = windows.GRID_COLUMNS * windows.GRID_ROWS
    print(f"{total - len(missed)} of {total} windows checked by at least one draw "
          f"({100.0 * (total - len(missed)) / total:.1f} %)")
    for window in missed:
        print(f"{window}: checked by no draw")
    if missed and args.list_missed:
        print(f"not checked: {len(missed)} windows")
        return 0
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
