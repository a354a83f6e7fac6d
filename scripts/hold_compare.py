#!/usr/bin/env python3
"""Hold slack inside each tile, flat timing against the tile alone, endpoint by endpoint."""

import argparse
import math
import re
import sys
from pathlib import Path

COLUMNS = ["tile", "endpoint", "slack_ps", "start_kind", "start", "launch_ps", "arrival_ps",
           "capture_ps", "library_ps", "required_ps"]
NUMBERS = ["slack_ps", "arrival_ps", "capture_ps", "library_ps", "required_ps"]
QUANTILES = [0.01, 0.05, 0.25, 0.50, 0.75, 0.95, 0.99]


class JoinError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise JoinError(f"{where}: cannot parse {text!r} as ps") from None
    if not math.isfinite(value):
        raise JoinError(f"{where}: cannot parse {text!r} as ps")
    return value


def read_side(path, mode, side):
    """Rows of one session's table by (tile, endpoint), and its tile count."""
    path = Path(path)
    if not path.is_file():
        raise JoinError(f"{path}: no such table")
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        raise JoinError(f"{path}: truncated table")
    head = lines[0].split()
    if len(head) != 7 or head[:4] != ["#", "hold", mode, side] or not head[6].isdigit():
        raise JoinError(f"{path}:1: expected '# hold {mode} {side} CORNER BLOCK TILES', found {lines[0]!r}")
    tiles = int(head[6])
    if lines[1].split("\t") != COLUMNS:
        raise JoinError(f"{path}:2: unexpected columns {lines[1]!r}")
    if lines[-1] != "# end":
        raise JoinError(f"{path}: no end line, the session stopped early")

    rows = {}
    for number_of_line, line in enumerate(lines[2:-1], start=3):
        where = f"{path}:{number_of_line}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise JoinError(f"{where}: {len(fields)} fields instead of {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["slack_ps"] == "none":
            if any(row[column] != "none" for column in COLUMNS[3:]):
                raise JoinError(f"{where}: an endpoint without a path must have none in every column")
            row["timed"] = False
        else:
            for column in NUMBERS:
                row[column] = number(row[column], where)
            row["launch_ps"] = None if row["launch_ps"] == "-" else number(row["launch_ps"], where)
            row["timed"] = True
        key = (row["tile"], row["endpoint"])
        if key in rows:
            raise JoinError(f"{where}: endpoint {row['endpoint']} listed twice for {row['tile']}")
        rows[key] = row
    if not rows:
        raise JoinError(f"{path}: no endpoint")
    return rows, tiles


def natural(name):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", name)]


def parts(row):
    """Slack split into data path, skew and check (required less capture), in ps."""
    check = row["required_ps"] - row["capture_ps"]
    if row["launch_ps"] is None:
        return None, None, check
    return row["arrival_ps"] - row["launch_ps"], row["capture_ps"] - row["launch_ps"], check


def join(mode, alone_path, flat_path, expected_tiles):
    alone, alone_tiles = read_side(alone_path, mode, "alone")
    flat, flat_tiles = read_side(flat_path, mode, "flat")
    if alone_tiles != 1 or {tile for tile, _ in alone} != {"-"}:
        raise JoinError(f"{alone_path}: the tile alone must be one level named -")
    tiles = sorted({tile for tile, _ in flat}, key=natural)
    if len(tiles) != flat_tiles or len(tiles) != expected_tiles:
        raise JoinError(f"{flat_path}: {len(tiles)} tiles in the rows, {flat_tiles} in the header,"
                        f" {expected_tiles} expected")

    names = {endpoint for _, endpoint in alone}
    joined = []
    for tile in tiles:
        inside = {endpoint for flat_tile, endpoint in flat if flat_tile == tile}
        missing_flat = sorted(names - inside)
        missing_alone = sorted(inside - names)
        if missing_flat or missing_alone:
            problems = []
            if missing_flat:
                problems.append(f"{len(missing_flat)} endpoints missing in flat timing (first {missing_flat[0]})")
            if missing_alone:
                problems.append(f"{len(missing_alone)} endpoints missing in the tile alone (first {missing_alone[0]})")
            raise JoinError(f"{mode}, {tile}: " + ", ".join(problems))
        for endpoint in sorted(names):
            joined.append((mode, tile, endpoint, alone[("-", endpoint)], flat[(tile, endpoint)]))
    return joined, tiles


def quantile(values, fraction):
    position = fraction * (len(values) - 1)
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def distribution(label, values):
    values = sorted(values)
    if not values:
        return f"{label:<22} {0:>7}  no endpoint timed on both sides"
    cells = [values[0]] + [quantile(values, fraction) for fraction in QUANTILES] + [values[-1]]
    return f"{label:<22} {len(values):>7}" + "".join(f" {value:>8.3f}" for value in cells)


def start_label(row):
    if not row["timed"]:
        return "none"
    return f"{row['start_kind']}:{row['start']}"


def cause(alone, flat, deltas):
    if alone["start_kind"] == "port":
        return "input port driven by the top instead of the tile's input budget"
    if flat["start_kind"] != alone["start_kind"] or flat["start"] != alone["start"]:
        return "another startpoint is worst in flat timing"
    data, skew, check = deltas
    if None in (data, skew):
        return "startpoint without a clock arrival"
    if abs(skew) > 1 and abs(skew + check) < 0.1 * abs(skew):
        return "early-late spread of the top's trunk, removed again as common-path pessimism"
    largest = max((abs(data), "data path"), (abs(skew), "skew of the tile's tree under the top's trunk"),
                  (abs(check), "pessimism removal and library hold time"))
    return largest[1]


def format_delta(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", metavar=("MODE", "ALONE", "FLAT"), required=True,
                        help="the two session tables of one mode")
    parser.add_argument("--tiles", type=int, required=True, help="tile instances expected in flat timing")
    parser.add_argument("--margin", type=float, required=True, help="hold repair margin of the tile, ps")
    parser.add_argument("--timer-difference", type=float, default=0.5,
                        help="largest hold difference between the sign-off's timer and the flow's, ps")
    parser.add_argument("--near", type=float, default=10.0,
                        help="an endpoint within this many ps above the margin alone counts as near it")
    parser.add_argument("--worst", type=int, default=20, help="endpoints listed with the largest drop")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        joined = []
        tiles_by_mode = {}
        for mode, alone_path, flat_path in args.pair:
            rows, tiles = join(mode, alone_path, flat_path, args.tiles)
            joined += rows
            tiles_by_mode[mode] = tiles
    except JoinError as error:
        print(f"hold compare: {error}", file=sys.stderr)
        return 1

    # Per-endpoint table
    compared = []
    counts = {}
    with open(args.table + ".new", "w") as table:
        table.write("\t".join(["mode", "tile", "endpoint", "alone_ps", "flat_ps", "difference_ps",
                               "alone_start", "flat_start", "delta_data_ps", "delta_skew_ps",
                               "delta_check_ps"]) + "\n")
        for mode, tile, endpoint, alone, flat in joined:
            state = {(True, True): "timed", (False, False): "untimed",
                     (True, False): "alone only", (False, True): "flat only"}[(alone["timed"], flat["timed"])]
            counts[(mode, state)] = counts.get((mode, state), 0) + 1
            fields = [mode, tile, endpoint, "none", "none", "none", start_label(alone), start_label(flat),
                      "-", "-", "-"]
            if alone["timed"]:
                fields[3] = f"{alone['slack_ps']:.3f}"
            if flat["timed"]:
                fields[4] = f"{flat['slack_ps']:.3f}"
            if state == "timed":
                difference = flat["slack_ps"] - alone["slack_ps"]
                before, after = parts(alone), parts(flat)
                deltas = tuple(None if None in (one, other) else other - one for one, other in zip(before, after))
                fields[5] = f"{difference:.3f}"
                fields[8:] = [format_delta(value) for value in deltas]
                compared.append((difference, mode, tile, endpoint, alone, flat, deltas))
            table.write("\t".join(fields) + "\n")
    Path(args.table + ".new").rename(args.table)

    if not compared:
        print("hold compare: no endpoint is timed on both sides", file=sys.stderr)
        return 1

    # Distributions
    modes = list(tiles_by_mode)
    heading = f"{'':<22} {'count':>7}" + "".join(f" {name:>8}" for name in
                                               ["min", "p1", "p5", "p25", "p50", "p75", "p95", "p99", "max"])
    lines = ["Hold slack inside the tile at FF, flat timing less the tile alone (ps)", ""]
    for mode in modes:
        in_mode = [entry for entry in compared if entry[1] == mode]
        lines += [f"Mode {mode}", heading]
        for tile in tiles_by_mode[mode]:
            lines.append(distribution(tile, [entry[0] for entry in in_mode if entry[2] == tile]))
        lines.append(distribution("all tiles", [entry[0] for entry in in_mode]))
        lines.append(distribution("  started inside", [entry[0] for entry in in_mode
                                                        if entry[4]["start_kind"] == "inside"]))
        lines.append(distribution("  started at a port", [entry[0] for entry in in_mode
                                                           if entry[4]["start_kind"] == "port"]))
        lines.append(distribution(f"  alone < {args.margin + args.near:g} ps",
                                  [entry[0] for entry in in_mode
                                   if entry[4]["slack_ps"] < args.margin + args.near]))
        lines.append("endpoints: " + ", ".join(f"{counts.get((mode, state), 0)} {state}"
                                               for state in ["timed", "untimed", "alone only", "flat only"]))
        lines.append("")
    lines += ["Both modes", heading, distribution("all tiles", [entry[0] for entry in compared]), ""]

    # One-sided endpoints
    one_sided = [(mode, tile, endpoint, alone, flat) for mode, tile, endpoint, alone, flat in joined
                 if alone["timed"] != flat["timed"]]
    if one_sided:
        lines.append("Endpoints timed on one side only")
        shown = {}
        for mode, tile, endpoint, alone, flat in one_sided:
            key = (mode, endpoint, start_label(alone), start_label(flat))
            shown.setdefault(key, []).append(tile)
        for (mode, endpoint, alone_start, flat_start), tiles in sorted(shown.items()):
            lines.append(f"  {mode} {endpoint}: alone from {alone_start}, flat from {flat_start}"
                         f" ({len(tiles)} tiles)")
        lines.append("")

    # Largest drops
    compared.sort(key=lambda entry: (entry[0], entry[1], entry[2], entry[3]))
    lines.append("Largest drops from alone to flat (ps), each endpoint once with its worst tile")
    by_endpoint = {}
    for entry in compared:
        by_endpoint.setdefault((entry[1], entry[3]), []).append(entry)
    for group in sorted(by_endpoint.values(), key=lambda group: group[0][0])[:args.worst]:
        difference, mode, tile, endpoint, alone, flat, deltas = group[0]
        others = f" and {len(group) - 1} more tiles" if len(group) > 1 else ""
        lines.append(f"  {difference:8.3f} {mode:<5} {tile}{others} {endpoint}")
        lines.append(f"           alone {alone['slack_ps']:.3f} from {start_label(alone)},"
                     f" flat {flat['slack_ps']:.3f} from {start_label(flat)}")
        lines.append(f"           data {format_delta(deltas[0])}, skew {format_delta(deltas[1])},"
                     f" check {format_delta(deltas[2])}: {cause(alone, flat, deltas)}")
    lines.append("")

    # Margin
    # A repaired endpoint sits at the margin alone and must stay at or above
    # zero flat, so the margin must cover the largest drop plus the timers'
    # own difference.
    worst = compared[0][0]
    near = [entry[0] for entry in compared if entry[4]["slack_ps"] < args.margin + args.near]
    worst_near = min(near) if near else None
    flat_worst = min(entry[5]["slack_ps"] for entry in compared)
    alone_worst = min(entry[4]["slack_ps"] for entry in compared)
    needed = max(0.0, -worst) + args.timer_difference
    figures = [
        ("worst alone slack inside the tile", alone_worst),
        ("worst flat slack inside the tiles", flat_worst),
        ("largest drop, every endpoint", worst),
        (f"largest drop, alone below {args.margin + args.near:g} ps", worst_near),
        ("timer difference allowed", args.timer_difference),
        ("margin the drops call for", needed),
        ("margin of the tile's repair", args.margin),
    ]
    lines.append("Margin (ps)")
    for label, value in figures:
        lines.append(f"  {label:<44}" + ("    none" if value is None else f"{value:8.3f}"))
    Path(args.summary + ".new").write_text("\n".join(lines) + "\n")
    Path(args.summary + ".new").rename(args.summary)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
