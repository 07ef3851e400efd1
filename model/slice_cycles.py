#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slice_cycles.py       Cycle-level model of one slice's tile
# ----------------------------------------------------------------------
"""Cycle-level model of arc_slice as built in rtl/slice.

The model follows a tile through the slice's phases: the load, during
which the bucket table is built, the backward search and the forward
search with the blend. Each search runs in batches of LANES queries, and
a batch costs the largest of its lookup issue, its bank reads, its
candidate groups and its result words, because those units run as a
pipeline. A batch that fails the exact bound runs again one ring wider,
then as a full scan. Run from the repository root:

    python3 model/slice_cycles.py

which prints the table of runs/cycle_model.rst.
"""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arc_model  # noqa: E402
import workload  # noqa: E402

# ----------------------------------------------------------------------
# Slice constants
# ----------------------------------------------------------------------
BANKS            = 4
BANK_ENTRIES     = 256
NEIGHBOURHOOD    = 16
RECON_COUNT_MAX  = 511
ORIG_COUNT_MAX   = 2047
CANDIDATES       = 4
RECON_WORD       = 8

LEVEL_BLOCK      = 0
LEVEL_RING       = 1
LEVEL_SCAN       = 2

# Pipeline steps and latencies, in cycles, as in the RTL
ISSUE_STEPS      = 4
CHECK_STEPS      = 4
SEARCH_LATENCY   = 30
REWIND_CYCLES    = 30
BLEND_INTERVAL   = 2
BLEND_LATENCY    = 33
OUTPUT_LATENCY   = 3

HASH_ROWS = (0x038DD4, 0x1335EC, 0x123E89, 0x37E84C,
             0x3A686B, 0x005644, 0x1FFC81, 0x348F01)


# ----------------------------------------------------------------------
# Bucket table
# ----------------------------------------------------------------------
def cell_hash(cell):
    """Bank and home slot of a cell, as rtl/slice/cell_hash.sv."""
    cx, cy, cz = cell
    u = cx ^ cz
    v = cy ^ cz
    bank = (u & 1) | ((v & 1) << 1)
    key = ((u >> 1) & 0x7F) | (((v >> 1) & 0x7F) << 7) | ((cz & 0xFF) << 14)
    home = 0
    for bit, row in enumerate(HASH_ROWS):
        home |= (bin(key & row).count("1") & 1) << bit
    return bank, home


class BucketTable:
    """Cells in four banks of 256 slots, each cell within sixteen slots of
    its home, taken slots marked in flops."""

    def __init__(self):
        self.taken = np.zeros((BANKS, BANK_ENTRIES), dtype=bool)
        self.entries = {}
        self.failed = False
        self.build_cycles = np.zeros(BANKS, dtype=np.int64)

    def run_length(self, bank, home):
        run = 0
        while run < NEIGHBOURHOOD and self.taken[bank, (home + run) % BANK_ENTRIES]:
            run += 1
        return run

    def insert(self, cell, kind, start, count):
        """A reconstructed run takes a free slot; an original run joins its
        cell's entry or takes a free slot."""
        bank, home = cell_hash(cell)
        run = self.run_length(bank, home)
        entry = self.entries.get(cell)
        if kind == 0:
            self.build_cycles[bank] += 1
        else:
            self.build_cycles[bank] += run + 2
        if entry is None:
            if run == NEIGHBOURHOOD:
                self.failed = True
                return
            self.taken[bank, (home + run) % BANK_ENTRIES] = True
            entry = [(0, 0), (0, 0)]
            self.entries[cell] = entry
        entry[kind] = (start, count)

    def lookup_cycles(self, cell):
        """A lookup reads every taken slot of the run from the home slot,
        and takes one cycle when there is none."""
        bank, home = cell_hash(cell)
        return bank, max(1, self.run_length(bank, home))


def cell_runs(points, shift):
    """Runs of points in one cell, as (cell, start, count)."""
    runs = []
    for index, point in enumerate(points):
        cell = tuple(int(c) >> shift for c in point)
        if runs and runs[-1][0] == cell:
            runs[-1][2] += 1
        else:
            runs.append([cell, index, 1])
    return [tuple(run) for run in runs]


def in_morton_order(points):
    codes = [arc_model.morton_code(*(int(c) for c in p)) for p in points]
    return all(a <= b for a, b in zip(codes, codes[1:]))


