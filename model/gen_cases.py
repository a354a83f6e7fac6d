#!/usr/bin/env python3
"""Write the testbench vector files in tests/cases/ from the reference model."""

import argparse
import itertools
import math
import os
import sys

import eps_model as model
from eps_model import Edge, Shape, SEGMENTS, BREAKPOINTS

COMMAND = "python3 model/gen_cases.py"
FULL_SCALE = 1 << 14
COEFFICIENT_LOW = -32768
COEFFICIENT_HIGH = 32767


# Shape fitting

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for index in range(column, size + 1):
                    rows[row][index] -= factor * rows[column][index]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def fit_segment(function, low, high):
    """Least-squares cubic in x on [low, high) with every coefficient inside 16 bits.

    The box-constrained problem is small, so we try every set of coefficients
    held at a bound and keep the best feasible solution.
    """
    points = [(x, FULL_SCALE * function(x / 4096)) for x in range(low, high, max(1, (high - low) // 64))]
    powers = [[(x / 4096) ** power * FULL_SCALE for power in (3, 2, 1, 0)] for x, _ in points]
    bounds = (COEFFICIENT_LOW, COEFFICIENT_HIGH)
    best = None
    for assignment in itertools.product((None, 0, 1), repeat=4):
        fixed = {index: bounds[choice] for index, choice in enumerate(assignment) if choice is not None}
        free = [index for index in range(4) if index not in fixed]
        residual = [target - sum(row[index] * value / FULL_SCALE for index, value in fixed.items())
                    for row, (_, target) in zip(powers, points)]
        values = dict(fixed)
        if free:
            matrix = [[sum(row[i] * row[j] for row in powers) for j in free] for i in free]
            vector = [sum(row[i] * value for row, value in zip(powers, residual)) for i in free]
            try:
                solution = solve(matrix, vector)
            except ZeroDivisionError:
                continue
            for index, value in zip(free, solution):
                values[index] = value * FULL_SCALE
        if any(not COEFFICIENT_LOW <= values[index] <= COEFFICIENT_HIGH for index in range(4)):
            continue
        error = sum((sum(row[index] * values[index] / FULL_SCALE for index in range(4)) - target) ** 2
                    for row, (_, target) in zip(powers, points))
        if best is None or error < best[0]:
            best = (error, values)
    return tuple(max(COEFFICIENT_LOW, min(COEFFICIENT_HIGH, round(best[1][index]))) for index in range(4))


def fitted_shape(function, breakpoints):
    bounds = [0] + sorted(breakpoints) + [4096]
    segments = [fit_segment(function, bounds[index], max(bounds[index + 1], bounds[index] + 1))
                for index in range(SEGMENTS)]
    return Shape(segments, breakpoints)


def uniform_breakpoints():
    return [4096 * index // SEGMENTS for index in range(1, SEGMENTS)]


def make_shapes():
    shapes = {}

    # smoothstep, first edge after reset uses shape 0
    shapes[0] = fitted_shape(lambda t: t * t * (3 - 2 * t), uniform_breakpoints())

    # linear full scale
    shapes[1] = Shape([(0, 0, FULL_SCALE, 0)] * SEGMENTS, uniform_breakpoints())

    # overshoot of about 19 percent, saturates at large swings
    shapes[2] = Shape([(-31130, 16384, 31130, 0)] * SEGMENTS, uniform_breakpoints())

    # staircase with unsorted and repeated breakpoints
    stairs = [(0, 0, 1000, 2000 * segment) for segment in range(SEGMENTS)]
    shapes[3] = Shape(stairs, [2048, 512, 3584, 1024, 0, 4095, 2048][:BREAKPOINTS])

    # quarter sine on uneven segments, the highest shape number
    shapes[31] = fitted_shape(lambda t: math.sin(math.pi * t / 2),
                              [300, 700, 1200, 1800, 2500, 3200, 3900][:BREAKPOINTS])
    return shapes


# Edge streams

def basic_edges():
    edges = [
        # first edge after reset, shape 0, then same-shape edges back to back
        Edge(200, 0, 0, 1 << 24, 0, 6000),
        Edge(230, 7, 0, 1 << 25, 0, -3000),
        Edge(231, 3, 100, 1 << 28, 0, 2000),
        Edge(232, 15, 1023, 1 << 28, 0, 8191),

        # shape change, same-shape edge, then a change 12 cycles after the first
        Edge(233, 0, 0, 1 << 28, 1, -8192),
        Edge(240, 2, 0, 1 << 26, 1, -5000),
        Edge(245, 4, 0, 1 << 24, 2, 8000),

        # shape change followed at once by a same-shape edge
        Edge(257, 9, 513, 1 << 23, 3, -4000),
        Edge(258, 9, 513, 1 << 23, 3, 4000),

        # long edge, an edge that never ends by itself, and its successor
        Edge(300, 12, 1, (1 << 22) + 12345, 31, -8192),
        Edge(380, 1, 0, 0, 3, 5000),
        Edge(390, 0, 0, 1 << 28, 3, 100),

        # sub-sample start right after a short edge
        Edge(400, 0, 512, 1 << 28, 1, 8000),
        Edge(401, 0, 512, 1 << 28, 1, -8000),
    ]

    # every offset, shape changes exactly 12 cycles apart
    rotation = (2, 0, 3, 1)
    for index in range(16):
        fraction = 0 if index % 2 == 0 else (index * 67) % 1024
        level = (7000 - 900 * index) * (1 if index % 2 else -1)
        edges.append(Edge(420 + 12 * index, index, fraction, 1 << 27, rotation[index % 4], level))

    edges.append(Edge(640, 5, 77, (1 << 20) + 777, 0, -7000))

    # same-shape edges every cycle at changing offsets
    for index in range(20):
        level = ((index * 1733) % 16384) - 8192
        edges.append(Edge(920 + index, index % 16, (index * 151) % 1024, 1 << 28, 0, level))

    edges.append(Edge(952, 6, 0, 1 << 25, 2, -8192))
    edges.append(Edge(964, 0, 0, 1 << 25, 2, 8191))
    return edges


def transition_edges():
    """Z, A, B at every offset of A, with B exactly 12 cycles after A.

    Z and B share a bank, so the load of B must not reach that bank before
    the lanes of Z in the start cycle of A have read it.
    """
    edges = []
    start = 200
    for offset in range(16):
        fraction = 0 if offset % 2 == 0 else 700
        sign = 1 if offset % 2 == 0 else -1
        edges.append(Edge(start, 0, 0, 21474836, 1, 6000 * sign))
        edges.append(Edge(start + 12, offset, fraction, 1 << 26, 2, -7500 * sign))
        edges.append(Edge(start + 24, 15 - offset, 0, 1 << 27, 3, 3000 * sign))
        start += 36
    return edges


# Output

def write_cases(path, shapes, edges):
    first, count = model.default_window(edges)
    synthesizer = model.Synthesizer(shapes, edges)
    lines = ["# generated by %s; do not edit" % COMMAND]
    for number in sorted(shapes):
        for segment in range(SEGMENTS):
            lines.append("coef %d %d %016x" % (number, segment, shapes[number].coefficient_word(segment)))
    for number in sorted(shapes):
        lines.append("bp %d %021x" % (number, shapes[number].breakpoint_vector()))
    for edge in edges:
        lines.append("edge %d %d %d %d %d %d" % (edge.start, edge.offset, edge.fraction,
                                                 edge.step, edge.shape, edge.level))
    for cycle in range(first, first + count):
        lines.append("dac %d %056x" % (cycle, model.dac_word(synthesizer.cycle(cycle))))
    lines.append("end")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return first, count, len(text)


def check_rules(edges):
    for edge in edges:
        edge.accepted = edge.start - 100
    for edge, verdict in zip(edges, model.classify(edges)):
        if verdict.fate != "issue" or verdict.errors:
            raise SystemExit("edge at %d breaks the input rules: %s %s"
                             % (edge.start, verdict.fate, model.error_names(verdict.errors)))
    for edge in edges:
        edge.accepted = None


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the testbench vector files")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--output", default=os.path.join(root, "tests", "cases"),
                        help="directory for the vector files")
    arguments = parser.parse_args(argv)

    shapes = make_shapes()
    for name, edges in (("vectors_basic.txt", basic_edges()),
                        ("vectors_transitions.txt", transition_edges())):
        check_rules(edges)
        first, count, size = write_cases(os.path.join(arguments.output, name), shapes, edges)
        print("%s: %d edges, cycles %d to %d, %d bytes" % (name, len(edges), first, first + count - 1, size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
