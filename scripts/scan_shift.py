#!/usr/bin/env python3
"""Scan shift simulation of every chain of one level's gate netlist."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# Output pins of the kit's cells; every other pin of a cell is an input
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.VERBOSE)


# Structural netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(match.lastgroup)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.at]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} at token {self.at}")
        self.at += 1
        return value

    def net_bits(self, widths):
        """Bits of one connection expression, most significant first."""
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.net_bits(widths)
                if self.take() == "}":
                    return bits
        name = self.take()
        if re.match(r"\d", name):
            return [f"const:{name}"]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
            self.take(";")
            widths = {}
            while self.peek() != "endmodule":
                word = self.take()
                if word in ("input", "output", "inout", "wire"):
                    span = None
                    if self.peek() == "[":
                        self.take()
                        high = int(self.take())
                        self.take(":")
                        low = int(self.take())
                        self.take("]")
                        span = (high, low)
                    while True:
                        name = self.take()
                        if span:
                            widths[name] = span
                        if word != "wire":
                            module.directions[name] = word
                            module.widths[name] = span
                        if self.take() == ";":
                            break
                elif word == "assign":
                    left = self.net_bits(widths)
                    self.take("=")
                    right = self.net_bits(widths)
                    self.take(";")
                    module.assigns += list(zip(left, right))
                else:
                    cell = word
                    if self.peek() == "#":
                        self.take()
                        self.take("(")
                        depth = 1
                        while depth:
                            mark = self.take()
                            depth += {"(": 1, ")": -1}.get(mark, 0)
                    name = self.take()
                    pins = {}
                    self.take("(")
                    while self.peek() != ")":
                        if self.take() == ",":
                            continue
                        pin = self.take()
                        self.take("(")
                        pins[pin] = [] if self.peek() == ")" else self.net_bits(widths)
                        self.take(")")
                    self.take(")")
                    self.take(";")
                    module.instances[name] = (cell, pins)
            self.take("endmodule")
            found[module.name] = module
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text()).modules())
    return modules


def port_bits(module, port):
    span = module.widths.get(port)
    if span is None:
        return [port]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{port}[{i}]" for i in range(high, low + step, step)]


class Connectivity:
    """Driver of every net of one module, with assigns resolved."""

    def __init__(self, module, modules):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.driver = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    names = port_bits(child, pin)
                    output = child.directions.get(pin) == "output"
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                    output = pin in CELL_OUTPUTS
                for bit, net in zip(names, bits):
                    self.pins[(name, bit)] = net
                    if output:
                        self.driver[net] = (name, bit)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# Chains traced through the netlist, from scan_out back to scan_in

class Trace:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    def chain(self, module_name, output, prefix=""):
        """Flip-flops from scan input to output, inverting stages, and the input bit reached."""
        module = self.modules[module_name]
        links = self.of(module_name)
        net = links.resolve(output)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"chain closes on itself at {prefix}{net}")
            seen.add(net)
            if module.directions.get(net.split("[")[0]) == "input" and net not in links.driver:
                flops.reverse()
                return flops, inversions, net
            if net not in links.driver:
                raise ValueError(f"{prefix}{net} has no driver")
            inst, pin = links.driver[net]
            cell = module.instances[inst][0]
            if cell in self.modules:
                inner, odd, reached = self.chain(cell, pin, f"{prefix}{inst}/")
                flops += [f"{prefix}{inst}/{flop}" for flop in reversed(inner)]
                inversions += odd
                net = links.resolve(links.pins[(inst, reached)])
            elif cell.startswith("SDF") and pin == "QN":
                flops.append(f"{prefix}{inst}")
                inversions += 1
                net = links.resolve(links.pins[(inst, "SI")])
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = links.resolve(links.pins[(inst, "A")])
            elif cell.startswith("INV") and pin == "Y":
                inversions += 1
                net = links.resolve(links.pins[(inst, "A")])
            else:
                raise ValueError(f"chain leaves the scan path at {prefix}{inst} ({cell}, pin {pin})")

    def clock(self, module_name, flop):
        """The clock port of the module that reaches a flip-flop's clock pin."""
        path = flop.split("/")
        name = module_name
        nested = []
        for inst in path[:-1]:
            nested.append((name, inst))
            name = self.modules[name].instances[inst][0]
        links = self.of(name)
        net = links.resolve(links.pins[(path[-1], "CLK")])
        while True:
            module = self.modules[name]
            if module.directions.get(net) == "input" and net not in links.driver:
                if not nested:
                    return net
                name, inst = nested.pop()
                links = self.of(name)
                net = links.resolve(links.pins[(inst, net)])
                continue
            if net not in links.driver:
                raise ValueError(f"clock net {net} has no driver")
            inst, pin = links.driver[net]
            cell = module.instances[inst][0]
            source = "CLK" if cell.startswith("ICG") else "A"
            net = links.resolve(links.pins[(inst, source)])


def expected_lengths(chains_file):
    lengths = {}
    for line in Path(chains_file).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            lengths[int(fields[1])] = int(fields[4])
    return lengths


