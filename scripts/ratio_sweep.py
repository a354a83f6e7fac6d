#!/usr/bin/env python3
"""The bench of one release at several ratios of clk to ring_clk."""

import argparse
import decimal
import hashlib
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ECO_SOURCE = Path("build/eco_ring/source")

# The bench toggles each clock every half period, rounded to the 1 ps time
# precision, so 0.909 runs at 0.910 ns. 0.908 brackets the grade's period from
# below, and every ring period here has a half period of whole picoseconds.
CLOCK_PERIODS = ["1.0", "0.909", "0.908"]
RING_PERIODS = [
    "9.0", "9.5", "9.7", "9.8", "9.9", "9.95", "9.97", "9.98", "9.99", "9.996", "9.998",
    "10.0", "10.002", "10.004", "10.01", "10.02", "10.03", "10.05", "10.1", "10.2", "10.3", "10.5", "11.0",
]

VERILATOR = [
    "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
    "--top-module", "eps_tb", "-j", "2", "-o", "bench",
]


class SweepError(Exception):
    pass


def simulated_period(period):
    half = (decimal.Decimal(period) * 500).quantize(decimal.Decimal(1), rounding=decimal.ROUND_HALF_UP)
    return f"{2 * half / 1000:.3f}"


def read_design(path):
    try:
        design = json.loads((ROOT / path).read_text())
        return design["files"], design["bench"]
    except (OSError, ValueError, KeyError) as error:
        raise SweepError(f"cannot read the design file {path}: {error}")


def handshake_group(bench_file):
    try:
        text = (ROOT / bench_file).read_text()
    except OSError as error:
        raise SweepError(f"cannot read the bench {bench_file}: {error}")
    match = re.search(r"string\s+handshake_tests\[\$\]\s*=\s*'\{(.*?)\};", text, re.S)
    names = re.findall(r'"(\w+)"', match.group(1)) if match else []
    if not names:
        raise SweepError(f"no ring_handshake group in {bench_file}")
    return names


def expand_runs(plusargs, group):
    """One (test, extra plusargs) per test named in the design file's runs."""
    runs = []
    for line in plusargs:
        words = line.split()
        tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
        extra = [word for word in words if not word.startswith("+test=")]
        if len(tests) != 1:
            raise SweepError(f"cannot read the bench run '{line}'")
        for name in tests[0].split(","):
            for test in (group if name == "ring_handshake" else [name]):
                runs.append((test, extra))
    return runs


def bench_from_design(design_file):
    files, bench = read_design(design_file)
    return {
        "files": files + bench["files"],
        "inc": bench.get("inc", []),
        "runs": bench["plusargs"],
        "tb": bench["files"][-1],
    }


def variant_benches(variant, design_file):
    """Each bench of the variant: its sources and its (test, plusargs) runs."""
    if variant == "1.0.1":
        locked = bench_from_design(design_file or "design.json")
        eco_tb = ECO_SOURCE / "tb"
        group = handshake_group(eco_tb / "eps_tb.sv")
        rtl = [name for name in locked["files"] if name.startswith("rtl/")]
        eco = {
            "files": rtl + [str(eco_tb / "eps_tb_model.sv"), str(eco_tb / "eps_tb.sv")],
            "inc": [str(eco_tb)],
            "runs": [(test, []) for test in group + ["ring_stop_cut_held"]],
        }
        locked["runs"] = expand_runs(locked["runs"], [])
        return {"locked": locked, "eco": eco}

    bench = bench_from_design(design_file or {"1.1": "eco/ring_handshake/design.json", "1.3": "eco/loader_catchup/design.json",
                                                "grade": "grade/design.json"}[variant])
    runs = expand_runs(bench["runs"], handshake_group(bench["tb"]))
    if "ring_stop_cut_held" not in [test for test, _ in runs]:
        runs.append(("ring_stop_cut_held", []))
    bench["runs"] = runs
    return {"bench": bench}


def build(name, bench, work):
    """Build one bench unless the folder holds one of the same inputs."""
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.v"))
    sources = models + bench["files"]
    rtl_folders = sorted({str(Path(path).parent) for path in bench["files"] if path.endswith(".sv")} - {"tb"} - set(bench["inc"]))
    includes = [f"-I{path}" for path in bench["inc"] + rtl_folders]
    command = VERILATOR + ["--Mdir", str(folder / "obj")] + includes + sources
    binary = folder / "obj" / "bench"
    log = folder / "build.log"

    digest = hashlib.sha256(" ".join(command).encode())
    listing = []
    for path in sources + [str(Path(p) / "eps_tb_tests.svh") for p in bench["inc"]]:
        if not (ROOT / path).is_file():
            log.write_text(f"missing source {path}\n")
            return None, f"build: missing source {path}"
        content = (ROOT / path).read_bytes()
        digest.update(content)
        listing.append(f"{hashlib.sha256(content).hexdigest()}  {path}\n")
    (folder / "sources.sha256").write_text("".join(listing))
    stamp = folder / "inputs.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
        print(f"{name}: bench up to date", flush=True)
        return binary, None

    stamp.unlink(missing_ok=True)
    print(f"{name}: building", flush=True)
    start = time.time()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        lines = [line for line in log.read_text().splitlines() if "%Error" in line]
        return None, "build: " + (lines[0] if lines else f"verilator exit {result.returncode}")
    stamp.write_text(digest.hexdigest() + "\n")
    print(f"{name}: built in {time.time() - start:.0f} s", flush=True)
    return binary, None


