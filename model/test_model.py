"""Self-test of the reference model: python3 -m unittest discover -s model"""

import doctest
import os
import random
import subprocess
import sys
import tempfile
import unittest

import eps_model as model
import gen_cases
from eps_model import Edge, Shape, SEGMENTS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNIFORM = [512 * index for index in range(1, SEGMENTS)]
LINEAR = Shape([(0, 0, 16384, 0)] * SEGMENTS, UNIFORM)
OVERSHOOT = Shape([(-31130, 16384, 31130, 0)] * SEGMENTS, UNIFORM)


def load_tests(loader, tests, ignore):
    tests.addTests(doctest.DocTestSuite(model))
    return tests


class WorkedExample(unittest.TestCase):

    def test_numbers(self):
        step = 67121209
        self.assertEqual(model.start_phase(5, 300, step), -355270461)
        self.assertEqual(model.first_lane(5, 300), 6)
        phase = -355270461 + 41 * step
        self.assertEqual(phase, 2396699108)
        self.assertEqual(phase >> 20, 2285)
        self.assertEqual(model.segment_index(2285, UNIFORM), 4)
        self.assertEqual(model.horner_steps(2285, OVERSHOOT.coefficients[4]), (-983, 30581, 17059))
        self.assertEqual(model.interpolate(-2000, 6000, 17059), 6330)

    def test_lanes(self):
        edges = [Edge(50, 0, 0, 1 << 28, 2, -2000), Edge(100, 5, 300, 67121209, 2, 6000)]
        rows = model.synthesize({2: OVERSHOOT}, edges, 100, 3)
        self.assertEqual(rows[0][:6], [-2000] * 6)
        self.assertEqual(rows[2][9], 6330)


