#!/usr/bin/env python3
"""Read-back of the hand-off views in fresh sessions, as the chip's team reads them."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LEVELS = ("eps_tile", "eps_top")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SLACK_TOLERANCE_PS = 1.0
ARC_TOLERANCE_PS = 2.0

# Ports whose arcs in each level's Liberty are compared with the flat paths:
# inputs, outputs, and the groups of the table as (label, pattern, direction)
SCAN_PORTS = ("scan_in* scan_en", "scan_out*",
              (("scan_out", r"scan_out\[\d+\]", "output"), ("scan_in", r"scan_in\[\d+\]", "input"),
               ("scan_en", r"scan_en", "input")))
ARC_PORTS = {
    ("eps_top", "func"): ("desc_valid desc_data*", "desc_ready dac_data*",
                          (("dac_data", r"dac_data\[\d+\]", "output"), ("desc_ready", r"desc_ready", "output"),
                           ("desc_valid", r"desc_valid", "input"), ("desc_data", r"desc_data\[\d+\]", "input"))),
    ("eps_tile", "func"): ("rst_n tile_index* edge_* load_*", "dac_lanes*",
                           (("dac_lanes", r"dac_lanes\[\d+\]", "output"), ("edge", r"edge_[a-z_]+(\[\d+\])?", "input"),
                            ("load", r"load_[a-z_]+(\[\d+\])?", "input"), ("tile_index", r"tile_index\[\d+\]", "input"),
                            ("rst_n", r"rst_n", "input"))),
    ("eps_top", "shift"): SCAN_PORTS,
    ("eps_tile", "shift"): SCAN_PORTS,
}

# Port delays of the shift comparison by clock. The top's chain 4 and half
# of its scan_en fan-out are on ring_clk.
SHIFT_DELAYS = {
    "eps_tile": (("input", "scan_in* scan_en", "clk"), ("output", "scan_out*", "clk")),
    "eps_top": (("input", "scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en", "clk"),
                ("input", "scan_in[4] scan_en", "ring_clk"),
                ("output", "scan_out[0] scan_out[1] scan_out[2] scan_out[3]", "clk"),
                ("output", "scan_out[4]", "ring_clk")),
}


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
        self.rows = []


# Sessions

def run(command, env, log):
    with open(log, "w") as file:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=file, stderr=subprocess.STDOUT)
    return result.returncode


def read_results(path):
    figures, paths = {}, {}
    text = open(path).read()
    head, *rest = re.split(r"^path (\S+) (max|min) (rise|fall|any)\n", text, flags=re.M)
    for line in head.splitlines():
        name, value = line.split()
        figures[name] = float(value)
    for index in range(0, len(rest), 4):
        name, side, edge, body = rest[index:index + 4]
        checks = json.loads(body)["checks"] if body.strip() else []
        paths[(name, side, edge)] = checks[0] if checks else None
    return figures, paths


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_extraction(first, second):
    """Two SPEF files equal but for their date line."""
    def body(path):
        with open(path) as file:
            return [line for line in file if not line.startswith("*DATE")]
    return body(first) == body(second)


def port_value(check, direction, side):
    """Arrival at an output from the clock's source, or the setup or hold time at an input, in ps.
    Port arrivals in OpenSTA's JSON come before the driving cell, so both views count it alike."""
    if direction == "output":
        return (check["data_arrival_time"] - check["source_clock_path"][0]["arrival"]) * 1e12
    target = check["target_clock_path"]
    latency = target[-1]["arrival"] - target[0]["arrival"]
    delay = check["data_arrival_time"] - check["source_path"][0]["arrival"]
    value = delay + check["margin"] - latency if side == "max" else latency + check["margin"] - delay
    return value * 1e12


def boundary_sdc(sdc, delays, cell_derates=False):
    """The clocks, their propagation, case analysis, derates, drivers and loads of an SDC, with plain port delays
    given as (direction, ports, clock)."""
    kept = [line for line in sdc.splitlines()
            if re.match(r"\s*(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load)\s", line)
            or re.match(r"\s*set_timing_derate\s", line) and (cell_derates or "get_lib_cells" not in line)]
    seen = set()
    for direction, ports, clock in delays:
        again = " -add_delay" if seen & set(ports.split()) else ""
        seen |= set(ports.split())
        kept.append(f"set_{direction}_delay 0 -clock {clock}{again} [get_ports {{{ports}}}]")
    return "\n".join(kept) + "\n"


