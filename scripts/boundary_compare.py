#!/usr/bin/env python3
"""Boundary arcs of a new tile's Liberty views against the released tile's, in the frozen top."""
import argparse
import math
import re
import shutil
import sys
from pathlib import Path

DESIGN = "eps_tile"
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
TOLERANCE = 1e-6


class LibertyError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'/\*.*?\*/|\\\r?\n|\s+|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: unexpected {text[position]!r}")
        word = match.group()
        if not (word.startswith("/*") or word.startswith("\\") or word.isspace()):
            found.append((word, match.start(), match.end()))
        position = match.end()
    return found


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


class Parser:
    def __init__(self, text):
        self.text = text
        self.items = tokens(text)
        self.at = 0

    def fail(self, message):
        if self.at < len(self.items):
            line = self.text.count("\n", 0, self.items[self.at][1]) + 1
            raise LibertyError(f"line {line}: {message}")
        raise LibertyError(f"end of file: {message}")

    def next(self):
        if self.at >= len(self.items):
            self.fail("file ends inside a group")
        item = self.items[self.at]
        self.at += 1
        return item

    def arguments(self):
        args, current = [], ""
        while True:
            word, _, end = self.next()
            if word == ")":
                if current or args:
                    args.append(current)
                return args, end
            if word == ",":
                args.append(current)
                current = ""
            elif word in "{};(":
                self.fail(f"'{word}' inside an argument list")
            else:
                current += unquote(word)

    def library(self):
        word, start, _ = self.next()
        if word != "library" or self.next()[0] != "(":
            self.fail("no library group")
        args, _ = self.arguments()
        if self.next()[0] != "{":
            self.fail("library without a body")
        group = Group(word, args, start)
        self.body(group)
        if self.at != len(self.items):
            self.fail("text after the library group")
        return group

    def body(self, group):
        while True:
            word, start, end = self.next()
            if word == "}":
                group.end = end
                return
            if word in "{}();:,":
                self.fail(f"unexpected '{word}'")
            mark, _, _ = self.next()
            if mark == ":":
                value = []
                while True:
                    item, _, _ = self.next()
                    if item == ";":
                        break
                    if item in "{}()":
                        self.fail(f"'{item}' in the value of {word}")
                    value.append(unquote(item))
                group.attributes[word] = " ".join(value)
            elif mark == "(":
                args, close = self.arguments()
                after, _, after_end = self.next()
                if after == "{":
                    child = Group(word, args, start)
                    self.body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex.append((word, args, start, after_end))
                else:
                    self.fail(f"{word}(...) followed by '{after}'")
            else:
                self.fail(f"'{word}' followed by '{mark}'")


def numbers(args):
    values = []
    for arg in args:
        for word in re.split(r"[,\s]+", arg.strip()):
            if not word:
                continue
            try:
                values.append(float(word))
            except ValueError:
                raise LibertyError(f"not a number: {word!r}")
    return values


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        size = math.prod(len(index) for index in indices)
        if len(values) != size:
            raise LibertyError(f"{len(values)} values for a table of {size}")
        self.values = values

    def points(self):
        shape = [len(index) for index in self.indices]
        for flat, value in enumerate(self.values):
            coordinates, rest = [], flat
            for length in reversed(shape):
                coordinates.append(rest % length)
                rest //= length
            coordinates.reverse()
            yield {variable: self.indices[axis][position]
                   for axis, (variable, position) in enumerate(zip(self.variables, coordinates))}, value

    def at(self, point):
        # Multilinear between the two nearest index points of each axis, and
        # straight on past the ends, as the timer reads a table
        def evaluate(axis, offset, stride):
            if axis == len(self.indices):
                return self.values[offset]
            index = self.indices[axis]
            inner = stride // len(index)
            if len(index) == 1:
                return evaluate(axis + 1, offset, inner)
            x = point[self.variables[axis]]
            low = max(0, min(len(index) - 2, sum(1 for value in index if value <= x) - 1))
            x0, x1 = index[low], index[low + 1]
            y0 = evaluate(axis + 1, offset + low * inner, inner)
            y1 = evaluate(axis + 1, offset + (low + 1) * inner, inner)
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
        return evaluate(0, 0, len(self.values))


