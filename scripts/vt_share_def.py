#!/usr/bin/env python3
"""SLVT share of the standard cells over a hierarchy of placed DEFs.

Each argument is DEF or DEF*COPIES (the tile counts eight times at the top).
Fill and tap cells are left out, as they hold no logic. Fails above the
limit of 25%.
"""
import re
import sys

LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"^\s*-\s+\S+\s+(\S+_ASAP7_75t_(L|SL|R|SRAM))\b")


def count(path):
    total = 0
    fast = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = CELL.match(line)
            if not match or PHYSICAL.match(match.group(1)):
                continue
            total += 1
            fast += match.group(2) == "SL"
    if total == 0:
        sys.exit(f"FAIL: no standard cells found in {path}")
    return total, fast


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: vt_share_def.py DEF[*COPIES] ...")
    total = 0
    fast = 0
    for item in sys.argv[1:]:
        path, _, copies = item.partition("*")
        cells, slvt = count(path)
        copies = int(copies or 1)
        print(f"{path}: {cells} cells, {slvt} SLVT ({100.0 * slvt / cells:.1f}%), counted {copies} times")
        total += cells * copies
        fast += slvt * copies
    share = 100.0 * fast / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
