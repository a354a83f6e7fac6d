#!/usr/bin/env python3
"""Bit-exact reference model of the edge pulse synthesizer.

The model computes the 16 lane values of every cycle from the shape tables and a
stream of edges, and predicts the sticky error bits and counts of a descriptor
stream whose acceptance cycles are known.

Worked example of the specification (section Sample arithmetic):

>>> shape = Shape([(-31130, 16384, 31130, 0)] * SEGMENTS, [512 * i for i in range(1, SEGMENTS)])
>>> start_phase(5, 300, 67121209)
-355270461
>>> first_lane(5, 300)
6
>>> phase = start_phase(5, 300, 67121209) + (16 * 2 + 9) * 67121209
>>> phase, phase >> 20
(2396699108, 2285)
>>> horner_steps(2285, shape.coefficients[segment_index(2285, shape.breakpoints)])
(-983, 30581, 17059)
>>> interpolate(-2000, 6000, 17059)
6330
"""

import argparse
import bisect
import os
import re
import sys
from dataclasses import dataclass
from typing import Optional

SEGMENTS = 8
BREAKPOINTS = SEGMENTS - 1
LANES = 16
SAMPLE_WIDTH = 14
LEAD_MIN = 8
CHANGE_LEAD_MIN = 12
SPACING_MIN = 12
STEP_MAX = 1 << 28
PHASE_END = 1 << 32
COUNTER_WIDTH = 48
SAMPLE_MIN = -(1 << (SAMPLE_WIDTH - 1))
SAMPLE_MAX = (1 << (SAMPLE_WIDTH - 1)) - 1

# Fixed latency, from the RTL package that EPS_PACKAGE or --package names
DEFAULT_PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "eps_pkg.sv")


def package_latency(path):
    """The LATENCY constant of an RTL package file.

    >>> package_latency(DEFAULT_PACKAGE)
    17
    """
    with open(path) as handle:
        values = re.findall(r"^\s*localparam\s+int\s+LATENCY\s*=\s*(\d+)\s*;", handle.read(), re.MULTILINE)
    if len(values) != 1:
        raise ValueError("%s: %d LATENCY constants, expected one" % (path, len(values)))
    return int(values[0])


LATENCY = package_latency(os.environ.get("EPS_PACKAGE") or DEFAULT_PACKAGE)

ERROR_LATE = 1 << 0
ERROR_SPACING = 1 << 1
ERROR_LEAD = 1 << 2
ERROR_STEP = 1 << 3
ERROR_NAMES = ((ERROR_LATE, "LATE"), (ERROR_SPACING, "SPACING"),
               (ERROR_LEAD, "LEAD"), (ERROR_STEP, "STEP"))


def to_signed(value, width):
    """
    >>> to_signed(0x3fff, 14), to_signed(0x2000, 14), to_signed(5, 14)
    (-1, -8192, 5)
    """
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def cycle_difference(later, earlier):
    """Signed difference of two counter values, modulo 2^48.

    >>> cycle_difference(3, (1 << 48) - 2)
    5
    >>> cycle_difference(10, 20)
    -10
    """
    return to_signed(later - earlier, COUNTER_WIDTH)


# Edge setup

def clamp_step(step):
    """
    >>> clamp_step(1 << 20), clamp_step((1 << 28) + 1)
    (1048576, 268435456)
    """
    return min(step, STEP_MAX)


def start_phase(offset, fraction, step):
    """Phase of lane 0 in the start cycle, in (-2^32, 0].

    >>> start_phase(0, 512, 1 << 28)
    -134217728
    >>> start_phase(15, 1023, 1 << 28)
    -4294705152
    >>> start_phase(0, 0, 12345)
    0
    """
    position = offset * 1024 + fraction
    return -((position * clamp_step(step)) >> 10)


def first_lane(offset, fraction):
    """First lane of the start cycle that the edge owns (16 means none).

    >>> first_lane(0, 0), first_lane(0, 1), first_lane(15, 1023)
    (0, 1, 16)
    """
    return offset + (1 if fraction else 0)


# Shape evaluation