ARC_KINDS = {
    "setup_rising": "setup", "setup_falling": "setup_falling",
    "hold_rising": "hold", "hold_falling": "hold_falling",
    "recovery_rising": "recovery", "recovery_falling": "recovery_falling",
    "removal_rising": "removal", "removal_falling": "removal_falling",
    "rising_edge": "clock_to_output", "falling_edge": "clock_to_output_falling",
    "min_clock_tree_path": "insertion_min", "max_clock_tree_path": "insertion_max",
    "minimum_period": "minimum_period", "min_pulse_width": "min_pulse_width",
}
GRADED_TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}


class View:
    """The boundary of one Liberty file: pins with direction and capacitance, and arcs by key."""

    def __init__(self, label, path, text=None):
        self.label = label
        self.path = Path(path)
        self.text = self.path.read_text() if text is None else text
        self.library = Parser(self.text).library()
        self.time_scale = self.unit(self.library.attributes.get("time_unit"), {"ps": 1.0, "ns": 1e3, "us": 1e6})
        loads = [args for name, args, _, _ in self.library.complex if name == "capacitive_load_unit"]
        if len(loads) != 1 or len(loads[0]) != 2:
            raise LibertyError("no capacitive_load_unit")
        self.load_scale = self.unit("".join(loads[0]).lower(), {"ff": 1.0, "pf": 1e3})
        self.templates = {}
        for group in self.library.children("lu_table_template"):
            self.templates[group.args[0]] = group
        cells = [group for group in self.library.children("cell") if group.args == [DESIGN]]
        if len(cells) != 1:
            raise LibertyError(f"{len(cells)} cells named {DESIGN}")
        self.cell = cells[0]
        self.pins = {}
        self.arcs = {}
        self.groups = {}
        self.read_pins()

    @staticmethod
    def unit(text, scales):
        match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*([a-z]+)\s*", text or "")
        if not match or match.group(2) not in scales:
            raise LibertyError(f"unit {text!r}")
        return float(match.group(1)) * scales[match.group(2)]

    def bits(self, name, bus_type):
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        if bus_type is not None and re.fullmatch(r"\d+", name):
            return [f"{bus_type[0]}[{name}]"]
        return [name]

    def read_pins(self):
        types = {}
        for group in self.library.children("type"):
            start = int(float(group.attributes.get("bit_from", "0")))
            end = int(float(group.attributes.get("bit_to", "0")))
            types[group.args[0]] = (start, end)
        for group in self.cell.groups:
            if group.kind == "pin":
                for name in group.args:
                    for bit in self.bits(name, None):
                        self.add_pin(bit, group, {})
            elif group.kind == "bus":
                bus = group.args[0]
                type_name = group.attributes.get("bus_type")
                if type_name not in types:
                    raise LibertyError(f"bus {bus} of unknown type {type_name!r}")
                start, end = types[type_name]
                step = 1 if end >= start else -1
                members = {f"{bus}[{bit}]" for bit in range(start, end + step, step)}
                inner = set()
                for pin in group.children("pin"):
                    for name in pin.args:
                        for bit in self.bits(name, (bus,)):
                            self.add_pin(bit, pin, group.attributes)
                            inner.add(bit)
                # Timing groups on the bus itself hold for every bit.
                for bit in sorted(members):
                    if bit not in inner:
                        self.add_pin(bit, group, {})
                    elif group.children("timing"):
                        self.add_timing(bit, group)

    def add_pin(self, name, group, inherited):
        if name in self.pins:
            raise LibertyError(f"pin {name} given twice")
        direction = group.attributes.get("direction", inherited.get("direction"))
        if direction not in ("input", "output", "inout"):
            raise LibertyError(f"pin {name} without a direction")
        capacitance = group.attributes.get("capacitance", inherited.get("capacitance"))
        self.pins[name] = {"direction": direction, "group": group,
                           "capacitance": float(capacitance) * self.load_scale if capacitance else None}
        self.add_timing(name, group)

    def add_timing(self, pin, group):
        found = {}
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ARC_KINDS:
                raise LibertyError(f"pin {pin}: arc type {kind} is not judged here")
            for related in timing.attributes.get("related_pin", "-").split():
                found.setdefault((related, ARC_KINDS[kind]), []).append(timing)
        for (related, kind), timings in found.items():
            if kind.startswith("clock_to_output"):
                # The early times stand in the group with an sdf_cond, the
                # late ones in the plain group. One group serves as both.
                conditioned = [timing for timing in timings if "sdf_cond" in timing.attributes]
                plain = [timing for timing in timings if "sdf_cond" not in timing.attributes]
                if len(timings) == 1:
                    roles = [("min", timings[0]), ("max", timings[0])]
                elif len(conditioned) == 1 and len(plain) == 1:
                    roles = [("min", conditioned[0]), ("max", plain[0])]
                else:
                    raise LibertyError(f"pin {pin}: {len(timings)} clock-to-output groups from {related}")
                suffix = kind[len("clock_to_output"):]
                for role, timing in roles:
                    self.add_arc(pin, related, f"clock_to_output_{role}{suffix}", timing)
            else:
                if len(timings) != 1:
                    raise LibertyError(f"pin {pin}: {len(timings)} {kind} groups from {related}")
                self.add_arc(pin, related, kind, timings[0])

    def add_arc(self, pin, related, kind, timing):
        tables = {}
        for table in timing.groups:
            if table.kind not in GRADED_TABLES | TRANSITION_TABLES:
                raise LibertyError(f"pin {pin}: table {table.kind} is not judged here")
            tables[table.kind] = self.table(table, pin)
        if not set(tables) & GRADED_TABLES:
            raise LibertyError(f"pin {pin}: {kind} arc from {related} without a delay or constraint table")
        if (pin, related, kind) in self.arcs:
            raise LibertyError(f"pin {pin}: {kind} arc from {related} given twice")
        self.arcs[(pin, related, kind)] = tables
        self.groups[(pin, related, kind)] = timing

    def table(self, group, pin):
        template_name = group.args[0] if group.args else "scalar"
        values = numbers([arg for name, args, _, _ in group.complex if name == "values" for arg in args])
        own = {name: numbers(args) for name, args, _, _ in group.complex if name.startswith("index_")}
        if template_name == "scalar":
            if own or len(values) != 1:
                raise LibertyError(f"pin {pin}: scalar table with {len(values)} values")
            return Table([], [], [value * self.time_scale for value in values])
        template = self.templates.get(template_name)
        if template is None:
            raise LibertyError(f"pin {pin}: unknown template {template_name}")
        variables, indices = [], []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}")
            if variable is None:
                break
            index = own.get(f"index_{axis}")
            if index is None:
                index = numbers([arg for name, args, _, _ in template.complex if name == f"index_{axis}" for arg in args])
            if not index:
                raise LibertyError(f"pin {pin}: template {template_name} without index_{axis}")
            scale = self.time_scale if "transition" in variable else self.load_scale
            variables.append(variable)
            indices.append([value * scale for value in index])
        return Table(variables, indices, [value * self.time_scale for value in values])


