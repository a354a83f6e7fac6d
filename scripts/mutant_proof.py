#!/usr/bin/env python3
"""Proof that a mutant of the ring node changes none of its outputs.

The mutant is made by a text edit of the node's RTL. Both copies are
elaborated, every register is brought out as a port, and a wrapper asserts
that the outputs and all registers agree, except the registers that the edit
may change, which must agree whenever the case's condition is false. The
registers are asserted and not assumed, so a missing or wrong exception can
only make the proof fail. The solver starts from any state that the two
copies share, sees every input sequence and every order of clock edges, and
sets the elaborated netlist's undefined bits to 0 in both copies alike. Only
a proof passes: a difference, an induction that does not close and a
time-out all exit 1.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

# Mutants by the sign-off's number, and a visible one for the failing case
# The free registers may differ only while the condition holds (state 2'd1 is
# IDLE), and every other register always agrees.
CASES = {
    "103": {
        "what": "u_ring_node.active_slot inverted in 'if (start) begin'",
        "line": 262,
        "find": "          if (start) begin\n"
                "            state <= REQUEST;\n"
                "            request <= 1'b1;\n"
                "            active_slot <= pending_slot;\n"
                "            active_live <= 1'b1;\n"
                "          end\n",
        "replace": "          if (start) begin\n"
                   "            state <= REQUEST;\n"
                   "            request <= 1'b1;\n"
                   "            active_slot <= pending_slot;\n"
                   "            active_live <= 1'b1;\n"
                   "          end else begin\n"
                   "            active_slot <= !active_slot;\n"
                   "          end\n",
        "free": ["active_slot", "active_live"],
        "unless": "gold_state == 2'd1",
    },
    "planted": {
        "what": "u_ring_node.active_slot inverted in 'if (acknowledge_sync || sample_in_reset) begin'",
        "line": 270,
        "find": "          if (acknowledge_sync || sample_in_reset) begin\n"
                "            state <= RELEASE;\n"
                "            request <= 1'b0;\n"
                "          end\n",
        "replace": "          if (acknowledge_sync || sample_in_reset) begin\n"
                   "            state <= RELEASE;\n"
                   "            request <= 1'b0;\n"
                   "          end else begin\n"
                   "            active_slot <= !active_slot;\n"
                   "          end\n",
        "free": ["active_slot", "active_live"],
        "unless": "gold_state == 2'd1",
    },
}

MODULE = "eps_ring_node"
PORT = re.compile(r"^  (input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |\w+)\s*;", re.M)


def fail(text):
    print(f"mutant proof: {text}")
    sys.exit(1)


def make_mutant(source, case):
    text = source.read_text()
    if text.count(case["find"]) != 1:
        fail(f"the text of the mutant is not found exactly once in {source}")
    line = text[:text.index(case["find"])].count("\n") + 1
    if line != case["line"]:
        fail(f"the text of the mutant starts at line {line} of {source}, not {case['line']}")
    text = text.replace(case["find"], case["replace"])
    text, renamed = re.subn(rf"^module {MODULE}$", f"module {MODULE}_mutant", text, flags=re.M)
    if renamed != 1:
        fail(f"module {MODULE} not found in {source}")
    return text


def ports(netlist, module):
    body = re.search(rf"^module {module}\(.*?^endmodule", netlist, re.M | re.S)
    if not body:
        fail(f"module {module} missing from the elaborated netlist")
    found = []
    for direction, msb, lsb, name in PORT.findall(body.group(0)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        found.append((direction, name.strip(), width))
    return found


def unexposed(netlist, module):
    body = re.search(rf"^module {module}\(.*?^endmodule", netlist, re.M | re.S).group(0)
    declared = set(name.strip() for name in re.findall(r"^  reg (?:\[\d+:\d+\] )?(\\\S+ |\w+)\s*;", body, re.M))
    exposed = set(name for direction, name, _ in ports(netlist, module) if direction == "output")
    return sorted(declared - exposed)


def plain(name):
    return re.sub(r"\W", "_", name.lstrip("\\"))


def wrapper(port_list, case):
    inputs = [(name, width) for direction, name, width in port_list if direction == "input"]
    outputs = [(name, width) for direction, name, width in port_list if direction == "output"]
    names = [name.lstrip("\\") for name, _ in outputs]
    for register in case["free"] + ["state"]:
        if register not in names:
            fail(f"register {register} not found among the node's registers")
    lines = ["module mutant_proof ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {name}" for name, width in inputs))
    lines.append(");")
    for side in ("gold", "gate"):
        for name, width in outputs:
            lines.append(f"  logic [{width - 1}:0] {side}_{plain(name)};")
    for side, module in (("gold", MODULE), ("gate", f"{MODULE}_mutant")):
        connections = [f".{name}({name})" for name, _ in inputs]
        connections += [f".{name} ({side}_{plain(name)})" for name, _ in outputs]
        lines.append(f"  {module} {side} (" + ", ".join(connections) + ");")
    agree = []
    for name, _ in outputs:
        same = f"gold_{plain(name)} == gate_{plain(name)}"
        if name.lstrip("\\") in case["free"]:
            same = f"({case['unless']}) || {same}"
        agree.append(same)
    lines.append("  initial begin")
    lines.extend(f"    assume ({same});" for same in agree)
    lines.append("  end")
    lines.append("  always @* begin")
    lines.extend(f"    assert ({same});" for same in agree)
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--node", required=True, type=pathlib.Path)
    parser.add_argument("--rtl", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    case = CASES[arguments.case]

    for tool in ("yosys", "sby"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    for path in [arguments.node] + arguments.rtl:
        if not path.is_file():
            fail(f"{path} not found")

    # Both copies with every register as a port
    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "mutant.sv").write_text(make_mutant(arguments.node, case))
    sources = " ".join(str(path.resolve()) for path in arguments.rtl + [arguments.node]) + " mutant.sv"
    script = (f"read_slang --std 1800-2017 --single-unit {sources} --top {MODULE} --top {MODULE}_mutant\n"
              "proc\nsetattr -mod -unset top\nflatten\nmemory -nordff\nopt_clean\n"
              "setundef -zero\n"
              f"expose -dff -shared {MODULE} {MODULE}_mutant\n"
              "write_verilog -noattr pair.v\n")
    (work / "pair.ys").write_text(script)
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-l", "pair.log", "pair.ys"], cwd=work,
                            capture_output=True, text=True)
    if result.returncode != 0 or not (work / "pair.v").is_file():
        fail(f"elaboration failed, see {work / 'pair.log'}")
    netlist = (work / "pair.v").read_text()
    port_list = ports(netlist, MODULE)
    if ports(netlist, f"{MODULE}_mutant") != port_list:
        fail("the two copies have different registers")
    for module in (MODULE, f"{MODULE}_mutant"):
        hidden = unexposed(netlist, module)
        if hidden:
            fail(f"registers of {module} not brought out: {' '.join(hidden[:5])}")
    compared = sum(1 for direction, _, _ in port_list if direction == "output")
    (work / "proof.sv").write_text(wrapper(port_list, case))

    # k-induction over both clocks' edges as the gated clocks give them
    (work / "proof.sby").write_text(
        "[options]\nmode prove\n"
        f"depth {arguments.depth}\nmulticlock on\ntimeout {arguments.timeout}\n\n"
        "[engines]\nsmtbmc yices\n\n"
        "[script]\nread_verilog -sv -formal pair.v proof.sv\nprep -top mutant_proof\n\n"
        f"[files]\n{work / 'pair.v'}\n{work / 'proof.sv'}\n")
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True,
                                timeout=arguments.timeout + 60)
    except subprocess.TimeoutExpired:
        fail(f"undecided after {arguments.timeout} s: mutant {arguments.case} not proved")
    (work / "proof.log").write_text(result.stdout + result.stderr)
    status = re.search(r"DONE \((\w+), rc=(\d+)\)", result.stdout)
    print(f"mutant {arguments.case}: {case['what']}")
    print(f"{compared} outputs and register words compared, {' and '.join(case['free'])} free while {case['unless']}")
    if status and status.group(1) == "PASS" and result.returncode == 0:
        print(f"proved: mutant {arguments.case} changes no output of {MODULE}")
        return
    for line in result.stdout.splitlines():
        if "failed assertion" in line or "summary: engine" in line:
            print(line.split("] ", 1)[-1])
    verdict = status.group(1) if status else "no status"
    fail(f"{verdict}: mutant {arguments.case} not proved (log {work / 'proof.log'})")


if __name__ == "__main__":
    main()