class Arithmetic(unittest.TestCase):

    def test_round_half_up(self):
        self.assertEqual(model.interpolate(0, 1, 8192), 1)
        self.assertEqual(model.interpolate(0, -1, 8192), 0)
        self.assertEqual(model.interpolate(10, 11, 8191), 10)
        self.assertEqual(model.interpolate(0, 3, 8192), 2)

    def test_saturation(self):
        self.assertEqual(model.interpolate(-8192, 8191, 32767), 8191)
        self.assertEqual(model.interpolate(8191, -8192, 32767), -8192)
        self.assertEqual(model.interpolate(0, 8000, -20000), -8192)
        shape = Shape([(-31130, 16384, 31130, 0)] * SEGMENTS, UNIFORM)
        self.assertEqual(model.lane_value(3200 << 20, -8000, 8000, shape), 8191)

    def test_horner_floor(self):
        self.assertEqual(model.horner_steps(4095, (-32768, -32768, -32768, -32768)),
                         (-65528, -98281, -131026))
        self.assertEqual(model.horner_steps(4095, (32767, 32767, 32767, 32767)),
                         (65526, 98277, 131020))

    def test_phase_identity(self):
        generator = random.Random(7)
        for _ in range(2000):
            offset = generator.randrange(16)
            fraction = generator.randrange(1024)
            step = generator.randrange((1 << 28) + 1)
            sample = generator.randrange(16 * 40)
            phase = model.start_phase(offset, fraction, step) + sample * step
            self.assertEqual(phase, (sample - offset) * step - fraction * step // 1024)
            if sample >= model.first_lane(offset, fraction):
                self.assertGreaterEqual(phase, 0)

    def test_unsorted_breakpoints(self):
        breakpoints = [2048, 512, 3584, 1024, 0, 4095, 2048]
        self.assertEqual([model.segment_index(x, breakpoints) for x in (0, 511, 512, 2047, 2048, 4094, 4095)],
                         [1, 1, 2, 3, 5, 6, 7])


class Ownership(unittest.TestCase):

    def test_last_sample_of_short_edge(self):
        edges = [Edge(100, 0, 512, 1 << 28, 1, 8000), Edge(101, 0, 512, 1 << 28, 1, -8000)]
        synthesizer = model.Synthesizer({1: LINEAR}, edges)
        self.assertEqual(synthesizer.sample(1616), 7750)
        self.assertEqual(synthesizer.sample(1617), 7500)

    def test_edge_without_lanes(self):
        edges = [Edge(100, 15, 1, 1 << 28, 1, 5000), Edge(101, 0, 0, 1 << 28, 1, -100)]
        rows = model.synthesize({1: LINEAR}, edges, 100, 2)
        self.assertEqual(rows[0], [0] * 16)
        self.assertEqual(rows[1][0], 5000)

    def test_zero_before_first_edge(self):
        rows = model.synthesize({1: LINEAR}, [Edge(10, 4, 0, 1 << 24, 1, 3000)], 9, 2)
        self.assertEqual(rows[0], [0] * 16)
        self.assertEqual(rows[1][:4], [0] * 4)

    def test_reload_after_rewrite(self):
        other = Shape([(0, 0, 0, 8192)] * SEGMENTS, UNIFORM)
        edges = [Edge(10, 0, 0, 1 << 26, 1, 4000),
                 Edge(20, 0, 0, 1 << 26, 1, -4000, table=other),
                 Edge(40, 0, 0, 1 << 26, 2, 4000),
                 Edge(60, 0, 0, 1 << 26, 1, -4000, table=other)]
        synthesizer = model.Synthesizer({1: LINEAR, 2: LINEAR}, edges)
        self.assertEqual(synthesizer.sample(16 * 20 + 8), 3000)
        self.assertEqual(synthesizer.sample(16 * 60 + 8), 0)


class Classification(unittest.TestCase):

    def verdicts(self, edges):
        return [(verdict.fate, model.error_names(verdict.errors)) for verdict in model.classify(edges)]

    def test_overlap_and_order(self):
        edges = [Edge(100, 0, 0, 1 << 24, 1, 1, accepted=0),
                 Edge(100, 3, 0, 1 << 24, 1, 2, accepted=1),
                 Edge(90, 0, 0, 1 << 24, 1, 3, accepted=2),
                 Edge(120, 0, 0, 1 << 24, 1, 4, accepted=3)]
        self.assertEqual(self.verdicts(edges), [("issue", ""), ("drop", "LATE"), ("drop", "LATE"), ("issue", "")])

    def test_lead_boundaries(self):
        edges = [Edge(100, 0, 0, 1 << 24, 1, 1, accepted=88),
                 Edge(150, 0, 0, 1 << 24, 2, 1, accepted=139),
                 Edge(160, 0, 0, 1 << 24, 2, 1, accepted=152),
                 Edge(165, 0, 0, 1 << 24, 2, 1, accepted=160)]
        self.assertEqual(self.verdicts(edges), [("issue", ""), ("issue", "LEAD"), ("issue", ""), ("timing", "")])

    def test_spacing_boundaries(self):
        edges = [Edge(100, 0, 0, 1 << 24, 1, 1, accepted=0),
                 Edge(112, 0, 0, 1 << 24, 2, 1, accepted=1),
                 Edge(123, 0, 0, 1 << 24, 3, 1, accepted=2),
                 Edge(124, 0, 0, 1 << 24, 3, 1, accepted=3)]
        self.assertEqual(self.verdicts(edges), [("issue", ""), ("issue", ""), ("issue", "SPACING"), ("issue", "")])

    def test_dropped_change_keeps_bank_order(self):
        edges = [Edge(100, 0, 0, 1 << 24, 1, 1, accepted=0),
                 Edge(50, 0, 0, 1 << 24, 2, 1, accepted=1),
                 Edge(140, 0, 0, 1 << 24, 2, 1, accepted=2),
                 Edge(160, 0, 0, 1 << 24, 3, 1, accepted=3)]
        verdicts = model.classify(edges)
        self.assertEqual([(verdict.change, verdict.bank) for verdict in verdicts],
                         [(True, 0), (True, 1), (False, 1), (True, 0)])
        self.assertEqual(self.verdicts(edges), [("issue", ""), ("drop", "LATE"), ("issue", ""), ("issue", "")])

    def test_counter_wrap(self):
        top = 1 << 48
        edges = [Edge(top - 4, 0, 0, 1 << 24, 1, 1, accepted=top - 30),
                 Edge(8, 0, 0, 1 << 24, 1, 1, accepted=top - 20)]
        self.assertEqual(self.verdicts(edges), [("issue", ""), ("issue", "")])

    def test_step(self):
        edges = [Edge(100, 0, 0, (1 << 28) + 1, 1, 1, accepted=0), Edge(120, 0, 0, 1 << 28, 1, 1, accepted=1)]
        self.assertEqual(self.verdicts(edges), [("issue", "STEP"), ("issue", "")])


class Latency(unittest.TestCase):

    def write_package(self, directory, text):
        path = os.path.join(directory, "eps_pkg.sv")
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def test_released_package(self):
        self.assertEqual(model.LATENCY, 17)
        self.assertEqual(model.package_latency(os.path.join(ROOT, "rtl", "eps_pkg.sv")), 17)

    def test_other_package(self):
        with tempfile.TemporaryDirectory() as directory:
            path = self.write_package(directory, "package eps_pkg;\n  localparam int LATENCY = 19;\nendpackage\n")
            self.assertEqual(model.package_latency(path), 19)
            result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "eps_model.py"),
                                     "--package", path, "latency"], capture_output=True, text=True, check=True)
            self.assertEqual(result.stdout, "LATENCY 19\n")
            result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "eps_model.py"), "latency"],
                                    capture_output=True, text=True, check=True,
                                    env=dict(os.environ, EPS_PACKAGE=path))
            self.assertEqual(result.stdout, "LATENCY 19\n")

    def test_package_without_latency(self):
        with tempfile.TemporaryDirectory() as directory:
            path = self.write_package(directory, "package eps_pkg;\n  localparam int LANES = 16;\nendpackage\n")
            with self.assertRaises(ValueError):
                model.package_latency(path)
            result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "eps_model.py"),
                                     "--package", path, "latency"], capture_output=True, text=True)
            self.assertNotEqual(result.returncode, 0)
            with self.assertRaises(OSError):
                model.package_latency(os.path.join(directory, "missing.sv"))


