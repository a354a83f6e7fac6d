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

# Ports whose arcs in the top's Liberty are compared with the flat paths
ARC_INPUTS = "desc_valid desc_data*"
ARC_OUTPUTS = "desc_ready dac_data*"
ARC_GROUPS = (("dac_data", r"dac_data\[\d+\]"), ("desc_ready", r"desc_ready"),
              ("desc_valid", r"desc_valid"), ("desc_data", r"desc_data\[\d+\]"))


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
    head, *rest = re.split(r"^path (\S+) (max|min) (rise|fall)\n", text, flags=re.M)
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


def boundary_sdc(sdc, inputs, outputs):
    """The clocks, their propagation, case analysis, derates, drivers and loads of an SDC, with plain port delays."""
    kept = [line for line in sdc.splitlines()
            if re.match(r"\s*(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load)\s", line)
            or re.match(r"\s*set_timing_derate\s", line) and "get_lib_cells" not in line]
    kept += [f"set_input_delay 0 -clock clk [get_ports {{{inputs}}}]",
             f"set_output_delay 0 -clock clk [get_ports {{{outputs}}}]"]
    return "\n".join(kept) + "\n"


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


def compare_arcs(table, flat, model, corner):
    """The block's Liberty cell against the flat paths at the same ports, both in OpenSTA."""
    for label, pattern in ARC_GROUPS:
        names = sorted({name for name, _, _ in flat if re.fullmatch(pattern, name)})
        direction = "output" if label in ("dac_data", "desc_ready") else "input"
        for side in ("max", "min"):
            worst, over, compared, unmatched = 0.0, 0, 0, []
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
                    over += abs(difference) > ARC_TOLERANCE_PS
            what = {"output": {"max": "late clk to output", "min": "early clk to output"},
                    "input": {"max": "setup", "min": "hold"}}[direction][side]
            table.row(corner, label, what, f"{len(names)} ports, {compared} arcs", f"{worst:+.2f} ps", f"{over}",
                      passed=compared > 0 and not over and not unmatched)
            for text in unmatched[:3]:
                print(f"  note: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder with eps_tile/ and eps_top/")
    parser.add_argument("--signoff", required=True, help="folder with the sign-off runs of both levels")
    parser.add_argument("--kit-lef", nargs="+", required=True)
    parser.add_argument("--libs-SS", required=True)
    parser.add_argument("--libs-FF", required=True)
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock-gates", required=True, help="pattern of the integrated clock gate cells")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    handoff = {level: os.path.join(arguments.handoff, level) for level in LEVELS}
    script_folder = os.path.dirname(os.path.abspath(__file__))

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
                  "--top-netlist", f"{handoff['eps_top']}/eps_top.v", "--power", arguments.power], {}, lef_log)
    lef_lines = [line for line in open(lef_log) if not line.startswith("[")]
    print("".join(lef_lines), end="")
    finished = re.search(r"^LEF read-back: (\d+) failed$", "".join(lef_lines), re.M)
    lef_misses = int(finished.group(1)) if finished else 1
    if not finished:
        print(f"LEF read-back did not finish (exit {status}), see {lef_log}")

    # Netlist, Liberty, SPEF and SDC in OpenSTA, a session per level, mode and corner
    macro_libs = arguments.macro_libs.split()
    libs = {"SS": arguments.libs_SS.split(), "FF": arguments.libs_FF.split()}
    sessions = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                env = {"READBACK_LIBS": " ".join(libs[corner] + (macro_libs + [f"{handoff['eps_tile']}/eps_tile_{corner}.lib"]
                                                                 if level == "eps_top" else [])),
                       "READBACK_NETLIST": f"{handoff[level]}/{level}.v", "READBACK_DESIGN": level,
                       "READBACK_SDC": f"{handoff[level]}/{level}_{mode}.sdc",
                       "READBACK_SPEF": f"{handoff[level]}/{level}_{corner}.spef"}
                if mode == "shift":
                    env["READBACK_GATES"] = arguments.clock_gates
                if level == "eps_top" and mode == "func":
                    env.update(READBACK_INPUTS=ARC_INPUTS, READBACK_OUTPUTS=ARC_OUTPUTS)
                sessions[(level, mode, corner)] = env

    # The top's Liberty cell in a wrapper, under the functional SDC's clocks,
    # derates, drivers and loads
    wrapper = os.path.join(arguments.work, "eps_top_model.v")
    with open(wrapper, "w") as file:
        file.write(wrapper_netlist(f"{handoff['eps_top']}/eps_top.v", "eps_top", "eps_top_model"))
    boundary = os.path.join(arguments.work, "eps_top_model.sdc")
    with open(boundary, "w") as file:
        file.write(boundary_sdc(open(f"{handoff['eps_top']}/eps_top_func.sdc").read(), ARC_INPUTS, ARC_OUTPUTS))
    for corner in CORNERS:
        sessions[("eps_top_model", "func", corner)] = {
            "READBACK_LIBS": " ".join(libs[corner] + [f"{handoff['eps_top']}/eps_top_{corner}.lib"]),
            "READBACK_NETLIST": wrapper, "READBACK_DESIGN": "eps_top_model", "READBACK_SDC": boundary,
            "READBACK_SPEF": "", "READBACK_INPUTS": ARC_INPUTS, "READBACK_OUTPUTS": ARC_OUTPUTS}

    def session(key):
        out = os.path.join(arguments.work, "_".join(key) + ".txt")
        if os.path.exists(out):
            os.remove(out)
        code = run(["sta", "-no_splash", "-exit", os.path.join(script_folder, "handoff_readback_sta.tcl")],
                   {**sessions[key], "READBACK_OUT": out}, out.replace(".txt", ".log"))
        return key, code, out

    table = Table()
    results = {}
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        for key, code, out in pool.map(session, sessions):
            if code or not os.path.exists(out):
                table.row(*key, "session", "-", "-", "-", f"exit {code}", passed=False)
            else:
                results[key] = read_results(out)

    # Worst slacks against the sign-off's run on the same extraction
    notes = []
    for level in LEVELS:
        report_path = os.path.join(arguments.signoff, level, "report.json")
        spef = os.path.join(arguments.signoff, level, "parasitics", "SS.spef")
        if not os.path.exists(report_path) or not os.path.exists(spef):
            table.row(level, "-", "-", "sign-off run", "-", "-", "-", f"none in {arguments.signoff}", passed=False)
            continue
        if not same_extraction(spef, f"{handoff[level]}/{level}_SS.spef"):
            table.row(level, "-", "-", "sign-off run", "-", "-", "-", "another extraction", passed=False)
            continue
        figures = json.load(open(report_path))["figures"]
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
                    if key not in figures or check not in found:
                        table.row(level, mode, corner, check, "-", "-", "-", "no figure", passed=False)
                        continue
                    signed = figures[key] * 1000
                    difference = found[check] - signed
                    table.row(level, mode, corner, check, f"{signed:.3f}", f"{found[check]:.3f}", f"{difference:+.3f}",
                              f"<= {SLACK_TOLERANCE_PS:g} ps", passed=abs(difference) <= SLACK_TOLERANCE_PS)
    table.show("Worst slack in ps, the sign-off's against the hand-off read back in OpenSTA",
               ("level", "mode", "corner", "check", "sign-off", "read-back", "diff", "limit", "result"))
    for text in notes:
        print(f"  note: {text}")
    slack_misses = table.misses

    # The top's own Liberty against the flat paths at its ports
    arcs = Table()
    for corner in CORNERS:
        flat, model = results.get(("eps_top", "func", corner)), results.get(("eps_top_model", "func", corner))
        if flat is None or model is None:
            arcs.row(corner, "-", "-", "-", "-", "-", passed=False)
            continue
        compare_arcs(arcs, flat[1], model[1], corner)
    arcs.show("eps_top Liberty cell against the flat netlist at its ports, func mode (model minus flat)",
              ("corner", "ports", "arc", "compared", "worst", f"over {ARC_TOLERANCE_PS:g} ps", "result"))

    misses = delivery.misses + lef_misses + slack_misses + arcs.misses
    print(f"\nHand-off read-back: {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