# Slack of the top

class Slacks:
    def __init__(self, path):
        self.pins = {}
        self.periods = {}
        self.sessions = {}
        ended = set()
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "session":
                    fields = dict(zip(words[3::2], words[4::2]))
                    self.sessions[(words[1], words[2])] = fields
                elif words[0] == "pin" and len(words) == 9:
                    _, mode, corner, pin, direction, setup, _, hold, _ = words
                    self.pins[(mode, corner, pin)] = {
                        "direction": direction, "setup": None if setup == "none" else float(setup),
                        "hold": None if hold == "none" else float(hold)}
                elif words[0] == "period" and len(words) == 6:
                    self.periods[(words[1], words[2], words[3])] = float(words[4])
                elif words[0] == "end" and len(words) == 3:
                    ended.add((words[1], words[2]))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"FAIL: {path} line {number}: cannot read {line!r}")
        for mode in MODES:
            for corner in CORNERS:
                if (mode, corner) not in self.sessions or (mode, corner) not in ended:
                    sys.exit(f"FAIL: {path} has no complete session for {mode} at {corner}")
                if self.sessions[(mode, corner)].get("instances") != "8":
                    sys.exit(f"FAIL: {path}: {mode} at {corner} saw "
                             f"{self.sessions[(mode, corner)].get('instances')} tile instances, not 8")
        if not any(entry["setup"] is not None for entry in self.pins.values()):
            sys.exit(f"FAIL: {path} holds no timed tile pin")

    def names(self, mode, corner):
        return {pin for (entry_mode, entry_corner, pin) in self.pins if (entry_mode, entry_corner) == (mode, corner)}

    def worst(self, mode, corners, pin, side):
        values = [self.pins[(mode, corner, pin)][side] for corner in corners if (mode, corner, pin) in self.pins]
        values = [value for value in values if value is not None]
        return min(values) if values else None

    # The slack at SS bounds setup-type arcs and the slack at FF hold-type
    # arcs, each at the view's own corner too where that is less.
    def setup(self, mode, corner, pin):
        return self.worst(mode, ("SS", corner), pin, "setup")

    def hold(self, mode, corner, pin):
        return self.worst(mode, ("FF", corner), pin, "hold")