# Planted faults for the seen-to-fail run

def plant_faults(netlist, faults_file, trace, top, work):
    """A copy of the netlist with each listed fault applied to its chain."""
    text = Path(netlist).read_text()
    for line in Path(faults_file).read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        kind, chain, position = fields[0], int(fields[1]), int(fields[2])
        flops, _, _ = trace.chain(top, f"scan_out[{chain}]")
        links = trace.of(top)
        victim = flops[position]
        if kind == "tie0":
            source = "1'b0"
        elif kind == "bypass":
            source = links.pins[(flops[position - 1], "SI")] + " "
        else:
            raise ValueError(f"unknown fault {kind}")
        pattern = re.compile(r"(\s" + re.escape(victim) + r"\s+\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
        text, count = pattern.subn(lambda m: f"{m.group(1)}.SI({source})", text, count=1)
        if count != 1:
            raise ValueError(f"no SI pin found on {victim}")
        print(f"planted fault: chain {chain} {kind} at flip-flop {position} ({victim.lstrip(chr(92))})")
    copy = Path(work) / ("faulty_" + Path(netlist).name)
    copy.write_text(text)
    return copy


# Cell models

def cell_models(used, kit_dir, own_dir, flop_delay, path):
    """Kit's behavioural cells, renamed from RVT to the flavours used, in one run-time file."""
    own = {p.stem for p in Path(own_dir).glob("*.v")}
    blocks = {}
    primitives = {}
    for source in sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(kit_dir) / "empty.v"]:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            blocks.setdefault(match.group(1), match.group(0))
    lines = ["`timescale 1ns/1ps"] + list(primitives.values())
    missing = []
    for cell in sorted(used):
        if cell in own:
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
        if base not in blocks:
            missing.append(cell)
            continue
        block = blocks[base].replace(base, cell, 1)
        # Flip-flop outputs change a little after the edge, so that zero-delay
        # clock buffers and clock gates can't race the shifted data.
        if "altos_dff" in block:
            block = re.sub(r"\bbuf\s*\((Q|QN),", rf"buf #({flop_delay}) (\1,", block)
        lines.append(block)
    if missing:
        raise ValueError("no simulation model for " + " ".join(missing))
    Path(path).write_text("\n\n".join(lines) + "\n")
    return [str(Path(own_dir) / f"{cell}.v") for cell in sorted(used) if cell in own]


# Testbench

