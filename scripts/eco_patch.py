#!/usr/bin/env python3
"""Functional patch of a routed layout from its released and patched synthesized netlists."""

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# Random patterns for the first comparison of two nets, and the widest
# support that is tried over every combination instead of by the solver
PATTERN_BITS = 4096
EXHAUSTIVE_INPUTS = 16

INVERTER = "INVx1_ASAP7_75t_L"


# Liberty functions

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Pins of each cell with direction and function, and whether it holds state."""
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = 0
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                if cell is None:
                    match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
                    if match:
                        cell = {"pins": {}, "state": False}
                        cells[match.group(1)] = cell
                        cell_depth = depth + 1
                elif pin is None:
                    match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", text)
                    if match and depth == cell_depth:
                        pin = {"direction": None, "function": None}
                        cell["pins"][match.group(1)] = pin
                        pin_depth = depth + 1
                    elif re.match(r"(ff|latch|statetable)\s*\(", text) or text.startswith("clock_gating_integrated_cell"):
                        cell["state"] = True
                elif depth == pin_depth:
                    match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if match:
                        pin[match.group(1)] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


def parse_function(text):
    """A Liberty function as a tree of ("not", x), ("and", ...), ("or", ...),
    ("xor", ...), ("pin", name) and ("const", 0 or 1)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = ("not", primary())
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def series(kind, operators, term):
        terms = [term()]
        while peek() is not None and (peek() in operators or kind == "and" and peek() not in (")", "+", "|", "^")):
            if peek() in operators:
                take()
            terms.append(term())
        return terms[0] if len(terms) == 1 else (kind, *terms)

    def conjunction():
        return series("and", ("*", "&"), primary)

    def exclusive():
        return series("xor", ("^",), conjunction)

    def disjunction():
        return series("or", ("+", "|"), exclusive)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function: {text}")
    return tree


def python_source(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_source(tree[1])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_source(term) for term in tree[1:]) + ")"