# ----------------------------------------------------------------------
# Blocks and bounds
# ----------------------------------------------------------------------
def query_block(point, shift, level):
    """Lowest and highest cell of a query's block, as query_block.sv: the
    cell and its neighbour on the nearer side along each axis at the block
    level, the 3 x 3 x 3 cells around the cell at the ring level."""
    half = 1 << (shift - 1)
    last = 1023 >> shift
    low = []
    high = []
    for c in point:
        cell = int(c) >> shift
        near_low = (int(c) & half) == 0
        lower = cell - 1 if (level == LEVEL_RING or near_low) else cell
        upper = cell + 1 if (level == LEVEL_RING or not near_low) else cell
        low.append(max(lower, 0))
        high.append(min(upper, last))
    return np.array(low), np.array(high)


def bound(point, low, high, shift):
    """Squared distance below which no point outside the block can lie,
    or None when every side meets the tile's edge."""
    last = 1023 >> shift
    margin = None
    for axis in range(3):
        q = int(point[axis])
        sides = []
        if low[axis] != 0:
            sides.append(q - (int(low[axis]) << shift))
        if high[axis] != last:
            sides.append(((int(high[axis]) + 1) << shift) - 1 - q)
        for side in sides:
            margin = side if margin is None else min(margin, side)
    return None if margin is None else (margin + 1) ** 2


def inside(cell, block):
    return all(block[0][a] <= cell[a] <= block[1][a] for a in range(3))