# Comparison

SETUP_TYPE = ("setup", "recovery", "clock_to_output_max", "minimum_period", "min_pulse_width")
HOLD_TYPE = ("hold", "removal", "clock_to_output_min")


def base_kind(kind):
    return kind.replace("_falling", "")


def sense(kind):
    return -1 if base_kind(kind) == "clock_to_output_min" else 1


def moves(old_tables, new_tables, names):
    """(new - old, old, new) at every index point of the old tables that are named."""
    found = []
    for name in sorted(names):
        old, new = old_tables[name], new_tables[name]
        if sorted(old.variables) != sorted(new.variables):
            raise LibertyError(f"table {name} has axes {old.variables} in the old view and {new.variables} in the new")
        same = old.variables == new.variables and all(
            len(a) == len(b) and all(abs(x - y) <= 1e-9 * max(1.0, abs(x)) for x, y in zip(a, b))
            for a, b in zip(old.indices, new.indices))
        for position, (point, value) in enumerate(old.points()):
            other = new.values[position] if same else new.at(point)
            found.append((other - value, value, other))
    return found


class Row:
    def __init__(self, pin, related, kind, corner, mode, view, old, new, delta, slack, allowed, verdict):
        self.pin, self.related, self.kind = pin, related, kind
        self.corner, self.mode, self.view = corner, mode, view
        self.old, self.new, self.delta = old, new, delta
        self.slack, self.allowed, self.verdict = slack, allowed, verdict

    def usage(self):
        if self.allowed is None or self.verdict == "info":
            return None
        move = self.delta * (sense(self.kind) if not self.kind.startswith("insertion") else math.copysign(1, self.delta))
        if self.allowed <= 0:
            return math.inf if move > TOLERANCE else 0.0
        return move / self.allowed


def judge(move, slack, share, kind):
    if slack is None:
        return None, "untimed"
    allowed = share * max(slack, 0.0)
    if move > allowed + TOLERANCE:
        return allowed, "FAIL"
    if move < -TOLERANCE and base_kind(kind) in SETUP_TYPE:
        return allowed, "better"
    return allowed, "pass"


# Among equal moves the most critical old value is shown.
def worst_move(found, direction):
    return max(found, key=lambda item: (round(direction * item[0], 6), direction * item[1]))


