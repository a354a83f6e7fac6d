#!/usr/bin/env python3
"""Fingerprint of a DEF: cells, places, pins, nets and wires, without dates or header."""

import argparse
import hashlib
import re
import sys

def statements(text):
    """Split a DEF section body into statements, each starting with '-'."""
    items = []
    for chunk in re.split(r"(?m)^\s*-\s", text):
        chunk = " ".join(chunk.split())
        if chunk:
            items.append(chunk)
    return items


def fingerprint(path):
    with open(path) as handle:
        text = handle.read()
    figures = {}

    # Outline
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    figures["outline"] = (1, hashlib.sha256(die.group(0).encode()).hexdigest())

    # Rows and tracks are single lines, the rest are sections
    for keyword in ("ROW", "TRACKS"):
        lines = sorted(re.findall(rf"^{keyword} .*;$", text, re.M))
        if not lines:
            raise ValueError(f"{path}: no {keyword} lines")
        figures[keyword.lower()] = (len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest())
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        items = statements(match.group(2))
        if len(items) != int(match.group(1)):
            raise ValueError(f"{path}: {name} declares {match.group(1)} items and holds {len(items)}")
        items.sort()
        figures[name.lower()] = (len(items), hashlib.sha256("\n".join(items).encode()).hexdigest())

    # Wire segments and vias, counted for the record
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S).group(1)
    figures["wire_points"] = (len(re.findall(r"\( [-\d*]+ [-\d*]+", nets)), "-")

    total = hashlib.sha256()
    for key in sorted(figures):
        total.update(f"{key} {figures[key][0]} {figures[key][1]}\n".encode())
    figures["total"] = (sum(count for key, (count, _) in figures.items() if key != "wire_points"),
                        total.hexdigest())
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--expect", help="fingerprint file that the DEF must match")
    parser.add_argument("--write", help="write the fingerprint to this file")
    args = parser.parse_args()

    try:
        figures = fingerprint(args.def_file)
    except (OSError, ValueError) as error:
        print(f"fingerprint: FAIL {error}")
        return 1
    lines = [f"{key} {count} {digest}" for key, (count, digest) in sorted(figures.items())]
    if args.write:
        with open(args.write, "w") as handle:
            handle.write(f"# written by scripts/layout_fingerprint.py from {args.def_file}\n")
            handle.write("\n".join(lines) + "\n")

    if not args.expect:
        print("\n".join(lines))
        return 0
    try:
        with open(args.expect) as handle:
            expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"fingerprint: FAIL {error}")
        return 1
    if not expected:
        print(f"fingerprint: FAIL {args.expect} holds no fingerprint")
        return 1
    found = {line.split()[0]: line for line in lines}
    differing = 0
    for line in expected:
        key = line.split()[0]
        if found.get(key) != line:
            differing += 1
            print(f"differs: {key}: expected '{line}', found '{found.get(key, 'nothing')}'")
    if differing or len(expected) != len(lines):
        print(f"fingerprint: FAIL {args.def_file} differs from {args.expect} in {differing} items")
        return 1
    print(f"fingerprint: PASS {args.def_file} matches {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
