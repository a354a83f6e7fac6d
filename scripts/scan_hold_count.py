#!/usr/bin/env python3
"""Hold of the tile's scan paths at FF without wire and buffers, and the hold buffers they carry."""

import argparse
import math
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


class CountError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Netlist and chains

def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise CountError(f"{path}: no such netlist")
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(path.read_text()):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        cells[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((plain(name), pin))
    if not cells:
        raise CountError(f"{path}: no cell instance found")
    return cells, loads


def read_chains(path, cells):
    path = Path(path)
    if not path.is_file():
        raise CountError(f"{path}: no such chain file")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 5 or not fields[4].isdigit():
                raise CountError(f"{where}: expected 'chain INDEX SCAN_IN SCAN_OUT LENGTH', found {line!r}")
            chains.append({"index": fields[1], "in": fields[2], "out": fields[3], "length": int(fields[4]),
                           "flops": []})
            continue
        if not line.startswith(" ") or not chains:
            raise CountError(f"{where}: cannot parse {line!r}")
        flop = line.strip().replace("\\", "")
        if flop not in cells:
            raise CountError(f"{where}: flip-flop {flop} is not in the netlist")
        cell, pins = cells[flop]
        if not {"CLK", "QN", "SI"} <= set(pins):
            raise CountError(f"{where}: {flop} ({cell}) has no CLK, QN and SI connected")
        chains[-1]["flops"].append(flop)
    if not chains:
        raise CountError(f"{path}: no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CountError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flip-flops,"
                             f" its header {chain['length']}")
    return chains


def buffer_path(cells, loads, net, end):
    """Buffers and inverters from a net to its end, an (instance, pin) or an output port's net."""
    waiting = [(net, [])]
    seen = {net}
    while waiting:
        net, path = waiting.pop(0)
        if net == end:
            return path
        for instance, pin in loads.get(net, []):
            if (instance, pin) == end:
                return path
            cell, pins = cells[instance]
            if pin == "A" and set(pins) == {"A", "Y"} and pins["Y"] not in seen:
                seen.add(pins["Y"])
                waiting.append((pins["Y"], path + [instance]))
    return None


# Timer session
# Each scan path's own clock-to-QN and SI hold check are read from the
# extracted tile, and zero-wire copies of every flip-flop pair and buffer are
# timed on an ideal clock of their own.

SESSION = r"""
foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SCAN_NETLIST)
link_design $::env(SCAN_TOP)

# Scan paths and the flip-flop pairs among them
set scan_paths {}
set pairs [dict create]
set file [open $::env(SCAN_PAIRS)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] launch capture
  lappend scan_paths [list $launch $capture]
  dict set pairs [list [get_property [get_cells $launch] ref_name] [get_property [get_cells $capture] ref_name]] 1
}
close $file

# Zero-wire copies, one set for the fastest clock slew and one for the
# slowest. They are made before the parasitics and constraints are read,
# since the timer leaves the delays of cells added after its first search
# at zero.
set count 0
proc probe {launch_cell capture_cell buffer} {
  set name probe[incr ::count]
  make_instance ${name}_launch $launch_cell
  make_instance ${name}_capture $capture_cell
  make_net ${name}_clock
  make_net ${name}_scan
  connect_pin ${name}_clock ${name}_launch/CLK
  connect_pin ${name}_clock ${name}_capture/CLK
  connect_pin ${name}_scan ${name}_launch/QN
  if {$buffer eq ""} {
    connect_pin ${name}_scan ${name}_capture/SI
  } else {
    make_instance ${name}_buffer $buffer
    make_net ${name}_delayed
    connect_pin ${name}_scan ${name}_buffer/A
    connect_pin ${name}_delayed ${name}_buffer/Y
    connect_pin ${name}_delayed ${name}_capture/SI
  }
  return $name
}

set probes {}
foreach end {fastest slowest} {
  foreach pair [dict keys $pairs] {
    lappend probes [list $end pair $pair [probe {*}$pair ""]]
  }
  foreach buffer $::env(SCAN_BUFFERS) {
    lappend probes [list $end buffer $buffer [probe SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L $buffer]]
  }
}

read_spef $::env(SCAN_SPEF)
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SCAN_SDC)
set_cmd_units -time ps -capacitance fF
foreach entry $probes {
  set name [lindex $entry end]
  create_clock -name $name -period 10000 [get_pins [list ${name}_launch/CLK ${name}_capture/CLK]]
  set_clock_uncertainty -hold $::env(SCAN_UNCERTAINTY) [get_clocks $name]
}

# A pin's arrival can only be read once the search has run.
report_worst_slack -min -digits 3

proc hold_check {pin edge} {
  set worst ""
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach arc [get_timing_edges -from [get_pins $cell/CLK] -to $pin] {
    if {[$arc role] ne "hold"} {
      continue
    }
    set value [get_property $arc delay_min_$edge]
    set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
  }
  return $worst
}

# Scan paths as they stand
set out [open $::env(SCAN_RESULT) w]
set slews {}
foreach path $scan_paths {
  lassign $path launch capture
  set clock [get_pins $launch/CLK]
  set output [get_pins $launch/QN]
  set input [get_pins $capture/SI]
  set row [list path $launch $capture]
  foreach edge {rise fall} {
    lappend row [expr {[get_property $output arrival_min_$edge] - [get_property $clock arrival_min_rise]}]
  }
  foreach edge {rise fall} {
    lappend row [hold_check $input $edge]
  }
  lappend row [get_property $input slack_min]
  foreach edge {rise fall} {
    lappend row [expr {[get_property $input arrival_min_$edge] - [get_property $output arrival_min_$edge]}] \
      [get_property $input slack_min_$edge]
  }
  puts $out [join $row \t]
  lappend slews [get_property $clock slew_min_rise] [get_property [get_pins $capture/CLK] slew_min_rise]
}
set slews [lsort -real $slews]

# Copies on an ideal clock at the fastest and slowest slew of the tile's
# flip-flops
foreach entry $probes {
  lassign $entry end kind cells name
  set_clock_transition [lindex $slews [expr {$end eq "fastest" ? 0 : "end"}]] [get_clocks $name]
}
foreach entry $probes {
  lassign $entry end kind cells name
  set slew [get_property [get_pins ${name}_launch/CLK] slew_min_rise]
  if {$kind eq "pair"} {
    puts $out [join [list pair $slew {*}$cells [get_property [get_pins ${name}_capture/SI] slack_min]] \t]
  } else {
    set delays {}
    foreach edge {rise fall} {
      lappend delays [expr {[get_property [get_pins ${name}_buffer/Y] arrival_min_$edge]
        - [get_property [get_pins ${name}_buffer/A] arrival_min_$edge]}]
    }
    puts $out [join [list buffer $slew $cells {*}$delays] \t]
  }
}
puts $out end
close $out
exit 0
"""


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def run_timer(args, pairs, work):
    work.mkdir(parents=True, exist_ok=True)
    (work / "pairs.tsv").write_text("".join(f"{launch}\t{capture}\n" for launch, capture in pairs))
    (work / "session.tcl").write_text(SESSION)
    result = work / "timer.tsv"
    result.unlink(missing_ok=True)
    environment = {
        "SCAN_LIBS": args.libs, "SCAN_NETLIST": args.netlist, "SCAN_TOP": args.top, "SCAN_SPEF": args.spef,
        "SCAN_SDC": args.sdc, "SCAN_PAIRS": str(work / "pairs.tsv"), "SCAN_RESULT": str(result),
        "SCAN_UNCERTAINTY": f"{args.uncertainty:.3f}", "SCAN_BUFFERS": " ".join(args.buffer),
    }
    with open(work / "timer.log", "w") as log:
        status = subprocess.run(shlex.split(args.timer) + [str(work / "session.tcl")], stdout=log,
                                stderr=subprocess.STDOUT, env={**os.environ, **environment},
                                timeout=1800).returncode
    if status != 0:
        raise CountError(f"the timer stopped with status {status}, see {work / 'timer.log'}")
    if not result.is_file():
        raise CountError(f"the timer wrote no result, see {work / 'timer.log'}")
    lines = result.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CountError(f"{result}: no end line, the session stopped early")

    paths, probes, buffers = {}, {}, {}
    for number, line in enumerate(lines[:-1], start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "path" and len(fields) == 12:
                paths[(fields[1], fields[2])] = [finite(value) for value in fields[3:]]
            elif fields[0] == "pair" and len(fields) == 5:
                key = (fields[2], fields[3])
                probes[key] = min(probes.get(key, math.inf), finite(fields[4]))
            elif fields[0] == "buffer" and len(fields) == 5:
                buffers[fields[2]] = min(buffers.get(fields[2], math.inf), finite(fields[3]), finite(fields[4]))
            else:
                raise ValueError
        except ValueError:
            raise CountError(f"{result}:{number}: cannot parse {line!r}") from None
    missing = [pair for pair in pairs if pair not in paths]
    if missing:
        raise CountError(f"{result}: no timing of {len(missing)} scan paths (first {missing[0][0]})")
    absent = [buffer for buffer in args.buffer if buffer not in buffers]
    if absent:
        raise CountError(f"{result}: no delay of {', '.join(absent)}")
    return paths, probes, buffers


def hold_uncertainty(path):
    """The clock's hold uncertainty in ps from sign-off's mode constraints, which are in ns."""
    path = Path(path)
    if not path.is_file():
        raise CountError(f"{path}: no such constraints")
    found = re.findall(r"^set_clock_uncertainty\s+-hold\s+([0-9.eE+-]+)\s+\S+", path.read_text(), re.M)
    if len(found) != 1:
        raise CountError(f"{path}: expected one hold uncertainty, found {len(found)}")
    return float(found[0]) * 1000.0


def read_power(path, names):
    path = Path(path)
    if not path.is_file():
        raise CountError(f"{path}: no such power table")
    lines = path.read_text().splitlines()
    columns = lines[0].split("\t") if lines else []
    if "instance" not in columns or "total_w" not in columns:
        raise CountError(f"{path}: no instance and total_w columns")
    at_name, at_total = columns.index("instance"), columns.index("total_w")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            power[fields[at_name]] = float(fields[at_total])
        except (IndexError, ValueError):
            raise CountError(f"{path}:{number}: cannot parse {line!r}") from None
    missing = sorted(set(names) - set(power))
    if missing:
        raise CountError(f"{path}: {len(missing)} cells of the netlist have no power (first {missing[0]})")
    return power


def buffers_needed(slack, target, delay):
    return 0 if slack >= target else math.ceil((target - slack) / delay)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the tile's final netlist")
    parser.add_argument("--spef", required=True, help="its extraction at FF")
    parser.add_argument("--sdc", required=True, help="sign-off's shift constraints of the tile at FF")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="eps_tile")
    parser.add_argument("--libs", required=True, help="liberty files at FF, space separated")
    parser.add_argument("--timer", default="sta -no_splash -exit")
    parser.add_argument("--margin", type=float, required=True, help="hold repair margin, ps")
    parser.add_argument("--buffer", action="append", required=True, help="buffer or delay cell to count in")
    parser.add_argument("--power", nargs=2, action="append", default=[], metavar=("LABEL", "TABLE"))
    parser.add_argument("--hold-prefix", default="hold", help="name prefix of the repair's hold buffers")
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        args.uncertainty = hold_uncertainty(args.sdc)
        cells, loads = read_netlist(args.netlist)
        chains = read_chains(args.chains, cells)

        # Cells between each QN and the next SI, and on the chains' ports
        scan_paths = []
        port_cells = set()
        for chain in chains:
            flops = chain["flops"]
            into = buffer_path(cells, loads, chain["in"], (flops[0], "SI"))
            out = buffer_path(cells, loads, cells[flops[-1]][1]["QN"], chain["out"])
            if into is None or out is None:
                raise CountError(f"chain {chain['index']}: no buffer path from {chain['in']} to its first SI"
                                 f" or from its last QN to {chain['out']}")
            port_cells.update(into + out)
            for launch, capture in zip(flops, flops[1:]):
                between = buffer_path(cells, loads, cells[launch][1]["QN"], (capture, "SI"))
                if between is None:
                    raise CountError(f"chain {chain['index']}: no buffer path from {launch}/QN to {capture}/SI")
                scan_paths.append({"chain": chain["index"], "launch": launch, "capture": capture,
                                   "cells": between})

        paths, probes, delays = run_timer(args, [(path["launch"], path["capture"]) for path in scan_paths],
                                          Path(args.work))

        scan_cells = {cell for path in scan_paths for cell in path["cells"]}
        hold_cells = {name for name in cells if name.startswith(args.hold_prefix)}
        functional_hold = hold_cells - scan_cells - port_cells
        powers = [(label, read_power(table, scan_cells | port_cells | hold_cells)) for label, table in args.power]
    except CountError as error:
        print(f"scan hold count: {error}", file=sys.stderr)
        return 1

    # Zero-wire slack of each path: at its own load, with the SI pin alone,
    # and at the skew of its place in the chain
    targets = (0.0, args.margin)
    rows = []
    for path in scan_paths:
        rise, fall, hold_rise, hold_fall, slack_now, *edges = paths[(path["launch"], path["capture"])]
        row = {"path": path, "now": slack_now,
               "own": min(rise - hold_rise, fall - hold_fall) - args.uncertainty,
               "pin": probes[(cells[path["launch"]][0], cells[path["capture"]][0])],
               "skewed": min(edges[1] - edges[0], edges[3] - edges[2])}
        row["any"] = min(row["own"], row["pin"])
        row["needed"] = {(buffer, target): buffers_needed(row["any"], target, delays[buffer])
                         for buffer in args.buffer for target in targets}
        row["needed_skewed"] = {(buffer, target): buffers_needed(row["skewed"], target, delays[buffer])
                                for buffer in args.buffer for target in targets}
        rows.append(row)

    with open(args.table + ".new", "w") as table:
        table.write("\t".join(["chain", "launch", "capture", "launch_cell", "capture_cell", "cells_between",
                               "slack_now_ps", "zero_wire_own_load_ps", "zero_wire_pin_load_ps",
                               "zero_wire_chain_skew_ps"]
                              + [f"{buffer}_for_{target:g}ps" for buffer in args.buffer for target in targets])
                    + "\n")
        for row in rows:
            path = row["path"]
            table.write("\t".join([path["chain"], path["launch"], path["capture"], cells[path["launch"]][0],
                                   cells[path["capture"]][0],
                                   " ".join(cells[name][0] for name in path["cells"]) or "-"]
                                  + [f"{row[key]:.3f}" for key in ("now", "own", "pin", "skewed")]
                                  + [str(row["needed"][(buffer, target)]) for buffer in args.buffer
                                     for target in targets]) + "\n")
    Path(args.table + ".new").rename(args.table)

    # Summary
    count = len(rows)
    with_cells = [row for row in rows if row["path"]["cells"]]
    lines = [
        "Scan paths of the tile at FF",
        "",
        f"{'scan paths (QN to the next SI)':<48} {count}",
        f"{'hold uncertainty (shift constraints)':<48} {args.uncertainty:.1f} ps",
        f"{'repair margin':<48} {args.margin:.1f} ps",
        "",
        f"{'slack with zero wire and buffer (ps)':<40} {'min':>7} {'median':>7} {'max':>7} {'< 0':>6}"
        f" {'< margin':>9}",
    ]
    for label, key in [("zero skew, the flip-flop's own load", "own"), ("zero skew, one SI pin's load", "pin"),
                       ("zero skew, worse of the two", "any"), ("skew of the present chain order", "skewed"),
                       ("as built, wire and buffers included", "now")]:
        values = [row[key] for row in rows]
        lines.append(f"{label:<40} {min(values):7.2f} {statistics.median(values):7.2f} {max(values):7.2f}"
                     f" {sum(value < 0 for value in values):6d} {sum(value < args.margin for value in values):9d}")
    lines += ["", "Flip-flop pairs, zero skew and one SI pin's load (worse clock slew)"]
    for (launch, capture), slack in sorted(probes.items()):
        used = sum(1 for row in rows if (cells[row["path"]["launch"]][0], cells[row["path"]["capture"]][0])
                   == (launch, capture))
        lines.append(f"  {launch} to {capture}: {slack:.2f} ps ({used} paths)")
    lines += ["", f"{'buffers needed':<22} {'delay ps':>9} {'any order':>10} {'any order':>10}"
                  f" {'this order':>11} {'this order':>11}",
              f"{'':<22} {'':>9} {'for 0 ps':>10} {'for margin':>10} {'for 0 ps':>11} {'for margin':>11}"]
    for buffer in args.buffer:
        lines.append(f"{buffer:<22} {delays[buffer]:9.2f}"
                     + "".join(f" {sum(row[kind][(buffer, target)] for row in rows):{width}d}"
                               for kind, width in (("needed", 10), ("needed_skewed", 11)) for target in targets))

    present = sum(len(row["path"]["cells"]) for row in rows)
    by_type = {}
    for name in scan_cells:
        by_type[cells[name][0]] = by_type.get(cells[name][0], 0) + 1
    lines += [
        "",
        "Buffers in the final tile",
        f"  {'on scan paths (QN to SI)':<46} {present} on {len(with_cells)} of {count} paths"
        f" ({', '.join(f'{number} {cell}' for cell, number in sorted(by_type.items()))})",
        f"  {'on the ports of the chains':<46} {len(port_cells)}",
        f"  {'hold buffers on functional paths':<46} {len(functional_hold)}",
        f"  {'hold buffers in all':<46} {len(hold_cells)}",
        f"  {'scan-path cells named as hold buffers':<46} {len(scan_cells & hold_cells)}",
    ]
    for label, power in powers:
        total = sum(power.values())
        scan = sum(power[name] for name in scan_cells)
        functional = sum(power[name] for name in functional_hold)
        lines += [
            "",
            f"Power, {label} (tile total {total * 1e3:.4f} mW)",
            f"  scan-path buffers        {scan * 1e6:9.2f} uW {100 * scan / total:6.2f} %"
            f"  ({scan * 1e6 / max(1, len(scan_cells)):.4f} uW each)",
            f"  functional hold buffers  {functional * 1e6:9.2f} uW {100 * functional / total:6.2f} %",
        ]
    Path(args.summary + ".new").write_text("\n".join(lines) + "\n")
    Path(args.summary + ".new").rename(args.summary)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