def compare_view(old, new, slacks, share, corner, mode, rows, problems):
    label = old.label
    for pin in sorted(set(old.pins) | set(new.pins)):
        if pin not in new.pins:
            problems.add(f"MISSING {label} {pin} only in old")
            continue
        if pin not in old.pins:
            problems.add(f"MISSING {label} {pin} only in new")
            continue
        if old.pins[pin]["direction"] != new.pins[pin]["direction"]:
            problems.add(f"MISSING {label} {pin} direction {old.pins[pin]['direction']} in old, "
                         f"{new.pins[pin]['direction']} in new")
    for pin in sorted(set(old.pins) ^ slacks.names(mode, corner)):
        problems.add(f"SLACK {label} {pin} {'in the view' if pin in old.pins else 'in the slack table'} only")

    shared = set(old.pins) & set(new.pins)
    for key in sorted((set(old.arcs) | set(new.arcs))):
        if key[0] not in shared:
            continue
        if key not in new.arcs or key not in old.arcs:
            side = "old" if key in old.arcs else "new"
            problems.add(f"MISSING {label} {key[0]} {key[1]} {key[2]} only in {side}")
            continue
        old_tables, new_tables = old.arcs[key], new.arcs[key]
        if set(old_tables) != set(new_tables):
            problems.add(f"MISSING {label} {key[0]} {key[1]} {key[2]} tables {sorted(old_tables)} "
                         f"in old, {sorted(new_tables)} in new")
            continue
        pin, related, kind = key
        found = moves(old_tables, new_tables, set(old_tables) & GRADED_TABLES)
        base = base_kind(kind)
        if base.startswith("insertion"):
            rows.append(("insertion", key, found))
            continue
        delta, old_value, new_value = worst_move(found, sense(kind))
        move = sense(kind) * delta
        if base in ("setup", "recovery", "clock_to_output_max"):
            slack = slacks.setup(mode, corner, pin)
        elif base in HOLD_TYPE:
            slack = slacks.hold(mode, corner, pin)
        elif base in ("minimum_period", "min_pulse_width"):
            period = slacks.periods.get((mode, corner, related))
            share_of_period = 1.0 if base == "minimum_period" else 0.5
            worst_old = max(item[1] for item in found)
            slack = None if period is None else period * share_of_period - worst_old
        else:
            raise LibertyError(f"pin {pin}: no slack rule for {kind}")
        # The minimum period and pulse width restate the tile's own worst
        # internal path and pulses, which the tile's sign-off times with the
        # same clock, uncertainty and derate. They cross no boundary path, so
        # they may take the whole of the slack that the top leaves them.
        arc_share = 1.0 if base in ("minimum_period", "min_pulse_width") else share
        allowed, verdict = judge(move, slack, arc_share, kind)
        rows.append(Row(pin, related, kind, corner, mode, label, old_value, new_value, delta, slack, allowed, verdict))

        transitions = set(old_tables) & TRANSITION_TABLES
        if transitions:
            delta, old_value, new_value = worst_move(moves(old_tables, new_tables, transitions), 1)
            rows.append(Row(pin, related, f"transition_{kind}", corner, mode, label, old_value, new_value, delta,
                            None, None, "info"))

    for pin in sorted(shared):
        old_cap, new_cap = old.pins[pin]["capacitance"], new.pins[pin]["capacitance"]
        if old.pins[pin]["direction"] == "input" and old_cap is not None and new_cap is not None:
            rows.append(Row(pin, "-", "capacitance", corner, mode, label, old_cap, new_cap, new_cap - old_cap,
                            None, None, "info"))


def finish_insertion(rows, slacks, share, corner, mode, label):
    """A move of the tile's whole tree moves every arc alike, so the tightest arc that a move
    in each direction worsens bounds the insertion arcs."""
    later, earlier = [], []
    for row in rows:
        if isinstance(row, tuple) or row.slack is None or row.view != label or row.mode != mode:
            continue
        base = base_kind(row.kind)
        if base in ("hold", "removal", "clock_to_output_max"):
            later.append(row.slack)
        elif base in ("setup", "recovery", "clock_to_output_min"):
            earlier.append(row.slack)
    done = []
    for row in rows:
        if not isinstance(row, tuple):
            done.append(row)
            continue
        _, (pin, related, kind), found = row
        candidates = []
        for direction, bound in ((1, later), (-1, earlier)):
            delta, old_value, new_value = worst_move(found, direction)
            slack = min(bound) if bound else None
            allowed, verdict = judge(direction * delta, slack, share, kind)
            if verdict == "better":
                verdict = "pass"
            candidates.append(Row(pin, related, kind, corner, mode, label, old_value, new_value, delta,
                                  slack, allowed, verdict))
        candidates.sort(key=lambda item: (item.verdict != "FAIL", -(item.usage() or 0.0)))
        done.append(candidates[0])
    return done


