#!/usr/bin/env python3
"""A hand-off read-back log that fails at one listed Liberty row alone, and within it at one arc."""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+(?: \S+)*?)\s+(\d+) ports, (\d+) arcs\s+([+-]\d+\.\d+) ps\s+(\d+)\s+FAIL$")
SUMMARY = re.compile(r"^Hand-off read-back: (\d+) failed$")
NOTE = re.compile(r"^\s+note: (\S+) (\S+) (\S+): (.*)$")
ARC_NOTE = re.compile(r"^(\S+) (rise|fall): ([+-]\d+\.\d+) ps$")


def check(lines, args):
    """The reasons why the log is not the listed miss alone; empty when it is."""
    summaries = [int(match.group(1)) for match in map(SUMMARY.match, lines) if match]
    if len(summaries) != 1:
        return [f"{len(summaries)} summary lines, where one is expected"]
    if summaries[0] == 0:
        return []

    level, mode, corner, group, arc = args.row
    problems = []
    failing = [line for line in lines if line.rstrip().endswith(" FAIL")]
    if summaries[0] != 1 or len(failing) != 1:
        problems.append(f"{summaries[0]} misses counted and {len(failing)} failing rows, where the listed row alone may fail")
    rows = [match for match in (ROW.match(line.strip()) for line in failing) if match]
    listed = [row for row in rows if row.groups()[:5] == (level, mode, corner, group, arc)]
    if len(listed) != 1:
        problems.append(f"the failing rows are not the listed row {level} {mode} {corner} {group} {arc}")
        return problems

    worst, over = float(listed[0].group(8)), int(listed[0].group(9))
    if over != 1:
        problems.append(f"{over} arcs over the tolerance in the listed row, where one may be")
    if not 0 < worst <= args.most:
        problems.append(f"the listed row's worst difference {worst:+.2f} ps lies outside 0 to +{args.most:.2f} ps")

    # Every note of the row's level, mode and corner belongs to a failing row,
    # since a passing row writes none, so the listed arc must be the only one.
    notes = [match.group(4) for match in map(NOTE.match, lines)
             if match and (match.group(1), match.group(2), match.group(3)) == (level, mode, corner)]
    arcs = [ARC_NOTE.match(note) for note in notes]
    if len(notes) != 1 or not arcs[0]:
        problems.append(f"{len(notes)} notes for {level} {mode} {corner}, where one note of the listed arc is expected: " +
                        "; ".join(notes))
    elif f"{arcs[0].group(1)} {arcs[0].group(2)}" != args.arc or float(arcs[0].group(3)) != worst:
        problems.append(f"the note names {notes[0]}, where the listed arc is {args.arc} at {worst:+.2f} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of the read-back")
    parser.add_argument("--row", nargs=5, required=True, metavar=("LEVEL", "MODE", "CORNER", "PORTS", "ARC"),
                        help="the listed row, as the Liberty table names it")
    parser.add_argument("--arc", required=True, help="the listed port and edge, as the row's note names them")
    parser.add_argument("--most", type=float, required=True, help="largest difference allowed at that arc, in ps")
    args = parser.parse_args()

    with open(args.log) as handle:
        lines = handle.read().splitlines()
    problems = check(lines, args)
    for problem in problems:
        print(f"read-back: {problem}")
    if problems:
        print("the read-back failed beyond its listed miss")
        return 1
    print("the read-back failed at its listed miss only" if any(line == "Hand-off read-back: 1 failed" for line in lines)
          else "the read-back passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
