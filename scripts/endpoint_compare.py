#!/usr/bin/env python3
"""Worst endpoints of one level in the flow's timing and in the sign-off's."""

import argparse
import sys
from pathlib import Path


def read_flow(path):
    slacks = {"max": {}, "min": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in slacks:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        slacks[fields[0]][fields[2]] = float(fields[3]) / 1000.0
    return slacks


def read_signoff(folder, corner, side):
    path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            endpoint = fields[5]
            value = float(fields[4])
            slacks[endpoint] = min(value, slacks.get(endpoint, value))
    if not slacks:
        sys.exit(f"{path}: no {side} slack rows")
    return slacks


def table(title, signoff, flow, count):
    worst_signoff = sorted(signoff, key=signoff.get)[:count]
    worst_flow = sorted(flow, key=flow.get)[:count]
    print(title)
    print(f"{'':4} {'endpoint (sign-off order)':60} {'sign-off':>9} {'flow':>9} {'flow-so':>8}")
    spread = []
    for rank, endpoint in enumerate(worst_signoff, 1):
        theirs = flow.get(endpoint)
        if theirs is None:
            print(f"{rank:4} {endpoint:60} {signoff[endpoint] * 1000:9.2f} {'-':>9} {'-':>8}")
            continue
        spread.append((theirs - signoff[endpoint]) * 1000)
        print(f"{rank:4} {endpoint:60} {signoff[endpoint] * 1000:9.2f} {theirs * 1000:9.2f} {spread[-1]:8.2f}")
    print(f"{'':4} {'endpoint (flow order)':60} {'flow':>9} {'sign-off':>9}")
    for rank, endpoint in enumerate(worst_flow, 1):
        ours = signoff.get(endpoint)
        ours_text = f"{ours * 1000:9.2f}" if ours is not None else f"{'-':>9}"
        print(f"{rank:4} {endpoint:60} {flow[endpoint] * 1000:9.2f} {ours_text}")
    if not spread:
        sys.exit(f"{title}: no endpoint in both readings")
    print(f"worst: sign-off {signoff[worst_signoff[0]] * 1000:.2f} ps, flow {flow[worst_flow[0]] * 1000:.2f} ps; "
          f"flow minus sign-off over the sign-off's {count} worst: {min(spread):+.2f} to {max(spread):+.2f} ps")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="endpoint list of flow/grade/endpoints.tcl")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()
    flow = read_flow(arguments.flow)
    for side, corner, name in (("max", "SS", "setup"), ("min", "FF", "hold")):
        signoff = read_signoff(arguments.signoff, corner, side)
        if not flow[side]:
            sys.exit(f"{arguments.flow}: no {side} rows")
        table(f"{name} at {corner} (ps)", signoff, flow[side], arguments.count)


if __name__ == "__main__":
    main()