def text_value(value, digits=3):
    if value is None:
        return "-"
    if math.isinf(value):
        return "inf"
    return f"{value:.{digits}f}"


def write_table(rows, path):
    header = ["pin", "related", "arc", "corner", "mode", "view", "old", "new", "delta", "slack", "allowed", "verdict"]
    lines = [header]
    for row in rows:
        lines.append([row.pin, row.related, row.kind, row.corner, row.mode, row.view, text_value(row.old),
                      text_value(row.new), text_value(row.delta), text_value(row.slack), text_value(row.allowed),
                      row.verdict])
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    with open(path, "w") as handle:
        handle.write("# Boundary arcs, old and new at the index point of the worst-going move (ps, fF)\n")
        for line in lines:
            handle.write("  ".join(word.ljust(width) for word, width in zip(line, widths)).rstrip() + "\n")


def load_views(folders, problems):
    views = {}
    for label, path in folders:
        if not path.is_file():
            problems.add(f"UNPARSED {label} no file {path}")
            continue
        try:
            views[label] = View(label, path)
        except (LibertyError, ValueError, OSError) as error:
            problems.add(f"UNPARSED {label} {path}: {error}")
    return views


def view_files(folder, shift_folder):
    files = [(corner, Path(folder) / f"{DESIGN}_{corner}.lib") for corner in CORNERS]
    if shift_folder is not None:
        files += [(f"shift_{corner}", Path(shift_folder) / f"{DESIGN}_shift_{corner}.lib") for corner in CORNERS]
    return files


# The top's sign-off reads the functional views in both modes; the shift
# views time the tile in scan shift only.
def view_modes(label):
    return [("shift", label[len("shift_"):])] if label.startswith("shift_") else [(mode, label) for mode in MODES]


def run_compare(old_folder, new_folder, old_shift, new_shift, slacks, share):
    problems = set()
    old_views = load_views(view_files(old_folder, old_shift), problems)
    new_views = load_views(view_files(new_folder, new_shift), problems)
    rows = []
    for label, _ in view_files(old_folder, old_shift):
        if label not in old_views or label not in new_views:
            continue
        for mode, corner in view_modes(label):
            part = []
            try:
                compare_view(old_views[label], new_views[label], slacks, share, corner, mode, part, problems)
            except LibertyError as error:
                problems.add(f"UNCOMPARED {label} {mode}: {error}")
                continue
            rows += sorted(finish_insertion(part, slacks, share, corner, mode, label),
                           key=lambda row: (natural(row.pin), row.related, row.kind))
    return rows, problems


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def failure_lines(rows, problems):
    lines = {f"FAIL {row.view} {row.pin} {row.related} {row.kind}" for row in rows if row.verdict == "FAIL"}
    for problem in problems:
        words = problem.split()
        # Parse errors are named by view alone, since their wording is the parser's.
        lines.add(" ".join(words[:2]) if words[0] in ("UNPARSED", "UNCOMPARED") else problem)
    return sorted(lines)


