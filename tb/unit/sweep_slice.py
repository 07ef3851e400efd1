#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sweep_slice.py         Generator tiles through the arc_slice testbench
# ----------------------------------------------------------------------
"""Run generator tiles through the arc_slice unit testbench.

Each seed gives one tile, workload.surface_tile(numpy default_rng(seed)),
at cell edge 4, sent to one slice without gaps or stalls. Run from the
repository root, for example:

    python3 tb/unit/sweep_slice.py 0-199
    python3 tb/unit/sweep_slice.py --spilled 8000 --lanes 3,4
    python3 tb/unit/sweep_slice.py 1026,1054 6537 7000-7010 --jobs 2

Seeds are given as numbers and ranges (A-B, both ends included), separated
by commas or spaces. --spilled N adds every seed below N whose bucket table,
as the slice model builds it, holds a cell 16 or more slots from its home.

The testbench and the RTL are copied into build/slice_sweep/source and
built there once for each lane count. Each chunk of tiles is written as a
case under its own folder, and the testbench runs from that folder, so that
its tests/cases path finds the chunk. The script exits with 1 when a tile is
inexact, a run fails, or a tile's cycles are missing from its log.
"""

import argparse
import multiprocessing
import os
import re
import shutil
import statistics
import subprocess
import sys
import time

import numpy as np

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb", "unit"))

import slice_cycles  # noqa: E402
import slice_vectors  # noqa: E402
import workload  # noqa: E402

CELL_SHIFT = 2
CASE       = "sweep"
SOURCES    = ("rtl/macros/*.sv", "rtl/common/*.sv", "tb/cells/ICGx2_ASAP7_75t_L.sv",
              "rtl/slice/*.sv", "tb/unit/arc_slice_tb.sv")
TESTBENCH  = "tb/unit/arc_slice_tb.sv"


# ----------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------
def parse_seeds(items):
    seeds = []
    for item in items:
        for part in item.replace(",", " ").split():
            match = re.fullmatch(r"(\d+)(?:-(\d+))?", part)
            if not match:
                raise SystemExit("bad seed or range: %s" % part)
            first = int(match.group(1))
            last = int(match.group(2)) if match.group(2) else first
            if last < first:
                raise SystemExit("empty range: %s" % part)
            seeds.extend(range(first, last + 1))
    return seeds


def tile(seed):
    return workload.surface_tile(np.random.default_rng(seed))


def farthest_cell(seed):
    """Largest distance from home of any cell in the seed's table."""
    reconstructed, originals, _ = tile(seed)
    table = slice_cycles.BucketTable()
    for kind, points in ((0, reconstructed), (1, originals)):
        for cell, start, count in slice_cycles.cell_runs(points, CELL_SHIFT):
            table.insert(cell, kind, start, count)
    return seed, max(table.distances.values(), default=0)


def spilled_seeds(limit, jobs):
    with multiprocessing.Pool(jobs) as pool:
        distances = pool.map(farthest_cell, range(limit), chunksize=50)
    return [seed for seed, distance in distances if distance >= slice_cycles.WINDOW]


# ----------------------------------------------------------------------
# Testbench limits
# ----------------------------------------------------------------------
def testbench_limits(path):
    """Vector sizes and tile ceilings, read from the testbench source."""
    with open(path) as handle:
        text = handle.read()
    limits = {}
    for name in ("MAX_LOADS", "MAX_RESULTS", "MAX_TILES"):
        match = re.search(r"\b%s\s*=\s*(\d+)\s*;" % name, text)
        if not match:
            raise SystemExit("%s: no %s" % (path, name))
        limits[name] = int(match.group(1))
    match = re.search(r"TILE_CEILING\[1:4\]\s*=\s*'\{([^}]*)\}", text)
    if not match:
        raise SystemExit("%s: no TILE_CEILING" % path)
    ceilings = [int(value) for value in match.group(1).split(",")]
    if len(ceilings) != 4:
        raise SystemExit("%s: TILE_CEILING holds %d values" % (path, len(ceilings)))
    limits["ceilings"] = dict(zip(range(1, 5), ceilings))
    return limits


# ----------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------
def write_chunk(job):
    """Vectors of one chunk; gives the first result word of each tile."""
    directory, seeds = job
    case = slice_vectors.SliceCase(CASE)
    starts = []
    for seed in seeds:
        starts.append(len(case.results))
        case.tile(*tile(seed), cell_shift=CELL_SHIFT)
    folder = os.path.join(directory, "tests", "cases", "unit_slice_" + CASE)
    os.makedirs(folder)
    slice_vectors.write_hex(os.path.join(folder, "load.hex"), 33, case.loads)
    slice_vectors.write_hex(os.path.join(folder, "result.hex"), 17, case.results)
    slice_vectors.write_hex(os.path.join(folder, "size.hex"), 8,
                            [len(case.loads), len(case.results)])
    return starts, len(case.loads), len(case.results)


# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
def copy_sources(output):
    source = os.path.join(output, "source")
    if os.path.exists(source):
        shutil.rmtree(source)
    files = []
    for pattern in SOURCES:
        folder, name = os.path.split(pattern)
        matched = sorted(entry for entry in os.listdir(os.path.join(ROOT, folder))
                         if re.fullmatch(name.replace(".", r"\.").replace("*", ".*"), entry))
        if not matched:
            raise SystemExit("no source matches %s" % pattern)
        os.makedirs(os.path.join(source, folder), exist_ok=True)
        for entry in matched:
            shutil.copy2(os.path.join(ROOT, folder, entry), os.path.join(source, folder, entry))
            files.append(os.path.join(source, folder, entry))
    return source, files


def build(output, files, lanes):
    folder = os.path.join(output, "lanes%d" % lanes)
    log = folder + ".build.log"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
               "--timescale", "1ns/1ps", "--top-module", "arc_slice_tb",
               "-GLANES=%d" % lanes, "-Mdir", folder, "-o", "arc_slice_tb"] + files
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "arc_slice_tb")
    if status != 0 or not os.path.exists(binary):
        raise SystemExit("build with LANES=%d failed, see %s" % (lanes, log))
    return binary


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
def run_chunk(job):
    binary, directory, log, watchdog = job
    with open(log, "w") as handle:
        status = subprocess.call([binary, "+case=" + CASE, "+seed=1",
                                  "+watchdog=%d" % watchdog],
                                 cwd=directory, stdout=handle, stderr=subprocess.STDOUT)
    return status