def verdict(log, returncode, timed_out):
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    first_error = next((line for line in lines if line.startswith("ERROR")), None)
    if first_error and "no test named" in first_error:
        return "ERROR", first_error
    if timed_out:
        return "ERROR", "time-out" + (f"; {first_error}" if first_error else "")
    if not verdicts:
        return "ERROR", f"no BENCH line, exit {returncode}" + (f"; {first_error}" if first_error else "")
    if returncode != 0:
        return "ERROR", f"exit {returncode} after {verdicts[-1]}"
    if verdicts[-1] == "BENCH FAIL":
        return "FAIL", first_error or "BENCH FAIL without an ERROR line"
    if first_error:
        return "ERROR", f"BENCH PASS after {first_error}"
    return "PASS", None


def run_one(binary, test, extra, point, folder, timeout):
    clock, ring = point
    log = folder / f"{test}_{clock}_{ring}.log"
    command = [str(binary), "+verilator+seed+1", f"+test={test}", *extra, f"+period_ns={clock}", f"+ring_period_ns={ring}"]
    start = time.time()
    timed_out = False
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            returncode = process.wait()
            timed_out = True
    status, line = verdict(log, returncode, timed_out)
    return status, line, time.time() - start


def write_table(work, tests, points, cells):
    columns = [f"{clock}/{ring}" for clock, ring in points]
    width = max(len(test) for test in tests) + 2
    lines = ["test".ljust(width) + " ".join(column.ljust(max(len(column), 5)) for column in columns)]
    for test in tests:
        row = [cells[(test, point)][0].ljust(max(len(column), 5)) for point, column in zip(points, columns)]
        lines.append(test.ljust(width) + " ".join(row))
    rounded = sorted({f"{value} runs as {simulated_period(value)} ns" for point in points for value in point
                      if float(simulated_period(value)) != float(value)})
    if rounded:
        lines += ["", "Half periods are rounded to 1 ps: " + ", ".join(rounded) + "."]
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    (work / "table.txt").write_text(text)

    rows = ["\t".join(["test"] + columns)]
    rows += ["\t".join([test] + [cells[(test, point)][0] for point in points]) for test in tests]
    (work / "table.tsv").write_text("\n".join(rows) + "\n")

    failures = []
    for test in tests:
        for point, column in zip(points, columns):
            status, line, _ = cells[(test, point)]
            if status != "PASS":
                failures.append(f"{test}\t{column}\t{status}\t{line}")
    (work / "failures.tsv").write_text("".join(line + "\n" for line in failures))
    return text, len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=["1.0.1", "1.1", "1.3", "grade"])
    parser.add_argument("work", type=Path, help="work folder")
    parser.add_argument("--jobs", type=int, default=6, help="runs in parallel")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for one run")
    parser.add_argument("--design", help="design file in place of the variant's own")
    parser.add_argument("--tests", help="comma list in place of the variant's tests")
    parser.add_argument("--points", help="comma list of CLK/RING periods in ns")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for old in ("table.txt", "table.tsv", "failures.tsv"):
        (work / old).unlink(missing_ok=True)

    try:
        benches = variant_benches(args.variant, args.design)
    except SweepError as error:
        print(f"ERROR {error}")
        return 2

    if args.points:
        points = [tuple(item.split("/")) for item in args.points.split(",")]
    else:
        points = [(clock, ring) for clock in CLOCK_PERIODS for ring in RING_PERIODS]
    for point in points:
        if len(point) != 2 or not all(re.fullmatch(r"\d+(\.\d+)?", value) and float(value) > 0 for value in point):
            print(f"ERROR bad point {'/'.join(point)}")
            return 2

    # Tests and the bench each runs on
    runs = []
    for name, bench in benches.items():
        for test, extra in bench["runs"]:
            if args.tests is None or test in args.tests.split(","):
                runs.append((test, extra, name))
    if args.tests:
        known = {test for test, _, _ in runs}
        for test in args.tests.split(","):
            if test not in known:
                runs.append((test, [], list(benches)[0]))
    tests = [test for test, _, _ in runs]
    if not tests or len(set(tests)) != len(tests):
        print(f"ERROR test list empty or repeated: {tests}")
        return 2

    start = time.time()
    binaries = {}
    for name in benches:
        if any(bench == name for _, _, bench in runs):
            binaries[name] = build(name, benches[name], work)

    cells = {}
    logs = work / "logs"
    logs.mkdir(exist_ok=True)
    for old in logs.glob("*.log"):
        old.unlink()
    jobs = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for test, extra, name in runs:
            binary, problem = binaries[name]
            for point in points:
                if binary is None:
                    cells[(test, point)] = ("ERROR", problem, 0.0)
                else:
                    jobs[(test, point)] = pool.submit(run_one, binary, test, extra, point, logs, args.timeout)
        for key, job in jobs.items():
            try:
                cells[key] = job.result()
            except OSError as error:
                cells[key] = ("ERROR", f"cannot run: {error}", 0.0)

    text, failing = write_table(work, tests, points, cells)
    durations = sorted(((cell[2], f"{test} {point[0]}/{point[1]}") for (test, point), cell in cells.items()), reverse=True)
    print(text, end="")
    print(f"{len(cells)} runs, {failing} not PASS, {time.time() - start:.0f} s wall, longest run {durations[0][0]:.0f} s ({durations[0][1]})")
    if failing:
        print(f"first lines of the failing runs in {work / 'failures.tsv'}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