def segment_index(x, breakpoints):
    """Number of breakpoints at or below x; the order of the breakpoints does not matter.

    >>> segment_index(0, [512 * i for i in range(1, 8)])
    0
    >>> segment_index(1024, [512 * i for i in range(1, 8)])
    2
    >>> segment_index(2048, [2048, 512, 3584, 1024, 0, 4095, 2048])
    5
    """
    return sum(1 for bound in breakpoints[:SEGMENTS - 1] if x >= bound)


def horner_steps(x, coefficients):
    """The three Horner results h1, h2 and y for a 12-bit x.

    Each product is exact and is shifted right by 12 with floor, as in the
    integer datapath of the PACE-lite slides.

    >>> horner_steps(4095, (0, 0, 16384, 0))
    (0, 16384, 16380)
    >>> horner_steps(1, (-1, 0, 0, 0))
    (-1, -1, -1)
    """
    a3, a2, a1, a0 = coefficients
    h1 = ((a3 * x) >> 12) + a2
    h2 = ((h1 * x) >> 12) + a1
    y = ((h2 * x) >> 12) + a0
    return h1, h2, y


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def interpolate(old, new, y):
    """old + (new - old) * y / 2^14, rounded half up and saturated.

    >>> interpolate(0, 1, 8192), interpolate(0, -1, 8192), interpolate(0, -3, 8192)
    (1, 0, -1)
    >>> interpolate(-8000, 8000, 19000), interpolate(8000, -8000, 19000)
    (8191, -8192)
    >>> interpolate(-2000, 6000, 16384)
    6000
    """
    return saturate(old + (((new - old) * y + (1 << 13)) >> 14))


class Shape:
    """One shape: SEGMENTS cubic segments of signed 16-bit coefficients and
    SEGMENTS - 1 breakpoints of 12 bits."""

    def __init__(self, coefficients, breakpoints):
        self.coefficients = [tuple(segment) for segment in coefficients]
        self.breakpoints = list(breakpoints)
        if len(self.coefficients) != SEGMENTS or len(self.breakpoints) != BREAKPOINTS:
            raise ValueError("a shape has %d segments and %d breakpoints" % (SEGMENTS, BREAKPOINTS))
        for segment in self.coefficients:
            for value in segment:
                if not -32768 <= value <= 32767:
                    raise ValueError("coefficient %d does not fit 16 bits" % value)
        for bound in self.breakpoints:
            if not 0 <= bound <= 4095:
                raise ValueError("breakpoint %d does not fit 12 bits" % bound)

    def coefficient_word(self, segment):
        """
        >>> hex(Shape([(1, 2, 3, -1)] * SEGMENTS, [0] * BREAKPOINTS).coefficient_word(0))
        '0x100020003ffff'
        """
        word = 0
        for value in self.coefficients[segment]:
            word = (word << 16) | (value & 0xFFFF)
        return word

    def breakpoint_vector(self):
        vector = 0
        for index, bound in enumerate(self.breakpoints):
            vector |= bound << (12 * index)
        return vector

    @classmethod
    def from_words(cls, words, vector):
        coefficients = [tuple(to_signed(word >> shift, 16) for shift in (48, 32, 16, 0))
                        for word in words]
        breakpoints = [(vector >> (12 * index)) & 0xFFF for index in range(BREAKPOINTS)]
        return cls(coefficients, breakpoints)

    def evaluate(self, x):
        return horner_steps(x, self.coefficients[segment_index(x, self.breakpoints)])[2]


def lane_value(phase, old, new, shape):
    """Output of one owned lane.

    >>> linear = Shape([(0, 0, 16384, 0)] * SEGMENTS, [512 * i for i in range(1, SEGMENTS)])
    >>> lane_value((1 << 32) - (1 << 27), 0, 8000, linear)
    7750
    >>> lane_value(1 << 32, 0, 8000, linear), lane_value(0, -100, 8000, linear)
    (8000, -100)
    """
    if phase >= PHASE_END:
        return new
    if phase < 0:
        raise ValueError("an owned lane never has a negative phase")
    return interpolate(old, new, shape.evaluate(phase >> 20))


# Edges