def summary(rows, problems, arguments):
    lines = [f"Boundary comparison of {DESIGN}, share {arguments.share:g} of the top's slack",
             f"old views: {arguments.old} and {arguments.old_shift}",
             f"new views: {arguments.new} and {arguments.new_shift}",
             f"slack table: {arguments.slacks}", ""]
    lines.append(f"{'view':<9} {'mode':<6} {'arcs':>5} {'pass':>5} {'better':>6} {'untimed':>7} {'FAIL':>5} {'info':>5}")
    groups = {}
    for row in rows:
        groups.setdefault((row.view, row.mode), []).append(row)
    for (view, mode), members in groups.items():
        count = {verdict: sum(1 for row in members if row.verdict == verdict)
                 for verdict in ("pass", "better", "untimed", "FAIL", "info")}
        graded = len(members) - count["info"]
        lines.append(f"{view:<9} {mode:<6} {graded:>5} {count['pass']:>5} {count['better']:>6} "
                     f"{count['untimed']:>7} {count['FAIL']:>5} {count['info']:>5}")
    lines.append("")
    timed = sorted((row for row in rows if row.allowed is not None), key=lambda row: (row.allowed, row.view, row.pin))
    lines.append("Smallest allowances (the first of each pin and arc):")
    seen = set()
    for row in timed:
        if (row.pin, row.kind) in seen:
            continue
        seen.add((row.pin, row.kind))
        lines.append(f"  {row.pin} {row.kind} in {row.view} {row.mode}: slack {row.slack:.3f}, "
                     f"allowed {row.allowed:.3f}, moved {row.delta:+.3f}")
        if len(seen) == 10:
            break
    used = sorted((row for row in rows if row.usage()), key=lambda row: -row.usage())
    if used:
        row = used[0]
        lines.append(f"Largest use of an allowance: {row.pin} {row.kind} {row.view} {row.mode}, "
                     f"{row.delta:+.3f} of {row.allowed:.3f} ps")
    failures = sorted({f"FAIL {row.view} {row.pin} {row.related} {row.kind} {row.mode}: moved {row.delta:+.3f}, "
                       f"allowed {row.allowed:.3f}" for row in rows if row.verdict == "FAIL"} | problems)
    lines.append("")
    if not rows and not problems:
        failures = ["no arc compared"]
    for failure in failures:
        lines.append(f"  {failure}")
    lines.append("boundary comparison: " + ("FAIL" if failures else "PASS") +
                 f" ({sum(1 for row in rows if row.verdict == 'FAIL')} arcs outside their allowance, "
                 f"{len(problems)} views, pins or arcs unmatched or unread)")
    return lines, failures


def command_compare(arguments):
    slacks = Slacks(arguments.slacks)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for name in ("arcs.txt", "summary.txt", "failures.txt"):
        (work / name).unlink(missing_ok=True)
    rows, problems = run_compare(arguments.old, arguments.new, arguments.old_shift, arguments.new_shift,
                                 slacks, arguments.share)
    write_table(rows, work / "arcs.txt")
    lines, failures = summary(rows, problems, arguments)
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    (work / "failures.txt").write_text("".join(f"{line}\n" for line in failure_lines(rows, problems)))
    print("\n".join(lines))
    print(f"table: {work / 'arcs.txt'}")
    return 1 if failures else 0


# Planted faults

def shifted_text(view, key, amount):
    """The view's text with every delay or constraint value of one arc moved by amount ps."""
    timing = view.groups[key]
    edits = []
    for table in timing.groups:
        if table.kind not in GRADED_TABLES:
            continue
        for name, args, start, end in table.complex:
            if name != "values":
                continue
            rows = [[float(word) + amount / view.time_scale for word in re.split(r"[,\s]+", arg.strip()) if word]
                    for arg in args]
            body = ",\\\n ".join('"' + ",".join(f"{value:.6g}" for value in row) + '"' for row in rows)
            edits.append((start, end, f"values({body});"))
    if not edits:
        raise LibertyError(f"no values to shift in {key}")
    return apply_edits(view.text, edits)


def apply_edits(text, edits):
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def removed_text(text, group):
    start = text.rfind("\n", 0, group.start) + 1
    if text[start:group.start].strip():
        start = group.start
    end = group.end
    if text[end:end + 1] == "\n":
        end += 1
    return text[:start] + text[end:]