class VectorFiles(unittest.TestCase):

    def test_committed_files_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.main(["--output", directory])
            for name in ("vectors_basic.txt", "vectors_transitions.txt"):
                with open(os.path.join(directory, name)) as fresh, \
                        open(os.path.join(ROOT, "tests", "cases", name)) as committed:
                    self.assertEqual(fresh.read(), committed.read(), name)

    def test_files_read_back(self):
        for name in ("vectors_basic.txt", "vectors_transitions.txt"):
            path = os.path.join(ROOT, "tests", "cases", name)
            self.assertLess(os.path.getsize(path), 200 * 1024)
            shapes, edges, expected = model.read_cases(path)
            synthesizer = model.Synthesizer(shapes, edges)
            cycles = sorted(expected)
            self.assertEqual(cycles, list(range(cycles[0], cycles[-1] + 1)))
            for cycle in cycles:
                self.assertEqual(model.dac_word(synthesizer.cycle(cycle)), expected[cycle])

    def test_basic_spot_values(self):
        shapes, edges, expected = model.read_cases(os.path.join(ROOT, "tests", "cases", "vectors_basic.txt"))
        self.assertEqual(model.dac_lanes(expected[233])[0], 8191)
        self.assertEqual(model.dac_lanes(expected[401])[:2], [7753, 7500])
        self.assertEqual(model.dac_lanes(expected[254]), [8191] * 16)


if __name__ == "__main__":
    unittest.main()