@dataclass
class Edge:
    start: int
    offset: int
    fraction: int
    step: int
    shape: int
    level: int
    accepted: Optional[int] = None
    table: Optional[Shape] = None

    def descriptor(self):
        """The 128-bit descriptor, reserved bits zero.

        >>> hex(Edge(0x123, 15, 1023, 1 << 28, 31, -1).descriptor())
        '0x123fffc40000003ffff8000'
        """
        return ((self.start % (1 << COUNTER_WIDTH)) << 80
                | self.offset << 76
                | self.fraction << 66
                | self.step << 34
                | self.shape << 29
                | (self.level & 0x3FFF) << 15)

    @classmethod
    def from_descriptor(cls, word, accepted=None):
        """
        >>> Edge.from_descriptor(Edge(700, 3, 9, 5000, 2, -42).descriptor())
        Edge(start=700, offset=3, fraction=9, step=5000, shape=2, level=-42, accepted=None, table=None)
        """
        return cls(start=word >> 80 & ((1 << COUNTER_WIDTH) - 1),
                   offset=word >> 76 & 0xF,
                   fraction=word >> 66 & 0x3FF,
                   step=word >> 34 & 0xFFFFFFFF,
                   shape=word >> 29 & 0x1F,
                   level=to_signed(word >> 15, 14),
                   accepted=accepted)

    def check_fields(self):
        limits = (("offset", self.offset, 0, 15), ("fraction", self.fraction, 0, 1023),
                  ("step", self.step, 0, (1 << 32) - 1), ("shape", self.shape, 0, 31),
                  ("level", self.level, SAMPLE_MIN, SAMPLE_MAX))
        for name, value, low, high in limits:
            if not low <= value <= high:
                raise ValueError("edge field %s = %d is out of range" % (name, value))

    def end_sample(self):
        """First global sample at which the phase reaches 2^32 (None for a step of 0)."""
        step = clamp_step(self.step)
        if step == 0:
            return None
        remaining = PHASE_END - start_phase(self.offset, self.fraction, self.step)
        return 16 * self.start + -(-remaining // step)


def shape_changes(edges):
    """Shape-change flag and bank of every descriptor in stream order.

    >>> shape_changes([Edge(100, 0, 0, 1, 4, 0), Edge(101, 0, 0, 1, 4, 0), Edge(120, 0, 0, 1, 2, 0)])
    [(True, 0), (False, 0), (True, 1)]
    """
    result = []
    previous_shape = None
    bank = 1
    for edge in edges:
        change = previous_shape is None or edge.shape != previous_shape
        if change:
            bank ^= 1
        result.append((change, bank))
        previous_shape = edge.shape
    return result


# Samples

class Synthesizer:
    """Lane values for a stream of edges that all issue and obey the input rules."""

    def __init__(self, shapes, edges):
        self.plays = []
        old = 0
        bank_tables = [None, None]
        previous_start = None
        for edge, (change, bank) in zip(edges, shape_changes(edges)):
            edge.check_fields()
            if previous_start is not None and edge.start <= previous_start:
                raise ValueError("start cycles must increase in stream order")
            previous_start = edge.start
            if change:
                bank_tables[bank] = edge.table if edge.table is not None else shapes[edge.shape]
            step = clamp_step(edge.step)
            base = start_phase(edge.offset, edge.fraction, edge.step) - 16 * edge.start * step
            first = 16 * edge.start + first_lane(edge.offset, edge.fraction)
            self.plays.append((first, base, step, old, edge.level, bank_tables[bank]))
            old = edge.level
        self.firsts = [play[0] for play in self.plays]

    def sample(self, number):
        index = bisect.bisect_right(self.firsts, number) - 1
        if index < 0:
            return 0
        _, base, step, old, new, shape = self.plays[index]
        return lane_value(base + number * step, old, new, shape)

    def cycle(self, cycle):
        return [self.sample(16 * cycle + lane) for lane in range(LANES)]


def synthesize(shapes, edges, first, count):
    """Lane values of the cycles first .. first + count - 1.

    The C1 case: B starts one cycle after A at the same sub-sample fraction,
    so lane 0 of cycle 101 still belongs to A.

    >>> linear = Shape([(0, 0, 16384, 0)] * SEGMENTS, [512 * i for i in range(1, SEGMENTS)])
    >>> edges = [Edge(100, 0, 512, 1 << 28, 1, 8000), Edge(101, 0, 512, 1 << 28, 1, -8000)]
    >>> rows = synthesize({1: linear}, edges, 99, 4)
    >>> rows[0][15], rows[1][:3], rows[1][15]
    (0, [0, 250, 750], 7250)
    >>> rows[2][:3], rows[2][15]
    ([7750, 7500, 6500], -6500)
    """
    synthesizer = Synthesizer(shapes, edges)
    return [synthesizer.cycle(cycle) for cycle in range(first, first + count)]


def dac_word(lanes):
    """
    >>> hex(dac_word([-1] + [0] * 14 + [1]))
    '0x40000000000000000000000000000000000000000000000003fff'
    """
    word = 0
    for lane, value in enumerate(lanes):
        word |= (value & 0x3FFF) << (SAMPLE_WIDTH * lane)
    return word


def dac_lanes(word):
    return [to_signed(word >> (SAMPLE_WIDTH * lane), SAMPLE_WIDTH) for lane in range(LANES)]


def default_window(edges, before=8, after=4):
    """Cycles from a little before the first start to a little after the last edge settles."""
    if not edges:
        raise ValueError("no edges")
    ends = []
    for edge in edges:
        end = edge.end_sample()
        if end is None:
            end = 16 * edge.start + 16
        ends.append(end)
    first = min(edge.start for edge in edges) - before
    last = max(ends) // 16 + after
    return first, last - first + 1


# Descriptor rules

@dataclass
class Verdict:
    fate: str
    errors: int
    change: bool
    bank: int


def classify(edges):
    """Predict issue or drop, and the error bits, of descriptors with acceptance cycles.

    The fate is "issue", "drop" or "timing". "timing" means that the outcome
    depends on how long the descriptor takes to reach the head of the queue,
    which the specification bounds but does not fix (at most LEAD_MIN cycles
    after acceptance, and one cycle after its predecessor leaves the head).

    >>> stream = [Edge(100, 0, 0, 1 << 24, 1, 10, accepted=10),
    ...           Edge(111, 0, 0, 1 << 24, 2, 20, accepted=90),
    ...           Edge(111, 0, 0, 1 << 24, 2, 30, accepted=91),
    ...           Edge(140, 0, 0, (1 << 28) + 1, 2, 40, accepted=130),
    ...           Edge(145, 0, 0, 1 << 20, 3, 50, accepted=136)]
    >>> [(verdict.fate, error_names(verdict.errors)) for verdict in classify(stream)]
    [('issue', ''), ('issue', 'SPACING'), ('drop', 'LATE'), ('issue', 'STEP'), ('issue', 'LEAD')]
    """
    verdicts = []
    previous_shape = None
    bank = 1
    leave_low = leave_high = None
    last_change_issue = None
    for edge in edges:
        if edge.accepted is None:
            raise ValueError("classify needs the acceptance cycle of every descriptor")
        errors = 0
        start = edge.accepted + cycle_difference(edge.start, edge.accepted)

        change = previous_shape is None or edge.shape != previous_shape
        previous_shape = edge.shape
        if change:
            bank ^= 1
            if start - edge.accepted < CHANGE_LEAD_MIN:
                errors |= ERROR_LEAD
        if edge.step > STEP_MAX:
            errors |= ERROR_STEP

        head_low = edge.accepted + 1
        head_high = edge.accepted + LEAD_MIN
        if leave_low is not None:
            head_low = max(head_low, leave_low + 1)
            head_high = max(head_high, leave_high + 1)
        if start >= head_high:
            fate = "issue"
            leave_low = leave_high = start
        elif start < head_low:
            fate = "drop"
            errors |= ERROR_LATE
            leave_low, leave_high = head_low, head_high
        else:
            fate = "timing"
            leave_low, leave_high = head_low, max(head_high, start)

        if fate == "issue" and change:
            if last_change_issue is not None and start - last_change_issue < SPACING_MIN:
                errors |= ERROR_SPACING
            last_change_issue = start
        verdicts.append(Verdict(fate, errors, change, bank))
    return verdicts


def error_names(errors):
    return " ".join(name for bit, name in ERROR_NAMES if errors & bit)


# Vector files

def read_cases(path):
    """Shapes, edges and expected dac words of a vector file."""
    words = {}
    vectors = {}
    edges = []
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind == "coef":
                    words[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
                elif kind == "bp":
                    vectors[int(fields[1])] = int(fields[2], 16)
                elif kind == "edge":
                    values = [int(field) for field in fields[1:]]
                    accepted = values[6] if len(values) > 6 else None
                    edges.append(Edge(*values[:6], accepted=accepted))
                elif kind == "dac":
                    expected[int(fields[1])] = int(fields[2], 16)
                elif kind == "end":
                    break
                else:
                    raise ValueError("unknown line kind %r" % kind)
            except (IndexError, ValueError) as error:
                raise SystemExit("%s:%d: %s" % (path, number, error))
    shapes = {}
    for shape in sorted(vectors):
        segment_words = [words.get((shape, segment), 0) for segment in range(SEGMENTS)]
        shapes[shape] = Shape.from_words(segment_words, vectors[shape])
    return shapes, edges, expected


def window_arguments(arguments, edges):
    first, count = default_window(edges)
    if arguments.first is not None:
        first = arguments.first
    if arguments.count is not None:
        count = arguments.count
    return first, count


def command_dac(arguments):
    shapes, edges, _ = read_cases(arguments.file)
    first, count = window_arguments(arguments, edges)
    synthesizer = Synthesizer(shapes, edges)
    for cycle in range(first, first + count):
        print("dac %d %056x" % (cycle, dac_word(synthesizer.cycle(cycle))))
    return 0


def command_lanes(arguments):
    shapes, edges, _ = read_cases(arguments.file)
    first, count = window_arguments(arguments, edges)
    synthesizer = Synthesizer(shapes, edges)
    for cycle in range(first, first + count):
        print("%d %s" % (cycle, " ".join("%6d" % value for value in synthesizer.cycle(cycle))))
    return 0


def command_check(arguments):
    shapes, edges, expected = read_cases(arguments.file)
    if not expected:
        print("%s: no dac lines to check" % arguments.file)
        return 1
    synthesizer = Synthesizer(shapes, edges)
    mismatches = 0
    for cycle in sorted(expected):
        lanes = synthesizer.cycle(cycle)
        if dac_word(lanes) != expected[cycle]:
            mismatches += 1
            if mismatches <= 10:
                print("cycle %d: expected %s, model %s" % (cycle, dac_lanes(expected[cycle]), lanes))
    print("%s: %d cycles, %d mismatches" % (arguments.file, len(expected), mismatches))
    return 1 if mismatches else 0


def command_classify(arguments):
    _, edges, _ = read_cases(arguments.file)
    sticky = 0
    issued = dropped = 0
    print("%-6s %-12s %-7s %-6s %-4s %s" % ("index", "start", "fate", "change", "bank", "errors"))
    for index, (edge, verdict) in enumerate(zip(edges, classify(edges))):
        sticky |= verdict.errors
        issued += verdict.fate == "issue"
        dropped += verdict.fate == "drop"
        print("%-6d %-12d %-7s %-6s %-4d %s" % (index, edge.start, verdict.fate,
                                               "yes" if verdict.change else "no",
                                               verdict.bank, error_names(verdict.errors)))
    print("ERRORS 0x%x ISSUED %d DROPPED %d" % (sticky, issued, dropped))
    return 0


def command_latency(arguments):
    print("LATENCY %d" % LATENCY)
    return 0


def main(argv=None):
    global LATENCY
    parser = argparse.ArgumentParser(description="Edge pulse synthesizer reference model")
    parser.add_argument("--package", help="RTL package that gives LATENCY (default: EPS_PACKAGE, else rtl/eps_pkg.sv)")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function, text in (("dac", command_dac, "print dac lines for a window"),
                                 ("lanes", command_lanes, "print lane values in decimal"),
                                 ("check", command_check, "compare the dac lines of a vector file"),
                                 ("classify", command_classify, "predict drops and error bits")):
        command = commands.add_parser(name, help=text)
        command.add_argument("file", help="vector file (coef, bp and edge lines)")
        command.set_defaults(function=function)
        if name in ("dac", "lanes"):
            command.add_argument("--first", type=int, help="first cycle of the window")
            command.add_argument("--count", type=int, help="number of cycles")
    commands.add_parser("latency", help="print the fixed latency of the package").set_defaults(function=command_latency)
    arguments = parser.parse_args(argv)
    if arguments.package:
        try:
            LATENCY = package_latency(arguments.package)
        except (OSError, ValueError) as error:
            raise SystemExit("eps_model: %s" % error)
    return arguments.function(arguments)


if __name__ == "__main__":
    sys.exit(main())