def command_plant(arguments):
    slacks = Slacks(arguments.slacks)
    base_rows, problems = run_compare(arguments.old, arguments.old, arguments.old_shift, arguments.old_shift,
                                      slacks, arguments.share)
    if problems or any(row.verdict == "FAIL" for row in base_rows):
        sys.exit("FAIL: the old views do not pass against themselves: " + "; ".join(sorted(problems)))
    sources = dict(view_files(arguments.old, arguments.old_shift))
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)

    cases = {}
    for number, line in enumerate(Path(arguments.case).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 7 or words[1] not in sources:
            sys.exit(f"FAIL: {arguments.case} line {number}: cannot read {line!r}")
        cases.setdefault(words[0], []).append(words[1:])

    for case, plants in cases.items():
        folder = out / case
        texts = {label: path.read_text() for label, path in sources.items()}
        expected = set()
        for label, pin, related, kind, action, amount in plants:
            if action == "truncate":
                texts[label] = texts[label][:len(texts[label]) // 2]
                expected.add(f"UNPARSED {label}")
                print(f"{case}: {label} cut at half its length")
                continue
            view = View(label, sources[label], texts[label])
            if action == "remove" and kind == "pin":
                if pin not in view.pins:
                    sys.exit(f"FAIL: no pin {pin} in {label}")
                texts[label] = removed_text(texts[label], view.pins[pin]["group"])
                expected.add(f"MISSING {label} {pin} only in old")
                print(f"{case}: pin {pin} taken out of {label}")
                continue
            if action == "remove":
                key = (pin, related, kind)
                if key not in view.groups:
                    sys.exit(f"FAIL: no arc {key} in {label}")
                texts[label] = removed_text(texts[label], view.groups[key])
                expected.add(f"MISSING {label} {pin} {related} {kind} only in old")
                print(f"{case}: {kind} arc of {pin} from {related} taken out of {label}")
                continue
            candidates = [row for row in base_rows if row.view == label and row.kind == kind and row.allowed is not None
                          and pin in ("tightest", row.pin) and related in ("-", row.related)]
            if not candidates:
                sys.exit(f"FAIL: no timed {kind} arc of {pin} in {label}")
            tightest = min(candidates, key=lambda row: (row.allowed, row.pin))
            target = tightest.pin
            allowed = min(row.allowed for row in candidates if row.pin == target)
            if action == "beyond":
                move = allowed + float(amount)
                expected.add(f"FAIL {label} {target} {tightest.related} {kind}")
            elif action == "within":
                move = allowed - float(amount)
            else:
                sys.exit(f"FAIL: {arguments.case}: unknown action {action}")
            if move <= 0:
                sys.exit(f"FAIL: {arguments.case}: the {kind} arc of {target} has too small an allowance for {action} {amount}")
            texts[label] = shifted_text(view, (target, tightest.related, kind), sense(kind) * move)
            print(f"{case}: {kind} arc of {target} in {label} moved {sense(kind) * move:+.3f} ps, "
                  f"{action} its allowance of {allowed:.3f} ps by {amount} ps")
        for label, path in sources.items():
            target_folder = folder / ("shift" if label.startswith("shift_") else "views")
            target_folder.mkdir(parents=True, exist_ok=True)
            (target_folder / path.name).write_text(texts[label])
        (folder / "expected.txt").write_text("".join(f"{line}\n" for line in sorted(expected)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--old", required=True)
    compare.add_argument("--new", required=True)
    compare.add_argument("--old-shift", required=True)
    compare.add_argument("--new-shift", required=True)
    compare.add_argument("--slacks", required=True)
    compare.add_argument("--share", type=float, required=True)
    compare.add_argument("--work", required=True)
    plant = commands.add_parser("plant")
    plant.add_argument("--old", required=True)
    plant.add_argument("--old-shift", required=True)
    plant.add_argument("--slacks", required=True)
    plant.add_argument("--share", type=float, required=True)
    plant.add_argument("--case", required=True)
    plant.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not 0 < arguments.share <= 1:
        sys.exit(f"FAIL: share {arguments.share} outside (0, 1]")
    try:
        return command_compare(arguments) if arguments.command == "compare" else command_plant(arguments)
    except (LibertyError, OSError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