def release_case(sdc, port):
    """An SDC without its case analysis on one port."""
    pattern = rf"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{{?{re.escape(port)}\}}?\]\s*\n"
    text, count = re.subn(pattern, "", sdc, flags=re.M)
    if not count or re.search(rf"^\s*set_case_analysis\s.*\b{re.escape(port)}\b", text, re.M):
        raise SystemExit(f"no case analysis on {port} to take off, or more than one form of it")
    return text


def wrapper_netlist(netlist, design, wrapper):
    """A module with the block's ports around one instance of the block's Liberty cell."""
    text = open(netlist).read()
    match = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no module {design} in {netlist}")
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", match.group(2), re.M)
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    return (f"module {wrapper} ({', '.join(ports)});\n" + "\n".join(declarations) +
            f"\n  {design} u_block (\n    {connections});\nendmodule\n")


def compare_arcs(table, flat, model, level, mode, corner):
    """A level's Liberty cell against the flat paths at the same ports, both in OpenSTA."""
    for label, pattern, direction in ARC_PORTS[(level, mode)][2]:
        names = sorted({name for name, _, _ in flat if re.fullmatch(pattern, name)})
        for side in ("max", "min"):
            worst, over, compared, unmatched, outside = 0.0, 0, 0, [], []
            for name in names:
                for edge in ("rise", "fall"):
                    flat_check, model_check = flat.get((name, side, edge)), model.get((name, side, edge))
                    if flat_check is None and model_check is None:
                        continue
                    if flat_check is None or model_check is None:
                        unmatched.append(f"{name} {edge}: a path in the {'model' if flat_check is None else 'flat'} session only")
                        continue
                    difference = port_value(model_check, direction, side) - port_value(flat_check, direction, side)
                    compared += 1
                    if abs(difference) > abs(worst):
                        worst = difference
                    if abs(difference) > ARC_TOLERANCE_PS:
                        over += 1
                        outside.append((abs(difference), f"{name} {edge}: {difference:+.2f} ps"))
            what = {"output": {"max": "late clk to output", "min": "early clk to output"},
                    "input": {"max": "setup", "min": "hold"}}[direction][side]
            table.row(level, mode, corner, label, what, f"{len(names)} ports, {compared} arcs", f"{worst:+.2f} ps",
                      f"{over}", passed=compared > 0 and not over and not unmatched)
            for text in unmatched[:3] + [text for _, text in sorted(outside, reverse=True)[:3]]:
                print(f"  note: {level} {mode} {corner}: {text}")
            if len(unmatched) > 3:
                print(f"  note: {level} {mode} {corner}: {len(unmatched) - 3} more {label} arcs in one session only")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder with eps_tile/ and eps_top/")
    parser.add_argument("--signoff", required=True, help="folder with the sign-off runs of both levels")
    parser.add_argument("--kit-lef", nargs="+", required=True)
    parser.add_argument("--libs-SS", required=True)
    parser.add_argument("--libs-FF", required=True)
    parser.add_argument("--libs-TT", required=True)
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--gds-python", required=True, help="Python with the klayout module")
    parser.add_argument("--layer-names", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock-gates", required=True, help="pattern of the integrated clock gate cells")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--shift-corners", nargs="+", default=list(CORNERS), choices=("SS", "FF", "TT"),
                        help="corners of the shift views")
    parser.add_argument("--tile-origins", nargs=8, type=float, help="x of each tile in the top, in um")
    parser.add_argument("--tile-width", type=float, help="width of the tile, in um")
    parser.add_argument("--lanes-under-columns", action="store_true",
                        help="tiles stand in rows, and the DAC ports of each column's tiles lie under the column")
    parser.add_argument("--sdc-per-corner", action="store_true",
                        help="each mode has an SDC a corner, LEVEL_MODE_CORNER.sdc, and each session reads its corner's")
    arguments = parser.parse_args()
    shift_corners = tuple(arguments.shift_corners)
    os.makedirs(arguments.work, exist_ok=True)
    handoff = {level: os.path.join(arguments.handoff, level) for level in LEVELS}
    script_folder = os.path.dirname(os.path.abspath(__file__))

    def sdc_name(level, mode, corner):
        return f"{level}_{mode}_{corner}" if arguments.sdc_per_corner else f"{level}_{mode}"

    def sdc_file(level, mode, corner):
        return f"{handoff[level]}/{sdc_name(level, mode, corner)}.sdc"

    # Every file as its manifest lists it
    delivery = Table()
    for level in LEVELS:
        manifest = os.path.join(handoff[level], "MANIFEST.txt")
        if not os.path.exists(manifest):
            raise SystemExit(f"no MANIFEST.txt in {handoff[level]}")
        text = open(manifest).read()
        listed = re.findall(r"^\s*(\d+)\s+([0-9a-f]{64})\s+(\S+)$", text, re.M)
        commit = re.search(r"^Commit: (\S+)$", text, re.M)
        wrong = [name for size, digest, name in listed
                 if not os.path.exists(os.path.join(handoff[level], name))
                 or os.path.getsize(os.path.join(handoff[level], name)) != int(size)
                 or sha256(os.path.join(handoff[level], name)) != digest]
        delivery.row(level, commit.group(1) if commit else "no commit", f"{len(listed) - len(wrong)} of {len(listed)}",
                     passed=bool(listed) and bool(commit) and not wrong)
        for name in wrong:
            print(f"  note: {level}/{name} differs from its manifest")
    delivery.show("Files against their manifests", ("level", "commit", "size and SHA-256 as listed", "result"))

    # LEF in OpenROAD
    lef_log = os.path.join(arguments.work, "lef.log")
    status = run(["openroad", "-python", "-no_splash", "-exit", os.path.join(script_folder, "handoff_readback_lef.py"),
                  "--kit-lef", *arguments.kit_lef,
                  "--tile-lef", f"{handoff['eps_tile']}/eps_tile.lef", "--top-lef", f"{handoff['eps_top']}/eps_top.lef",
                  "--tile-netlist", f"{handoff['eps_tile']}/eps_tile.v",
                  "--top-netlist", f"{handoff['eps_top']}/eps_top.v", "--power", arguments.power,
                  *(["--tile-origins", *map(str, arguments.tile_origins)] if arguments.tile_origins else []),
                  *(["--tile-width", str(arguments.tile_width)] if arguments.tile_width else []),
                  *(["--lanes-under-columns"] if arguments.lanes_under_columns else [])], {}, lef_log)
    lef_lines = [line for line in open(lef_log) if not line.startswith("[")]
    print("".join(lef_lines), end="")
    finished = re.search(r"^LEF read-back: (\d+) failed$", "".join(lef_lines), re.M)
    lef_misses = int(finished.group(1)) if finished else 1
    if not finished:
        print(f"LEF read-back did not finish (exit {status}), see {lef_log}")

    # GDS in KLayout, each level's against its LEF
    gds_log = os.path.join(arguments.work, "gds.log")
    command = [arguments.gds_python, os.path.join(script_folder, "handoff_readback_gds.py"),
               "--layer-names", arguments.layer_names]
    for level in LEVELS:
        command += ["--block", level, f"{handoff[level]}/{level}.gds", f"{handoff[level]}/{level}.lef"]
    status = run(command, {}, gds_log)
    gds_text = open(gds_log).read()
    print(gds_text, end="")
    finished = re.search(r"^GDS read-back: (\d+) failed$", gds_text, re.M)
    gds_misses = int(finished.group(1)) if finished else 0
    if not finished or status and not gds_misses:
        gds_misses = max(gds_misses, 1)
        print(f"GDS read-back did not finish (exit {status}), see {gds_log}")

    # Netlist, Liberty, SPEF and SDC in OpenSTA, a session per level, mode and corner
    macro_libs = arguments.macro_libs.split()
    libs = {"SS": arguments.libs_SS.split(), "FF": arguments.libs_FF.split(), "TT": arguments.libs_TT.split()}

    def flat_libs(level, corner, tile_lib=None):
        tile_lib = tile_lib or f"eps_tile_{corner}.lib"
        return " ".join(libs[corner] + (macro_libs + [f"{handoff['eps_tile']}/{tile_lib}"] if level == "eps_top" else []))

    def write(name, text):
        path = os.path.join(arguments.work, name)
        with open(path, "w") as file:
            file.write(text)
        return path

    sessions = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in shift_corners if mode == "shift" else CORNERS:
                env = {"READBACK_LIBS": flat_libs(level, corner),
                       "READBACK_NETLIST": f"{handoff[level]}/{level}.v", "READBACK_DESIGN": level,
                       "READBACK_SDC": sdc_file(level, mode, corner),
                       "READBACK_SPEF": f"{handoff[level]}/{level}_{corner}.spef"}
                if mode == "shift":
                    env["READBACK_GATES"] = arguments.clock_gates
                else:
                    env.update(READBACK_INPUTS=ARC_PORTS[(level, mode)][0], READBACK_OUTPUTS=ARC_PORTS[(level, mode)][1])
                sessions[(level, mode, corner)] = env
        sessions[(level, "func", "TT")] = {**sessions[(level, "func", "SS")], "READBACK_LIBS": flat_libs(level, "TT"),
                                           "READBACK_SDC": sdc_file(level, "func", "TT"),
                                           "READBACK_SPEF": f"{handoff[level]}/{level}_TT.spef"}

    # The top in scan shift with the tiles' shift views, its gates released
    # as in the shift sessions above
    for corner in CORNERS:
        sessions[("eps_top", "shift_views", corner)] = {
            **sessions[("eps_top", "shift", corner)],
            "READBACK_LIBS": flat_libs("eps_top", corner, f"eps_tile_shift_{corner}.lib"), "READBACK_BLOCK": "eps_tile"}

    # Each level's Liberty cells in a wrapper, under the functional SDC's
    # clocks, derates, drivers and loads, and under the shift SDC's with
    # scan_en free as its views were written. The flat sessions of the shift
    # comparison take the same plain port delays and leave out the top's
    # bounds between clocks, which would pick other scan_en paths in the flat
    # session only.
    for level in LEVELS:
        wrapper = write(f"{level}_model.v", wrapper_netlist(f"{handoff[level]}/{level}.v", level, f"{level}_model"))
        inputs, outputs, _ = ARC_PORTS[(level, "func")]
        for corner in ("SS", "FF", "TT"):
            func = open(sdc_file(level, "func", corner)).read()
            boundary = write(f"{sdc_name(level, 'model_func', corner)}.sdc",
                             boundary_sdc(func, (("input", inputs, "clk"), ("output", outputs, "clk"))))
            sessions[(f"{level}_model", "func", corner)] = {
                "READBACK_LIBS": " ".join(libs[corner] + [f"{handoff[level]}/{level}_{corner}.lib"]),
                "READBACK_NETLIST": wrapper, "READBACK_DESIGN": f"{level}_model", "READBACK_SDC": boundary,
                "READBACK_SPEF": "", "READBACK_INPUTS": inputs, "READBACK_OUTPUTS": outputs}

        inputs, outputs, _ = ARC_PORTS[(level, "shift")]
        for corner in shift_corners:
            shift = release_case(open(sdc_file(level, "shift", corner)).read(), "scan_en")
            model_sdc = write(f"{sdc_name(level, 'model_shift', corner)}.sdc", boundary_sdc(shift, SHIFT_DELAYS[level]))
            flat_sdc = write(f"{sdc_name(level, 'flat_shift', corner)}.sdc",
                             boundary_sdc(shift, SHIFT_DELAYS[level], cell_derates=True))
            sessions[(level, "shift_free", corner)] = {
                **sessions[(level, "shift", corner)], "READBACK_SDC": flat_sdc,
                "READBACK_INPUTS": inputs, "READBACK_OUTPUTS": outputs}
            del sessions[(level, "shift_free", corner)]["READBACK_GATES"]
            sessions[(f"{level}_model", "shift", corner)] = {
                "READBACK_LIBS": " ".join(libs[corner] + [f"{handoff[level]}/{level}_shift_{corner}.lib"]),
                "READBACK_NETLIST": wrapper, "READBACK_DESIGN": f"{level}_model", "READBACK_SDC": model_sdc,
                "READBACK_SPEF": "", "READBACK_INPUTS": inputs, "READBACK_OUTPUTS": outputs}

    def session(key):
        out = os.path.join(arguments.work, "_".join(key) + ".txt")
        if os.path.exists(out):
            os.remove(out)
        code = run(["sta", "-no_splash", "-exit", os.path.join(script_folder, "handoff_readback_sta.tcl")],
                   {**sessions[key], "READBACK_OUT": out}, out.replace(".txt", ".log"))
        return key, code, out

    table = Table()
    results = {}
    failed_sessions = []
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        for key, code, out in pool.map(session, sessions):
            if code or not os.path.exists(out):
                failed_sessions.append((key, code))
            else:
                results[key] = read_results(out)
    for key, code in failed_sessions:
        table.row(*key, "session", "-", "-", "-", f"exit {code}", passed=False)

    # Worst slacks against the sign-off's run on the same extraction
    notes = []
    figures = {}
    for level in LEVELS:
        report_path = os.path.join(arguments.signoff, level, "report.json")
        spef = os.path.join(arguments.signoff, level, "parasitics", "SS.spef")
        if not os.path.exists(report_path) or not os.path.exists(spef):
            table.row(level, "-", "-", "sign-off run", "-", "-", "-", f"none in {arguments.signoff}", passed=False)
            continue
        if not same_extraction(spef, f"{handoff[level]}/{level}_SS.spef"):
            table.row(level, "-", "-", "sign-off run", "-", "-", "-", "another extraction", passed=False)
            continue
        figures[level] = json.load(open(report_path))["figures"]
        for mode in MODES:
            for corner in CORNERS:
                if (level, mode, corner) not in results:
                    continue
                found = results[(level, mode, corner)][0]
                if "gates" in found:
                    notes.append(f"{level} {mode} {corner}: {found['gates']:.0f} clock gates released; as read, setup "
                                 f"{found['setup_as_read']:.3f} and hold {found['hold_as_read']:.3f} ps")
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in figures[level] or check not in found:
                        table.row(level, mode, corner, check, "-", "-", "-", "no figure", passed=False)
                        continue
                    signed = figures[level][key] * 1000
                    difference = found[check] - signed
                    table.row(level, mode, corner, check, f"{signed:.3f}", f"{found[check]:.3f}", f"{difference:+.3f}",
                              f"<= {SLACK_TOLERANCE_PS:g} ps", passed=abs(difference) <= SLACK_TOLERANCE_PS)
    table.show("Worst slack in ps, the sign-off's against the hand-off read back in OpenSTA",
               ("level", "mode", "corner", "check", "sign-off", "read-back", "diff", "limit", "result"))
    for text in notes:
        print(f"  note: {text}")
    slack_misses = table.misses

    # The top in scan shift on the tiles' shift views: worst slack next to
    # the sign-off's on their functional views, and the worst paths through
    # the tiles' scan pins, all of which must be met
    shift_views = Table()
    for corner in CORNERS:
        found = results.get(("eps_top", "shift_views", corner))
        if found is None:
            shift_views.row(corner, "-", "-", "-", "-", "no session", passed=False)
            continue
        figures_found, paths = found
        for check in ("setup", "hold"):
            key = f"{check}_slack_shift_{corner}_ns"
            signed = f"{figures['eps_top'][key] * 1000:.3f}" if key in figures.get("eps_top", {}) else "no figure"
            value = figures_found.get(check)
            shift_views.row(corner, f"worst {check}", signed, "-" if value is None else f"{value:.3f}", "-", "-",
                            passed=value is not None and value >= 0 and signed != "no figure")
        for (name, side, _), check in sorted(paths.items()):
            label = {"block_scan_in": "into the tiles' scan_in", "block_scan_out": "out of the tiles' scan_out"}[name]
            check_name = "setup" if side == "max" else "hold"
            if check is None:
                shift_views.row(corner, f"{check_name} {label}", "-", "-", "no path", "-", passed=False)
                continue
            slack = check["slack"] * 1e12
            shift_views.row(corner, f"{check_name} {label}", "-", f"{slack:.3f}",
                            f"{check['startpoint']}", f"{check['endpoint']}", passed=slack >= 0)
        if found[0].get("blocks", 0) < 1 or not paths:
            shift_views.row(corner, "tiles' scan pins", "-", "-", f"{found[0].get('blocks', 0):.0f} tiles", "-",
                            passed=False)
    shift_views.show("eps_top in scan shift on the tiles' shift views, slack in ps (sign-off on the tiles' functional views)",
                     ("corner", "check", "sign-off", "read-back", "startpoint", "endpoint", "result"))

    # Each level's Liberty against its flat paths at its ports
    arcs = Table()
    comparisons = [(level, "func", corner) for level in LEVELS for corner in ("SS", "FF", "TT")]
    comparisons += [(level, "shift", corner) for level in LEVELS for corner in shift_corners]
    for level, mode, corner in comparisons:
        flat = results.get((level, "shift_free" if mode == "shift" else mode, corner))
        model = results.get((f"{level}_model", mode, corner))
        if flat is None or model is None:
            arcs.row(level, mode, corner, "-", "-", "-", "-", "-", passed=False)
            continue
        compare_arcs(arcs, flat[1], model[1], level, mode, corner)
    arcs.show("Liberty cells against the flat netlist at their ports (model minus flat); "
              "shift with scan_en free, as its views are written",
              ("level", "mode", "corner", "ports", "arc", "compared", "worst", f"over {ARC_TOLERANCE_PS:g} ps", "result"))

    misses = delivery.misses + lef_misses + gds_misses + slack_misses + shift_views.misses + arcs.misses
    print(f"\nHand-off read-back: {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