def groups_of(low, high):
    return [int((h - l) // 2 + 1) for l, h in zip(low, high)]


# ----------------------------------------------------------------------
# Search phase
# ----------------------------------------------------------------------
class SearchPhase:
    """Batches of one search: queries against one candidate list."""

    def __init__(self, kind, queries, candidates, table, shift, lanes,
                 neighbours, first_level):
        self.kind = kind
        self.forward = kind == 1
        self.queries = queries
        self.candidates = candidates
        self.table = table
        self.shift = shift
        self.lanes = lanes
        self.neighbours = neighbours
        self.first_level = LEVEL_SCAN if table.failed else first_level
        self.batches = 0
        self.widened = 0
        self.scans = 0
        self.cycles = 0

    def stream_groups(self, start, count):
        """Groups of four candidates from a range; a reconstructed word of
        eight points also ends a group."""
        if self.forward:
            return math.ceil(count / CANDIDATES)
        groups = 0
        position = start
        end = start + count
        while position < end:
            step = min(CANDIDATES, end - position, RECON_WORD - position % RECON_WORD)
            position += step
            groups += 1
        return groups

    def batch_cost(self, queries, level):
        """Cycles of one batch at one level and whether every result is exact."""
        count = len(queries)
        if level == LEVEL_SCAN:
            stream = self.stream_groups(0, len(self.candidates)) + 1
            serial = CHECK_STEPS + count * (BLEND_INTERVAL if self.forward else 1)
            return max(stream, serial, 2), True

        blocks = [query_block(q, self.shift, level) for q in queries]
        low = np.min([b[0] for b in blocks], axis=0)
        high = np.max([b[1] for b in blocks], axis=0)
        box_groups = groups_of(low, high)
        lane_groups = count * (8 if level == LEVEL_RING else 1)
        box = max(box_groups) <= 4 and np.prod(box_groups) <= lane_groups

        cells = []
        if box:
            issue = int(np.prod(box_groups))
            for cz in range(low[2], high[2] + 1):
                for cy in range(low[1], high[1] + 1):
                    for cx in range(low[0], high[0] + 1):
                        if any(inside((cx, cy, cz), b) for b in blocks):
                            cells.append((cx, cy, cz))
        else:
            issue = 0
            for lane, block in enumerate(blocks):
                issue += int(np.prod(groups_of(*block)))
                for cz in range(block[0][2], block[1][2] + 1):
                    for cy in range(block[0][1], block[1][1] + 1):
                        for cx in range(block[0][0], block[1][0] + 1):
                            cell = (cx, cy, cz)
                            if not any(inside(cell, b) for b in blocks[:lane]):
                                cells.append(cell)

        reads = np.ones(BANKS, dtype=np.int64)
        stream = 1
        found = []
        for cell in cells:
            bank, cycles = self.table.lookup_cycles(cell)
            reads[bank] += cycles
            entry = self.table.entries.get(cell)
            if entry is not None and entry[self.kind][1]:
                start, number = entry[self.kind]
                stream += self.stream_groups(start, number)
                found.extend(range(start, start + number))

        exact = True
        for query, block in zip(queries, blocks):
            limit = bound(query, block[0], block[1], self.shift)
            if limit is None or self.neighbours == 0:
                continue
            if len(found) < self.neighbours:
                exact = False
                break
            difference = self.candidates[found] - query
            distances = np.sort((difference * difference).sum(axis=1))
            if distances[self.neighbours - 1] >= limit:
                exact = False
                break

        serial = CHECK_STEPS + count * (BLEND_INTERVAL if self.forward else 1)
        return max(issue + ISSUE_STEPS, int(reads.max()), stream, serial), exact

    def run(self):
        first = 0
        while first < len(self.queries):
            last = min(first + self.lanes, len(self.queries))
            queries = self.queries[first:last]
            level = self.first_level
            while True:
                cost, exact = self.batch_cost(queries, level)
                self.cycles += cost
                self.batches += 1
                if level == LEVEL_SCAN:
                    self.scans += 1
                if exact:
                    break
                self.widened += 1
                if self.forward:
                    self.cycles += REWIND_CYCLES
                level += 1
            first = last
        return self.cycles + SEARCH_LATENCY


# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------
def tile_cycles(reconstructed, originals, shift, lanes):
    """Cycles of each phase of one tile and the search figures."""
    recon_count = len(reconstructed)
    orig_count = len(originals)
    table = BucketTable()
    for kind, points, limit in ((0, reconstructed, RECON_COUNT_MAX),
                                (1, originals, ORIG_COUNT_MAX)):
        for cell, start, count in cell_runs(points, shift):
            if count > limit:
                table.failed = True
            table.insert(cell, kind, start, count)
    if not (in_morton_order(reconstructed) and in_morton_order(originals)):
        table.failed = True

    result = {"cells": len(table.entries), "failed": table.failed}
    load_words = (1 + (recon_count + 1) // 2 + (orig_count + 1) // 2
                  + int(recon_count > 0) + int(orig_count > 0))
    result["load"] = max(load_words, int(table.build_cycles.max()))

    backward = SearchPhase(0, originals, reconstructed, table, shift, lanes,
                           1, LEVEL_BLOCK)
    result["backward"] = backward.run() if recon_count and orig_count else 0

    forward = SearchPhase(1, reconstructed, originals, table, shift, lanes,
                          min(3, orig_count), LEVEL_RING)
    result["forward"] = forward.run() if recon_count else 0
    result["drain"] = BLEND_LATENCY + OUTPUT_LATENCY
    result["total"] = (result["load"] + result["backward"] + result["forward"]
                       + result["drain"])
    for name, phase in (("backward", backward), ("forward", forward)):
        result[name + "_batches"] = phase.batches
        result[name + "_widened"] = phase.widened
        result[name + "_scans"] = phase.scans
    return result


# ----------------------------------------------------------------------
# Workloads and report
# ----------------------------------------------------------------------
def workloads():
    """The reference workload at its host cell size, then the planes."""
    tiles, shift, _ = workload.reference_workload()
    for number, (recon, orig, _) in enumerate(tiles):
        yield "reference %d" % number, recon, orig, shift
    for shift, axis, (recon, orig, _) in workload.plane_tiles():
        yield "plane %s, cell %d" % ("xyz"[axis], 1 << shift), recon, orig, shift


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3, 4])
    parser.add_argument("--tiles", type=int, default=None,
                        help="only the first N workloads")
    arguments = parser.parse_args()

    columns = ("%-18s %5s %5s %5s %6s %6s %6s %6s %6s %6s %6s %6s"
               % ("workload", "lanes", "cells", "load", "bwd", "fwd", "total",
                  "bw b", "bw w", "fw b", "fw w", "scans"))
    print(columns)
    for number, (name, recon, orig, shift) in enumerate(workloads()):
        if arguments.tiles is not None and number >= arguments.tiles:
            break
        for lanes in arguments.lanes:
            r = tile_cycles(recon, orig, shift, lanes)
            print("%-18s %5d %5d %5d %6d %6d %6d %6d %6d %6d %6d %6d"
                  % (name, lanes, r["cells"], r["load"], r["backward"],
                     r["forward"], r["total"], r["backward_batches"],
                     r["backward_widened"], r["forward_batches"],
                     r["forward_widened"],
                     r["backward_scans"] + r["forward_scans"]))
            sys.stdout.flush()


if __name__ == "__main__":
    main()