def read_log(log, status, seeds, starts, result_total):
    """Cycles of each tile that the log shows, the mismatching words by
    tile, and the reasons the run failed, if any."""
    cycles = {}
    mismatches = {}
    problems = []
    passed = False
    checked = None
    if status != 0:
        problems.append("exit status %d" % status)
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.fullmatch(r"tile (\d+) cycles (\d+)", line)
            if match:
                index = int(match.group(1))
                if index >= len(seeds) or index in cycles:
                    problems.append("unexpected line: " + line)
                else:
                    cycles[index] = int(match.group(2))
                continue
            match = re.fullmatch(r"BENCH FAIL word (\d+) got (.*)", line)
            if match:
                word = int(match.group(1))
                index = max(i for i, start in enumerate(starts) if start <= word)
                mismatches.setdefault(index, []).append(
                    "word %d of the tile got %s" % (word - starts[index], match.group(2)))
                continue
            match = re.fullmatch(r"checked (\d+) result words of (\d+) tiles in \d+ cycles", line)
            if match:
                checked = (int(match.group(1)), int(match.group(2)))
                continue
            if line == "BENCH PASS":
                passed = True
                continue
            if line.startswith("BENCH FAIL"):
                problems.append(line)
                continue
            if re.match(r"- (.*: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )", line):
                continue
            if line.strip():
                problems.append("unparsed line: " + line)
    if not passed:
        problems.append("no BENCH PASS")
    if checked != (result_total, len(seeds)):
        problems.append("checked %s, expected %d words of %d tiles"
                        % (checked, result_total, len(seeds)))
    missing = [seeds[i] for i in range(len(seeds)) if i not in cycles]
    if missing:
        problems.append("no cycles for seeds %s" % ", ".join(map(str, missing)))
    return cycles, mismatches, problems


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
def print_table(lanes, count, results, ceiling, worst):
    """results holds (seed, cycles, exact) of each tile that ran."""
    timed = sorted(cycles for _, cycles, _ in results)
    exact = sum(1 for _, _, good in results if good)
    over = sum(1 for cycles in timed if cycles > ceiling)
    print()
    print("%-5s  %6s  %6s  %6s  %7s  %7s  %7s  %7s  %s"
          % ("lanes", "tiles", "run", "exact", "min", "median", "max", "over", "ceiling"))
    if timed:
        print("%-5d  %6d  %6d  %6d  %7d  %7d  %7d  %7d  %d"
              % (lanes, count, len(timed), exact, timed[0], statistics.median_low(timed),
                 timed[-1], over, ceiling))
    else:
        print("%-5d  %6d  %6d  %6d  %7s  %7s  %7s  %7s  %d"
              % (lanes, count, 0, 0, "-", "-", "-", "-", ceiling))
    ranked = sorted(results, key=lambda result: (-result[1], result[0]))[:worst]
    print("worst: " + (", ".join("%d (%d)" % (seed, cycles) for seed, cycles, _ in ranked)
                       or "none"))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Generator tiles through the slice testbench.")
    parser.add_argument("seeds", nargs="*", help="seeds and ranges, such as 0-199 or 5,9")
    parser.add_argument("--spilled", type=int, metavar="N",
                        help="add the seeds below N with a cell 16 or more slots from home")
    parser.add_argument("--lanes", default="3", help="lane counts, such as 3 or 1,2,3,4")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side (at most 4)")
    parser.add_argument("--chunk", type=int, default=6, help="tiles a run")
    parser.add_argument("--worst", type=int, default=5, help="worst seeds listed")
    parser.add_argument("--output", default=os.path.join(ROOT, "build", "slice_sweep"))
    arguments = parser.parse_args()

    if not 1 <= arguments.jobs <= 4:
        raise SystemExit("--jobs must be 1 to 4")
    if arguments.chunk < 1:
        raise SystemExit("--chunk must be 1 or more")
    lane_counts = [int(value) for value in arguments.lanes.split(",")]
    if any(lanes not in (1, 2, 3, 4) for lanes in lane_counts):
        raise SystemExit("--lanes takes 1 to 4")

    # seeds
    seeds = parse_seeds(arguments.seeds)
    if arguments.spilled:
        started = time.time()
        spilled = spilled_seeds(arguments.spilled, arguments.jobs)
        print("%d of seeds 0-%d have a cell 16 or more slots from home (%.0f s)"
              % (len(spilled), arguments.spilled - 1, time.time() - started))
        print("spilled: " + " ".join(map(str, spilled)))
        seeds += spilled
    seeds = sorted(set(seeds))
    if not seeds:
        raise SystemExit("no seeds")

    output = os.path.abspath(arguments.output)
    os.makedirs(output, exist_ok=True)
    for stale in ("chunks", "logs"):
        if os.path.exists(os.path.join(output, stale)):
            shutil.rmtree(os.path.join(output, stale))
    for lanes in range(1, 5):
        if os.path.exists(os.path.join(output, "lanes%d.tiles" % lanes)):
            os.remove(os.path.join(output, "lanes%d.tiles" % lanes))

    # sources and limits
    revision = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                              capture_output=True, text=True).stdout.strip()
    if revision:
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb"], cwd=ROOT,
                                 capture_output=True, text=True).stdout.split("\n")
        changed = [line[3:] for line in changed if line.strip()]
        print("tree %s, %s" % (revision, "changed: " + " ".join(changed) if changed else "clean"))
    else:
        print("tree outside git")
    source, files = copy_sources(output)
    limits = testbench_limits(os.path.join(source, TESTBENCH))
    if arguments.chunk > limits["MAX_TILES"]:
        raise SystemExit("--chunk above the testbench's %d tiles" % limits["MAX_TILES"])

    # vectors
    started = time.time()
    chunks = [seeds[i:i + arguments.chunk] for i in range(0, len(seeds), arguments.chunk)]
    folders = [os.path.join(output, "chunks", "%04d" % number) for number in range(len(chunks))]
    with multiprocessing.Pool(arguments.jobs) as pool:
        written = pool.map(write_chunk, list(zip(folders, chunks)), chunksize=1)
    for chunk, (_, load_total, result_total) in zip(chunks, written):
        if load_total > limits["MAX_LOADS"] or result_total > limits["MAX_RESULTS"]:
            raise SystemExit("seeds %s give %d load and %d result words, over the testbench's "
                             "%d and %d; use a smaller --chunk"
                             % (chunk, load_total, result_total, limits["MAX_LOADS"],
                                limits["MAX_RESULTS"]))
    print("%d tiles in %d chunks written (%.0f s)" % (len(seeds), len(chunks), time.time() - started))

    status = 0
    for lanes in lane_counts:

        # build
        started = time.time()
        binary = build(output, files, lanes)
        print("LANES=%d built (%.0f s)" % (lanes, time.time() - started))

        # runs
        started = time.time()
        logs = os.path.join(output, "logs", "lanes%d" % lanes)
        os.makedirs(logs)
        jobs = [(binary, folder, os.path.join(logs, "%04d.log" % number),
                 400000 * len(chunk) + 100000)
                for number, (folder, chunk) in enumerate(zip(folders, chunks))]
        with multiprocessing.Pool(arguments.jobs) as pool:
            statuses = pool.map(run_chunk, jobs, chunksize=1)
        print("LANES=%d ran %d chunks (%.0f s)" % (lanes, len(chunks), time.time() - started))

        # results
        results = []
        failures = []
        for chunk, (starts, _, result_total), job, code in zip(chunks, written, jobs, statuses):
            cycles, mismatches, problems = read_log(job[2], code, chunk, starts, result_total)
            for index, seed in enumerate(chunk):
                if index in cycles:
                    results.append((seed, cycles[index], not problems and not mismatches))
                for text in mismatches.get(index, [])[:1]:
                    failures.append("seed %d inexact: %s" % (seed, text))
            if problems or mismatches:
                failures.append("%s: %s" % (os.path.relpath(job[2], ROOT), "; ".join(problems)))
        with open(os.path.join(output, "lanes%d.tiles" % lanes), "w") as handle:
            handle.write("seed cycles exact\n")
            for seed, cycles, good in sorted(results):
                handle.write("%d %d %d\n" % (seed, cycles, int(good)))
        print_table(lanes, len(seeds), results, limits["ceilings"][lanes], arguments.worst)
        for failure in failures:
            print("FAIL " + failure)
        if failures or len(results) != len(seeds):
            status = 1
    print()
    print("SWEEP PASS" if status == 0 else "SWEEP FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