def testbench(top, module, chains, cycles, period, path):
    clocks = sorted({chain["clock"] for chain in chains.values()})
    lines = ["`timescale 1ns/1ps", "module eps_scan_tb;"]
    for clock in clocks:
        lines.append(f"  reg {clock} = 1'b0;")
    width = len(port_bits(module, "scan_in"))
    lines += [
        "  reg scan_en = 1'b1;",
        f"  reg [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{cycles - 1}:0] stimulus [0:{width - 1}];",
        f"  reg [{cycles - 1}:0] captured [0:{width - 1}];",
        "  integer file;",
        "  string name;",
        "",
    ]
    for index, clock in enumerate(clocks):
        offset = period * index / (2 * len(clocks))
        lines.append(f"  initial begin #{offset:.3f}; forever #{period / 2:.3f} {clock} = ~{clock}; end")
    lines.append("")

    # Every other input is held low
    connections = []
    for port in module.ports:
        if port in clocks or port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.directions[port] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top} dut (" + ",\n    ".join(connections) + ");")
    lines.append("")

    # Shift: drive on the falling edge, capture just before it
    for chain, info in sorted(chains.items()):
        clock = info["clock"]
        lines += [
            f"  integer cycle_{chain} = 0;",
            f"  always @(negedge {clock}) if (cycle_{chain} < {cycles}) begin",
            f"    captured[{chain}][cycle_{chain}] <= scan_out[{chain}];",
            f"    scan_in[{chain}] <= stimulus[{chain}][cycle_{chain}];",
            f"    cycle_{chain} <= cycle_{chain} + 1;",
            "  end",
        ]
    lines += [
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"stimulus=%s\", name)) $fatal(1, \"no +stimulus\");",
        "    $readmemb(name, stimulus);",
        f"    #({period} * ({cycles} + 2));",
        "    if (!$value$plusargs(\"captured=%s\", name)) $fatal(1, \"no +captured\");",
        "    file = $fopen(name, \"w\");",
    ]
    for chain in sorted(chains):
        lines.append(f"    $fwrite(file, \"chain {chain} %b\\n\", captured[{chain}]);")
    lines += ["    $fclose(file);", "    $finish;", "  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def patterns(chains, cycles, seed):
    """A walking one, then pseudo-random bits to the end of the run."""
    rng = random.Random(seed)
    found = {}
    for chain, info in chains.items():
        walk = [1] + [0] * (info["expected"] + 15)
        bits = walk + [rng.randint(0, 1) for _ in range(cycles - len(walk))]
        found[chain] = bits[:cycles]
    return found


def shift_length(sent, captured, longest):
    """Delay and inversion at which the output repeats the input, or None."""
    cycles = len(sent)
    unknown = [t for t, bit in enumerate(captured) if bit not in "01"]
    for delay in range((unknown[-1] + 1) if unknown else 1, min(longest, cycles - 32)):
        window = captured[delay:]
        for inverted in (0, 1):
            if all(int(window[t]) == sent[t] ^ inverted for t in range(len(window))):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist last")
    parser.add_argument("--chains", required=True, help="the level's chain list from stitching")
    parser.add_argument("--block-chains", help="chain list of the hardened block below")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--own-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--faults", help="faults to plant in a copy of the level's netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--flop-delay", type=float, default=0.05)
    parser.add_argument("--timeout", type=int, default=1700)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(path) for path in args.netlist]
    for path in netlists + [Path(args.chains)] + ([Path(args.block_chains)] if args.block_chains else []):
        if not path.is_file():
            sys.exit(f"FAIL: {path} is missing")

    modules = read_netlists(netlists)
    trace = Trace(modules)
    if args.faults:
        netlists[-1] = plant_faults(netlists[-1], args.faults, trace, args.top, work)
        modules = read_netlists(netlists)
        trace = Trace(modules)
    module = modules[args.top]

    # Expected length: the level's own segment, plus the chain of every block
    # instance that the chain passes through
    own = expected_lengths(args.chains)
    block = expected_lengths(args.block_chains) if args.block_chains else {}
    blocks = sum(1 for cell, _ in module.instances.values() if cell in modules)
    chains = {}
    for chain in range(len(port_bits(module, "scan_in"))):
        expected = own.get(chain, 0) + blocks * block.get(chain, 0)
        info = {"expected": expected, "note": ""}
        try:
            flops, inversions, reached = trace.chain(args.top, f"scan_out[{chain}]")
            info["inverted"] = inversions % 2
            info["traced"] = len(flops)
            info["clock"] = trace.clock(args.top, flops[-1]) if flops else "clk"
            if reached != f"scan_in[{chain}]":
                info["note"] = f"starts at {reached}"
        except (ValueError, KeyError) as error:
            info["inverted"] = expected % 2
            info["traced"] = None
            info["clock"] = "clk"
            info["note"] = f"netlist: {error}"
        chains[chain] = info

    # Run long enough to fill the longest chain twice over
    longest = max(info["expected"] for info in chains.values())
    cycles = 2 * longest + 64
    sent = patterns(chains, cycles, args.seed)
    stimulus = work / "stimulus.mem"
    with stimulus.open("w") as out:
        for chain in range(len(chains)):
            out.write("".join(str(bit) for bit in reversed(sent[chain])) + "\n")
    models = work / "cells.v"
    used = {cell for m in modules.values() for cell, _ in m.instances.values() if cell not in modules}
    extra = cell_models(used, args.kit_models, args.own_models, args.flop_delay, models)
    bench = work / "eps_scan_tb.sv"
    testbench(args.top, module, chains, cycles, args.period, bench)
    sources = work / "sources.f"
    sources.write_text("\n".join([str(models)] + extra + [str(p) for p in netlists] + [str(bench)]) + "\n")

    captured_file = work / "captured.txt"
    captured_file.unlink(missing_ok=True)
    command = shlex.split(args.sim) + ["--netlist", "eps_scan_tb", str(sources),
                                       f"+stimulus={stimulus}", f"+captured={captured_file}"]
    print(f"{args.top}: {len(chains)} chains, {cycles} shift cycles at {1000 / args.period:.0f} MHz")
    start = time.time()
    log = work / "sim.log"
    with log.open("w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL: simulation ran past {args.timeout} s, see {log}")
    print(f"simulation: {time.time() - start:.0f} s, log {log}")
    if result.returncode != 0 or not captured_file.is_file():
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        sys.exit(f"FAIL: simulation exited with {result.returncode}")

    captured = {}
    for line in captured_file.read_text().splitlines():
        _, chain, bits = line.split()
        # The vector holds cycle 0 in its lowest bit
        captured[int(chain)] = bits[::-1].lower()

    failed = 0
    print(f"{'chain':>5}  {'clock':<9} {'expected':>8} {'traced':>8} {'found':>8}  {'inverted':<8}  result")
    for chain, info in sorted(chains.items()):
        found = shift_length(sent[chain], captured[chain], cycles)
        ok = found is not None and found == (info["expected"], info["inverted"])
        failed += not ok
        length = str(found[0]) if found else "none"
        inverted = ("yes" if found[1] else "no") if found else "-"
        traced = str(info["traced"]) if info["traced"] is not None else "-"
        print(f"{chain:>5}  {info['clock']:<9} {info['expected']:>8} {traced:>8} {length:>8}  {inverted:<8}  "
              f"{'PASS' if ok else 'FAIL'}")
        if info["note"]:
            print(f"       {info['note']}")
    if failed:
        sys.exit(f"FAIL: {failed} of {len(chains)} chains of {args.top}")
    print(f"PASS: {len(chains)} chains of {args.top}")


if __name__ == "__main__":
    main()