def smt_source(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_source(tree[1], inputs)})"
    return f"({kind} " + " ".join(smt_source(term, inputs) for term in tree[1:]) + ")"


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        if not self.cells:
            raise SystemExit("eco_patch: no cells read from the Liberty files")
        self.trees = {}
        self.functions = {}

    def kind(self, master):
        cell = self.cells[master]
        if cell["state"]:
            has_clock = any(p["direction"] == "input" and name in ("CLK", "CLKN") for name, p in cell["pins"].items())
            is_gate = any(name == "GCLK" for name in cell["pins"])
            return "box" if is_gate or not has_clock else "flop"
        return "logic"

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None or pin not in cell["pins"]:
            return None
        return cell["pins"][pin]["direction"]

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            text = self.cells[master]["pins"][pin]["function"]
            if text is None:
                raise SystemExit(f"eco_patch: {master}/{pin} has no function")
            self.trees[key] = parse_function(text)
        return self.trees[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = eval(f"lambda v, mask: {python_source(self.tree(master, pin))}")
        return self.functions[key]


# Netlists

class Cell:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """A flat netlist: cells with pin-to-net maps, and ports."""

    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def index(self, library, directions, blocks):
        self.library = library
        self.directions = directions
        self.blocks = blocks
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.drivers[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if self.pin_direction(cell.master, pin) == "output":
                    if net in self.drivers:
                        raise SystemExit(f"eco_patch: {self.label}: net {net} has two drivers")
                    self.drivers[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))

    def pin_direction(self, master, pin):
        direction = self.library.direction(master, pin)
        if direction is None:
            direction = self.directions.get((master, pin))
        if direction is None:
            raise SystemExit(f"eco_patch: {self.label}: no direction for {master}/{pin}")
        return direction

    def kind(self, cell):
        """logic, flop or box (a clock gate, macro or hardened block); a cell
        without signal pins is physical."""
        if cell.master in self.library.cells:
            return self.library.kind(cell.master)
        if cell.master in self.blocks:
            return "box"
        if not cell.pins:
            return "physical"
        raise SystemExit(f"eco_patch: {self.label}: {cell.master} is in no Liberty file and no block")


def unescape(name):
    return name.replace("\\", "")


def register_key(name):
    """Register name without the synthesis suffix of its kind ($_DFFE_PP_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", unescape(name))


def tokenize_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=]", text)


def parse_verilog(path):
    """Modules of a structural netlist: ports, bus ranges and instances."""
    with open(path) as handle:
        tokens = tokenize_verilog(handle.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = unescape(tokens[position + 1]).strip()
        module = {"ports": [], "directions": {}, "ranges": {}, "instances": []}
        modules[name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if tokens[position] == "[":
                    bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        signal = unescape(tokens[position]).strip()
                        if bounds is not None:
                            module["ranges"][signal] = bounds
                        if token != "wire":
                            module["ports"].append(signal)
                            module["directions"][signal] = token
                    position += 1
                position += 1
            elif token == "assign":
                raise SystemExit(f"eco_patch: {path}: assign statements are not handled")
            else:
                master = unescape(token).strip()
                instance = unescape(tokens[position + 1]).strip()
                position += 3
                connections = []
                while tokens[position] != ")" or tokens[position + 1] != ";":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        depth = 1
                        expression = []
                        while True:
                            if tokens[position] == "(":
                                depth += 1
                            elif tokens[position] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            expression.append(tokens[position])
                            position += 1
                        connections.append((pin, expression))
                    position += 1
                position += 2
                module["instances"].append((master, instance, connections))
        position += 1
    return modules


def expression_bits(expression, ranges):
    """Bits of a connection expression, most significant first; constants as 0 and 1."""
    bits = []
    position = 0
    tokens = [t for t in expression if t not in ("{", "}")]
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        constant = re.match(r"(\d+)'([bB])([01_]+)", token)
        if constant:
            bits.extend(constant.group(3).replace("_", "").rjust(int(constant.group(1)), "0"))
            position += 1
            continue
        name = unescape(token).strip()
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            bits.append(f"{name}[{tokens[position + 2]}]")
            position += 4
            continue
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(name)
        position += 1
    return bits


def flatten(modules, top):
    """The top module with every instance of another module inlined as INSTANCE/CELL."""
    netlist = Netlist(top)
    module = modules[top]
    for port in module["ports"]:
        direction = module["directions"][port]
        if port in module["ranges"]:
            high, low = module["ranges"][port]
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                netlist.ports[f"{port}[{index}]"] = (direction, f"{port}[{index}]")
        else:
            netlist.ports[port] = (direction, port)
    constants = {}

    def constant_net(value):
        if value not in constants:
            constants[value] = f"<const{value}>"
        return constants[value]

    def inline(module, prefix, bindings):
        for master, instance, connections in module["instances"]:
            name = prefix + instance
            if master in modules:
                child = modules[master]
                child_bindings = {}
                for pin, expression in connections:
                    bits = expression_bits(expression, module["ranges"])
                    targets = [bindings.get(bit, prefix + bit) if bit not in "01" else constant_net(bit) for bit in bits]
                    if pin in child["ranges"]:
                        high, low = child["ranges"][pin]
                        step = -1 if high >= low else 1
                        for index, target in zip(range(high, low + step, step), targets):
                            child_bindings[f"{pin}[{index}]"] = target
                    else:
                        child_bindings[pin] = targets[0]
                inline(child, name + "/", child_bindings)
                continue
            cell = Cell(name, master)
            for pin, expression in connections:
                bits = expression_bits(expression, module["ranges"])
                targets = [bindings.get(bit, prefix + bit) if bit not in "01" else constant_net(bit) for bit in bits]
                if not targets:
                    continue
                if len(targets) == 1 and expression[0] != "{":
                    cell.pins[pin] = targets[0]
                else:
                    for index, target in enumerate(reversed(targets)):
                        cell.pins[f"{pin}[{index}]"] = target
            netlist.cells[name] = cell

    inline(module, "", {port: port for port in netlist.ports})
    netlist.constants = {net: value for value, net in constants.items()}
    return netlist


def read_layout(path):
    """The start's connection record: cells, pins with directions, ports."""
    netlist = Netlist("layout")
    directions = {}
    blocks = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                netlist.cells[fields[1]] = Cell(fields[1], fields[2])
                if fields[3] == "BLOCK":
                    blocks.add(fields[2])
            elif fields[0] == "pin":
                cell = netlist.cells[fields[1]]
                cell.pins[fields[2]] = fields[4]
                directions[(cell.master, fields[2])] = fields[3].lower()
            elif fields[0] == "port":
                netlist.ports[fields[1]] = (fields[2].lower(), fields[3])
    netlist.constants = {}
    return netlist, directions, blocks


# Cut points and endpoints

def source_key(netlist, net):
    """Name of the cut point that drives a net, or None for logic."""
    if net in netlist.constants:
        return "const:" + netlist.constants[net]
    driver = netlist.drivers.get(net)
    if driver is None:
        return "undriven:" + net
    cell_name, pin = driver
    if cell_name == "port":
        return "port:" + pin
    cell = netlist.cells[cell_name]
    kind = netlist.kind(cell)
    if kind == "flop":
        return f"reg:{register_key(cell_name)}/{pin}"
    if kind == "box":
        return f"box:{unescape(cell_name)}/{pin}"
    return None


def endpoints(netlist):
    """Each endpoint's key and its net: register and box inputs, output ports."""
    found = {}
    for cell in netlist.cells.values():
        kind = netlist.kind(cell)
        if kind not in ("flop", "box"):
            continue
        for pin, net in cell.pins.items():
            if netlist.pin_direction(cell.master, pin) != "input":
                continue
            if kind == "flop":
                if pin in ("SI", "SE"):
                    continue
                found[f"reg:{register_key(cell.name)}/{pin}"] = net
            else:
                found[f"box:{unescape(cell.name)}/{pin}"] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == "output":
            found["port:" + name] = net
    return found


class Simulator:
    """Bit-parallel values of nets over a set of source patterns."""

    def __init__(self, netlist, patterns, bits):
        self.netlist = netlist
        self.patterns = patterns
        self.mask = (1 << bits) - 1
        self.values = {}

    def source_value(self, key):
        if key == "const:0":
            return 0
        if key == "const:1":
            return self.mask
        return self.patterns(key)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        key = source_key(self.netlist, net)
        if key is not None:
            result = self.source_value(key)
        else:
            cell_name, pin = self.netlist.drivers[net]
            cell = self.netlist.cells[cell_name]
            inputs = {p: self.value(n) for p, n in cell.pins.items()
                      if self.netlist.pin_direction(cell.master, p) == "input"}
            result = self.netlist.library.function(cell.master, pin)(inputs, self.mask)
        self.values[net] = result
        return result


def support(netlist, net, memo):
    """Cut points in the fan-in cone of a net."""
    if net in memo:
        return memo[net]
    key = source_key(netlist, net)
    if key is not None:
        result = frozenset() if key.startswith("const:") else frozenset([key])
    else:
        cell_name, _ = netlist.drivers[net]
        cell = netlist.cells[cell_name]
        result = frozenset()
        for pin, input_net in cell.pins.items():
            if netlist.pin_direction(cell.master, pin) == "input":
                result |= support(netlist, input_net, memo)
    memo[net] = result
    return result


def random_patterns(bits, salt):
    cache = {}

    def patterns(key):
        if key not in cache:
            seed = int.from_bytes(hashlib.sha256(f"{salt}:{key}".encode()).digest()[:8], "little")
            cache[key] = random.Random(seed).getrandbits(bits)
        return cache[key]
    return patterns


def exhaustive_patterns(keys):
    order = sorted(keys)
    size = 1 << len(order)
    table = {}
    for index, key in enumerate(order):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        period = block * 2
        pattern = 0
        for start in range(0, size, period):
            pattern |= unit << start
        table[key] = pattern
    return (lambda key: table[key]), size


def structure(netlist, net, memo):
    """A hash of a net's cone as built: each gate's function over the hashes
    of its inputs, with buffers left out."""
    if net in memo:
        return memo[net]
    key = source_key(netlist, net)
    if key is not None:
        result = key
    else:
        cell_name, pin = netlist.drivers[net]
        cell = netlist.cells[cell_name]
        tree = netlist.library.tree(cell.master, pin)
        inputs = {p: structure(netlist, n, memo) for p, n in cell.pins.items()
                  if netlist.pin_direction(cell.master, p) == "input"}
        if tree[0] == "pin":
            result = inputs[tree[1]]
        else:
            result = hashlib.sha1(repr((tree, sorted(inputs.items()))).encode()).hexdigest()
    memo[net] = result
    return result


class Prover:
    """Proofs by the SMT solver that nets of two netlists are equal (or
    complementary) for every value of their cut points. An answer other
    than unsat counts as not equal."""

    def __init__(self, first, second):
        self.sides = (first, second)

    def cone_definitions(self, side, net, names, sources, lines):
        netlist = self.sides[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in names:
                stack.pop()
                continue
            key = source_key(netlist, current)
            if key is not None:
                if key == "const:0":
                    names[(side, current)] = "false"
                elif key == "const:1":
                    names[(side, current)] = "true"
                else:
                    if key not in sources:
                        sources[key] = f"s{len(sources)}"
                        lines.append(f"(declare-const {sources[key]} Bool)")
                    names[(side, current)] = sources[key]
                stack.pop()
                continue
            cell_name, pin = netlist.drivers[current]
            cell = netlist.cells[cell_name]
            inputs = {p: n for p, n in cell.pins.items() if netlist.pin_direction(cell.master, p) == "input"}
            missing = [n for n in inputs.values() if (side, n) not in names]
            if missing:
                stack.extend(missing)
                continue
            name = f"n{side}_{len(names)}"
            body = smt_source(netlist.library.tree(cell.master, pin), {p: names[(side, n)] for p, n in inputs.items()})
            lines.append(f"(define-fun {name} () Bool {body})")
            names[(side, current)] = name
            stack.pop()

    def prove(self, pairs):
        if not pairs:
            return []
        names = {}
        sources = {}
        lines = ["(set-option :timeout 120000)"]
        goals = []
        for first_net, second_net, invert in pairs:
            self.cone_definitions(0, first_net, names, sources, lines)
            self.cone_definitions(1, second_net, names, sources, lines)
            a = names[(0, first_net)]
            b = names[(1, second_net)]
            goals.append(f"(distinct {a} (not {b}))" if invert else f"(distinct {a} {b})")
        for goal in goals:
            lines.append(f"(push 1)\n(assert {goal})\n(check-sat)\n(pop 1)")
        run = subprocess.run(["z3", "-in"], input="\n".join(lines), capture_output=True, text=True)
        answers = run.stdout.split()
        if len(answers) != len(pairs) or run.returncode not in (0, 1):
            raise SystemExit(f"eco_patch: the SMT solver gave {len(answers)} answers for {len(pairs)} goals: {run.stderr[-500:]}")
        return [answer == "unsat" for answer in answers]


class Comparison:
    """Equality of nets of two netlists over shared cut points. Random
    patterns tell most nets apart. Equal structure proves equality, a narrow
    support is tried over every combination, and the solver proves the rest."""

    def __init__(self, first, second):
        self.first = first
        self.second = second
        self.first_fast = Simulator(first, random_patterns(PATTERN_BITS, "fast"), PATTERN_BITS)
        self.second_fast = Simulator(second, random_patterns(PATTERN_BITS, "fast"), PATTERN_BITS)
        self.first_support = {}
        self.second_support = {}
        self.first_structure = {}
        self.second_structure = {}
        self.prover = Prover(first, second)
        self.proofs = 0

    def signature(self, side, net):
        return (self.first_fast if side == 0 else self.second_fast).value(net)

    def decide(self, first_net, second_net, invert=False):
        """True or False where no proof is needed, else None."""
        a = self.first_fast.value(first_net)
        b = self.second_fast.value(second_net)
        if (a ^ (self.first_fast.mask if invert else 0)) != b:
            return False
        if not invert and structure(self.first, first_net, self.first_structure) == \
                structure(self.second, second_net, self.second_structure):
            return True
        keys = support(self.first, first_net, self.first_support) | support(self.second, second_net, self.second_support)
        if len(keys) > EXHAUSTIVE_INPUTS:
            return None
        patterns, bits = exhaustive_patterns(keys)
        a = Simulator(self.first, patterns, bits).value(first_net)
        b = Simulator(self.second, patterns, bits).value(second_net)
        return (a ^ (((1 << bits) - 1) if invert else 0)) == b

    def equal_all(self, pairs):
        results = [self.decide(*pair) for pair in pairs]
        open_pairs = [pair for pair, result in zip(pairs, results) if result is None]
        self.proofs += len(open_pairs)
        proved = iter(self.prover.prove(open_pairs))
        return [next(proved) if result is None else result for result in results]

    def equal(self, first_net, second_net, invert=False):
        return self.equal_all([(first_net, second_net, invert)])[0]


# The patch

class Patch:
    def __init__(self, layout, patched, comparison, library, prefix):
        self.prefix = prefix
        self.layout = layout
        self.patched = patched
        self.comparison = comparison
        self.library = library
        self.lines = []
        self.realized = {}
        self.cell_count = 0
        self.net_count = 0
        self.added = defaultdict(int)
        self.layout_by_signature = defaultdict(list)
        self.level = {}
        for net in set(layout.drivers) | set(layout.loads):
            self.layout_by_signature[comparison.signature(0, net)].append(net)
        self.new_registers = {}
        self.removed_outputs = set()
        self.inverters = {}

    def layout_level(self, net):
        if net in self.level:
            return self.level[net]
        if source_key(self.layout, net) is not None:
            result = 0
        else:
            cell = self.layout.cells[self.layout.drivers[net][0]]
            inputs = [n for p, n in cell.pins.items() if self.layout.pin_direction(cell.master, p) == "input"]
            result = 1 + max((self.layout_level(n) for n in inputs), default=0)
        self.level[net] = result
        return result

    def match(self, net, invert=False):
        """The layout net of the same (or the inverted) function, nearest its
        cut points. A net whose cone holds a removed register is passed over,
        since it would lose its driver even where its function does not need it."""
        signature = self.comparison.signature(1, net)
        if invert:
            signature ^= self.comparison.first_fast.mask
        candidates = [n for n in self.layout_by_signature.get(signature, [])
                      if not support(self.layout, n, self.comparison.first_support) & self.removed_outputs]
        candidates.sort(key=lambda n: (self.layout_level(n), n))
        for candidate in candidates[:8]:
            if self.comparison.equal(candidate, net, invert):
                return candidate
        return None

    def new_net(self):
        self.net_count += 1
        name = f"{self.prefix}net_{self.net_count}"
        self.lines.append(f"eco_net {{{name}}}")
        return name

    def new_cell(self, master, kind, model=""):
        """A new cell, named inside the kept module of the cell it copies."""
        self.cell_count += 1
        name = f"{self.prefix}{self.cell_count}"
        if "/" in model:
            name = escape_name(model.rsplit("/", 1)[0]) + "/" + name
        self.lines.append(f"eco_cell {{{name}}} {master}")
        self.added[kind] += 1
        return name

    def inverter(self, net, model):
        """One inverter for each layout net that needs its complement."""
        if net not in self.inverters:
            name = self.new_cell(INVERTER, "logic", model)
            result = self.new_net()
            self.lines.append(f"eco_connect {{{name}}} A {{{net}}}")
            self.lines.append(f"eco_connect {{{name}}} Y {{{result}}}")
            self.inverters[net] = result
        return self.inverters[net]

    def realize(self, net):
        """A layout net with the function of a patched netlist's net, copying
        the patched logic only where the layout has no such net."""
        if net in self.realized:
            return self.realized[net]
        key = source_key(self.patched, net)
        owner, pin = key[4:].rsplit("/", 1) if key is not None and key.startswith("reg:") else (None, None)
        if owner in self.new_registers:
            result = self.new_registers[owner]["outputs"][pin]
        else:
            result = self.match(net)
        if result is None:
            driver = self.patched.drivers.get(net)
            if key is not None or driver is None:
                raise SystemExit(f"eco_patch: cut point {key} of the patched netlist has no net in the layout")
            cell = self.patched.cells[driver[0]]
            inputs = [(p, n) for p, n in cell.pins.items() if self.patched.pin_direction(cell.master, p) == "input"]
            inverted = self.match(net, invert=True)
            single = inputs[0][1] if len(inputs) == 1 else None
            if inverted is None and single is not None and self.library.tree(cell.master, driver[1]) == ("not", ("pin", "A")):
                inverted = self.realize(single)
            if inverted is not None:
                result = self.inverter(inverted, cell.name)
            else:
                name = self.new_cell(cell.master, "buffer" if re.match(r"(BUF|HB)", cell.master) else "logic", cell.name)
                outputs = {p: n for p, n in cell.pins.items() if self.patched.pin_direction(cell.master, p) == "output"}
                for pin, input_net in inputs:
                    self.lines.append(f"eco_connect {{{name}}} {pin} {{{self.realize(input_net)}}}")
                result = None
                for pin, output_net in outputs.items():
                    made = self.new_net()
                    self.lines.append(f"eco_connect {{{name}}} {pin} {{{made}}}")
                    self.realized[output_net] = made
                    if output_net == net:
                        result = made
        self.realized[net] = result
        return result


def escape_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def reconnect_point(layout, cell_name, pin):
    """The pin to rewire for an endpoint: the head of a chain of buffers
    that feed only it (hold and port buffers), which stay in place."""
    while True:
        net = layout.ports[pin][1] if cell_name == "port" else layout.cells[cell_name].pins[pin]
        driver = layout.drivers.get(net)
        if driver is None or driver[0] == "port" or len(layout.loads[net]) != 1:
            return cell_name, pin, net
        cell = layout.cells[driver[0]]
        if not re.match(r"(BUF|HB)", cell.master):
            return cell_name, pin, net
        cell_name, pin = cell.name, "A"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True, help="connection record of the start")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, nargs="+", help="clock ports")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_", help="of new cells and nets, unused in the start's layout")
    args = parser.parse_args()

    library = Library(args.liberty)
    clocks = {"port:" + name for name in args.clocks}
    layout, directions, blocks = read_layout(args.layout)
    taken = re.compile(r"(^|/)" + re.escape(args.prefix) + r"(net_)?\d+$")
    used = [name for name in layout.cells if taken.search(name)]
    used += [net for cell in layout.cells.values() for net in cell.pins.values() if taken.search(net)]
    if used:
        raise SystemExit(f"eco_patch: the prefix {args.prefix} is taken in the layout: " + ", ".join(sorted(set(used))[:10]))
    released = flatten(parse_verilog(args.released), args.top)
    patched = flatten(parse_verilog(args.patched), args.top)
    for netlist in (layout, released, patched):
        netlist.index(library, directions, blocks)

    released_ends = endpoints(released)
    patched_ends = endpoints(patched)
    layout_ends = endpoints(layout)

    # Every endpoint of the released netlist must be found in the layout
    # under its name, scan aside
    missing = [key for key in released_ends if key not in layout_ends]
    if missing:
        raise SystemExit("eco_patch: endpoints not found in the layout: " + ", ".join(missing[:20]))

    # Endpoints whose function changed between the two netlists
    synthesis = Comparison(released, patched)
    shared = sorted(set(released_ends) & set(patched_ends))
    results = synthesis.equal_all([(released_ends[key], patched_ends[key], False) for key in shared])
    changed = [key for key, equal in zip(shared, results) if not equal]
    same = len(shared) - len(changed)
    new = sorted(set(patched_ends) - set(released_ends))
    removed = sorted(set(released_ends) - set(patched_ends))

    # Registers by key, in the layout and in both netlists
    def registers(netlist):
        found = {}
        for cell in netlist.cells.values():
            if netlist.kind(cell) == "flop":
                key = register_key(cell.name)
                if key in found:
                    raise SystemExit(f"eco_patch: {netlist.label}: two registers named {key}")
                found[key] = cell
        return found

    layout_registers = {key: cell.name for key, cell in registers(layout).items()}
    patched_registers = registers(patched)
    released_registers = set(registers(released))
    new_registers = sorted(set(patched_registers) - released_registers)
    removed_registers = sorted(released_registers - set(patched_registers))
    for key in removed_registers:
        if key not in layout_registers:
            raise SystemExit(f"eco_patch: removed register {key} is not in the layout")

    comparison = Comparison(layout, patched)
    patch = Patch(layout, patched, comparison, library, args.prefix)
    for key in removed_registers:
        cell = layout.cells[layout_registers[key]]
        patch.removed_outputs |= {f"reg:{key}/{pin}" for pin in cell.pins if layout.pin_direction(cell.master, pin) == "output"}

    # New registers first, so that the cones can take their outputs
    for key in new_registers:
        cell = patched_registers[key]
        name = escape_name(cell.name)
        patch.lines.append(f"eco_cell {{{name}}} {cell.master}")
        patch.added["flip-flop"] += 1
        outputs = {}
        for pin, net in cell.pins.items():
            if patched.pin_direction(cell.master, pin) == "output":
                made = patch.new_net()
                patch.lines.append(f"eco_connect {{{name}}} {pin} {{{made}}}")
                outputs[pin] = made
        patch.new_registers[key] = {"name": name, "outputs": outputs, "cell": cell}

    # Changed endpoints onto their new cones
    rewired = []
    for key in changed:
        kind, rest = key.split(":", 1)
        if kind == "port":
            cell_name, pin = "port", rest
        else:
            owner, pin = rest.rsplit("/", 1)
            if kind == "reg":
                cell_name = layout_registers[owner]
            else:
                cell_name = next(c.name for c in layout.cells.values() if unescape(c.name) == owner)
        if support(patched, patched_ends[key], {}) & clocks:
            raise SystemExit(f"eco_patch: the clock of {key} changed, which this patch does not handle")
        target = patch.realize(patched_ends[key])
        point_cell, point_pin, old_net = reconnect_point(layout, cell_name, pin)
        if target == old_net:
            continue
        if point_cell == "port":
            patch.lines.append(f"eco_port {{{point_pin}}} {{{target}}}")
        else:
            patch.lines.append(f"eco_connect {{{point_cell}}} {point_pin} {{{target}}}")
        rewired.append((key, f"{point_cell}/{point_pin}"))

    # Inputs of the new registers, their clocks left to the scan stage
    for key in new_registers:
        register = patch.new_registers[key]
        cell = register["cell"]
        for pin, net in cell.pins.items():
            if patched.pin_direction(cell.master, pin) != "input":
                continue
            if pin in ("CLK", "CLKN"):
                clock = source_key(patched, net)
                if clock not in clocks:
                    raise SystemExit(f"eco_patch: new register {key} is clocked by {clock}, not by a clock port")
                patch.lines.append(f"eco_clock {{{register['name']}}} {clock[5:]}")
                continue
            patch.lines.append(f"eco_connect {{{register['name']}}} {pin} {{{patch.realize(net)}}}")

    for key in removed_registers:
        patch.lines.append(f"eco_remove {{{layout_registers[key]}}}")

    with open(args.edits, "w") as handle:
        handle.write("\n".join(patch.lines) + "\n")

    with open(args.report, "w") as handle:
        def line(text=""):
            print(text)
            handle.write(text + "\n")
        line(f"endpoints compared {same + len(changed)}, unchanged {same}, changed {len(changed)}")
        line(f"registers new {len(new_registers)}, removed {len(removed_registers)}")
        line("cells copied or added: " + ", ".join(f"{kind} {count}" for kind, count in sorted(patch.added.items())))
        line(f"solver proofs: {synthesis.proofs} endpoints, {comparison.proofs} matches")
        line()
        line("changed endpoints")
        for key, point in rewired:
            line(f"  {key}  rewired at {point}")
        for key in changed:
            if key not in dict(rewired):
                line(f"  {key}  already on its new function")
        line("new endpoints")
        for key in new:
            line(f"  {key}")
        line("removed endpoints")
        for key in removed:
            line(f"  {key}")


if __name__ == "__main__":
    main()
