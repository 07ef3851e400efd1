#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_jobs.py          Cycle model of the cell-job search engine
# ----------------------------------------------------------------------
"""Cycle model of a slice whose lanes run cell jobs of their own.

The backward search starts once the reconstructed list has loaded and its
table entries are built, and overlaps the rest of the load. A backward job
holds up to four originals of one cell, one in each distance unit of a
lane, and streams the reconstructed points of the union of their blocks
into the lane, one a cycle. A forward job holds one reconstructed point and
streams the originals of its block, up to four a cycle. Each lane walks and
streams its own job. The lanes share a cache of bucket entries, a cache of
reconstructed words, the bucket banks, the reconstructed store and the four
original banks, which the model arbitrates cycle by cycle. The bucket table,
its build and its lookups are those of the slice as built, from
slice_cycles.BucketTable. Run from the repository root:

    python3 model/cell_jobs.py
"""

import argparse
import collections
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import slice_cycles  # noqa: E402
import workload  # noqa: E402
from slice_cycles import (BANKS, BLEND_INTERVAL, BLEND_LATENCY, LEVEL_BLOCK,  # noqa: E402
                          LEVEL_SCAN, OUTPUT_LATENCY, RECON_WORD, BucketTable,
                          bound, cell_hash, query_block)

# ----------------------------------------------------------------------
# Engine sizes and latencies, in cycles
# ----------------------------------------------------------------------
JOB_QUERIES      = 4     # originals a backward job, one a distance unit
CANDIDATES       = 4     # originals a forward step
ENTRY_CACHE      = 64    # bucket entries kept, least recently used out
WORD_CACHE       = 8     # reconstructed words kept, least recently used out
WALK_RATE        = 2     # lookups a walker issues a cycle
WALK_AHEAD       = 16    # cells a walker looks up ahead of its stream
WALK_TAKE        = 2     # looked-up cells a stream takes from its walk queue a cycle
JOBS_A_LANE      = 3     # jobs a lane holds, one streaming and two read or walking
BUILD_QUEUE      = 3     # build entries a bank holds before the load waits
LOOKUP_QUEUE     = 7     # misses a bank holds before the walkers wait
HIT_LATENCY      = 2     # entry cache compare and register
BANK_LATENCY     = 5     # push, head, engine, tag compare and entry register, beside the reads
STORE_LATENCY    = 2     # store read and alignment
RESULT_LATENCY   = 12    # last candidate to the bound test's outcome
UPDATE_LATENCY   = 4     # accumulator update from its acceptance to its write
FORWARD_WINDOW   = 24    # forward results held for index order
ACCUMULATOR_CLEAR = 129  # clear sweep from the header, before the first update
DRAIN_LATENCY    = BLEND_LATENCY + OUTPUT_LATENCY + 3   # blend, parked word, result port
CYCLE_LIMIT      = 200000
RECON_LIST       = 0
ORIG_LIST        = 1

OPTIONS = {
    "entry_cache": ENTRY_CACHE,
    "word_cache":  WORD_CACHE,
    "walk_rate":   WALK_RATE,
    "walk_ahead":  WALK_AHEAD,
    "overlap":     True,    # backward search beside the original load
    "retry_rest":  True,    # a retry keeps its result and walks only new cells
    "share":       True,    # a backward job of one or two queries takes more points a cycle
    "jobs":        JOBS_A_LANE,
}

RECON_COUNT_MAX  = slice_cycles.RECON_COUNT_MAX
ORIG_COUNT_MAX   = slice_cycles.ORIG_COUNT_MAX


# ----------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------
def level_cells(point, shift, level):
    low, high = query_block(point, shift, level)
    return {(cx, cy, cz)
            for cz in range(low[2], high[2] + 1)
            for cy in range(low[1], high[1] + 1)
            for cx in range(low[0], high[0] + 1)}


def runs_of(points, shift):
    """Runs of points in one cell, as (cell, start, count)."""
    return slice_cycles.cell_runs(points, shift)


class Job:
    """Queries of one lane pass, with the cells that it walks."""

    def __init__(self, forward, indexes, level):
        self.forward = forward
        self.indexes = list(indexes)
        self.level = level
        self.cells = []
        self.seen = set()
        self.walked = False
        self.walk_from = 0


class Lookup:
    """A cell's entry on its way from a bank to a walker."""

    def __init__(self, cell, reads):
        self.cell = cell
        self.reads = reads
        self.ready = None


# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------
class Engine:
    def __init__(self, reconstructed, originals, shift, lanes, options):
        self.recon = np.asarray(reconstructed, dtype=np.int64)
        self.orig = np.asarray(originals, dtype=np.int64)
        self.shift = shift
        self.lanes = lanes
        self.options = options
        self.neighbours = min(3, len(self.orig))
        self.figures = collections.Counter()

        self.table = BucketTable(slice_cycles.BUILT["signature"])
        self.build_queue = [collections.deque() for _ in range(BANKS)]
        self.lookup_queue = [collections.deque() for _ in range(BANKS)]
        self.entry_cache = collections.OrderedDict()
        self.entry_pending = {}
        self.word_cache = collections.OrderedDict()
        self.word_pending = {}
        self.recon_free = 0
        self.pushed = set()

        # Load words: header, reconstructed words, list end, original words, list end
        self.words = [("header",)]
        for kind, points in ((RECON_LIST, self.recon), (ORIG_LIST, self.orig)):
            for first in range(0, len(points), 2):
                self.words.append(("points", kind, first, min(first + 2, len(points))))
            self.words.append(("end", kind))
        self.next_word = 0
        self.arrival = {RECON_LIST: [None] * len(self.recon),
                        ORIG_LIST: [None] * len(self.orig)}
        self.runs = {kind: collections.deque(runs_of(points, shift))
                     for kind, points in ((RECON_LIST, self.recon), (ORIG_LIST, self.orig))}
        self.listed = {RECON_LIST: False, ORIG_LIST: False}

    # ------------------------------------------------------------------
    # Load and table build
    # ------------------------------------------------------------------
    def load_step(self, now, banks_taken):
        """One load word a cycle, unless a bank's build queue is full. A
        run's entry is built once the word after its last point arrives."""
        if self.next_word >= len(self.words):
            return
        if any(len(queue) > BUILD_QUEUE for queue in self.build_queue):
            self.figures["load_waits"] += 1
            return
        word = self.words[self.next_word]
        self.next_word += 1
        if word[0] == "points":
            _, kind, first, last = word
            for point in range(first, last):
                self.arrival[kind][point] = now
            if kind == ORIG_LIST:
                banks_taken.add((first // 2) % BANKS)
            self.push_runs(kind, lambda end: end < last)
        elif word[0] == "end":
            self.push_runs(word[1], lambda end: True)
            self.listed[word[1]] = True
            if word[1] == RECON_LIST:
                self.recon_failed = self.table.failed
            if word[1] == ORIG_LIST:
                self.load_end = now + 1

    def push_runs(self, kind, complete):
        runs = self.runs[kind]
        while runs and complete(runs[0][1] + runs[0][2]):
            cell, start, count = runs.popleft()
            before = self.table.build_cycles.copy()
            self.table.insert(cell, kind, start, count)
            bank, _ = cell_hash(cell)
            cost = int(self.table.build_cycles[bank] - before[bank])
            self.build_queue[bank].append([cost, kind])

    def bank_step(self, now):
        """Each bank serves its build work first, then lookups. A lookup
        takes the engine cycles of the slice's lookup, or one cycle at the
        bank's head when it needs none."""
        for bank in range(BANKS):
            if self.build_queue[bank]:
                work = self.build_queue[bank][0]
                work[0] -= 1
                if work[0] <= 0:
                    self.build_queue[bank].popleft()
                continue
            if self.lookup_queue[bank]:
                lookup = self.lookup_queue[bank][0]
                lookup.reads -= 1
                self.figures["bank_reads"] += 1
                if lookup.reads <= 0:
                    self.lookup_queue[bank].popleft()
                    lookup.ready = now + BANK_LATENCY

    def recon_built(self):
        return self.listed[RECON_LIST] and not any(
            work[1] == RECON_LIST for queue in self.build_queue for work in queue)

    def build_done(self):
        return self.listed[ORIG_LIST] and not any(self.build_queue)

    # ------------------------------------------------------------------
    # Caches
    # ------------------------------------------------------------------
    def entry_lookup(self, cell, now):
        """A hit is known after the cache compare. A miss takes a cache
        slot, oldest first, and waits for its bank; a second miss on a cell
        in flight waits for the first. None means that the walker waits: no
        slot is free, or the bank's queue is full or took a miss this cycle."""
        if cell in self.entry_cache:
            self.figures["entry_hits"] += 1
            lookup = Lookup(cell, 0)
            lookup.ready = now + HIT_LATENCY
            return lookup
        if cell in self.entry_pending:
            self.figures["entry_merged"] += 1
            return self.entry_pending[cell]
        bank, reads = self.table.lookup_cycles(cell)
        reads = max(1, reads)
        if len(self.lookup_queue[bank]) >= LOOKUP_QUEUE or bank in self.pushed:
            self.figures["miss_waits"] += 1
            return None
        if len(self.entry_pending) >= self.options["entry_cache"]:
            self.figures["miss_waits"] += 1
            return None
        if len(self.entry_cache) + len(self.entry_pending) >= self.options["entry_cache"]:
            self.entry_cache.popitem(last=False)
        self.figures["entry_misses"] += 1
        self.pushed.add(bank)
        lookup = Lookup(cell, reads)
        self.lookup_queue[bank].append(lookup)
        self.entry_pending[cell] = lookup
        self.figures["misses_in_flight"] = max(self.figures["misses_in_flight"],
                                               len(self.entry_pending))
        return lookup

    def entry_arrived(self, now):
        for cell, lookup in list(self.entry_pending.items()):
            if lookup.ready is not None and lookup.ready <= now:
                del self.entry_pending[cell]
                self.entry_cache[cell] = True

    def recon_word(self, word, now):
        """Cycle from which a reconstructed word can feed a lane, or None
        when every slot of the word cache waits for the store. The store
        gives one word a cycle, and a miss takes a slot, least recently
        used first."""
        if word in self.word_cache:
            self.word_cache.move_to_end(word)
            return now
        if word in self.word_pending:
            return self.word_pending[word]
        if len(self.word_pending) >= self.options["word_cache"]:
            return None
        if len(self.word_cache) + len(self.word_pending) >= self.options["word_cache"]:
            self.word_cache.popitem(last=False)
        self.figures["word_reads"] += 1
        start = max(now, self.recon_free)
        self.recon_free = start + 1
        self.word_pending[word] = start + STORE_LATENCY
        return start + STORE_LATENCY

    def word_arrived(self, now):
        for word, done in list(self.word_pending.items()):
            if done <= now:
                del self.word_pending[word]
                self.word_cache[word] = True

    # ------------------------------------------------------------------
    # Job contents and outcome
    # ------------------------------------------------------------------
    def job_cells(self, job):
        if job.level == LEVEL_SCAN:
            return []
        queries = self.recon if job.forward else self.orig
        cells = set()
        for index in job.indexes:
            cells |= level_cells(queries[index], self.shift, job.level)
        if self.options["retry_rest"]:
            cells -= job.seen
        return sorted(cells, key=lambda c: (c[2], c[1], c[0]))

    def candidates(self, job):
        kind = ORIG_LIST if job.forward else RECON_LIST
        if job.level == LEVEL_SCAN:
            return list(range(len(self.orig if job.forward else self.recon)))
        found = []
        for cell in set(job.cells) | job.seen:
            entry = self.table.entries.get(cell)
            if entry is not None:
                start, count = entry[kind]
                found.extend(range(start, start + count))
        return found

    def failing(self, job):
        """Queries of a job whose result the bound does not make exact."""
        if job.level == LEVEL_SCAN:
            return []
        queries, points = (self.recon, self.orig) if job.forward else (self.orig, self.recon)
        needed = self.neighbours if job.forward else 1
        found = self.candidates(job)
        failed = []
        for index in job.indexes:
            query = queries[index]
            low, high = query_block(query, self.shift, job.level)
            limit = bound(query, low, high, self.shift)
            if limit is None:
                continue
            if len(found) < needed:
                failed.append(index)
                continue
            difference = points[found] - query
            distances = np.sort((difference * difference).sum(axis=1))
            if distances[needed - 1] >= limit:
                failed.append(index)
        return failed

    def original_words(self, start, end):
        """Original words of a range, as (bank, points in the range)."""
        words = []
        for word in range(start // 2, (end - 1) // 2 + 1):
            points = min(end, 2 * word + 2) - max(start, 2 * word)
            words.append((word % BANKS, points))
        return words

    def stream_items(self, job, cell):
        """Stream steps of one cell: reconstructed points one a cycle with
        their words, or original words with their banks."""
        entry = self.table.entries.get(cell)
        if entry is None:
            return []
        if job.forward:
            start, count = entry[ORIG_LIST]
            return self.original_words(start, start + count) if count else []
        start, count = entry[RECON_LIST]
        return [point // RECON_WORD for point in range(start, start + count)]

    def scan_items(self, job):
        if job.forward:
            return self.original_words(0, len(self.orig))
        return [point // RECON_WORD for point in range(len(self.recon))]

    # ------------------------------------------------------------------
    # Lanes
    # ------------------------------------------------------------------
    def walk(self, lane, now):
        """One lookup of a lane's walker, once its job's queries are read."""
        walking = [job for job in lane["jobs"] if not job.walked]
        if not walking or len(lane["pending"]) >= self.options["walk_ahead"]:
            return
        job = walking[0]
        if job.walk_from > now:
            return
        if job.level == LEVEL_SCAN or not job.cells:
            done = Lookup(None, 0)
            done.ready = now + 1
            items = self.scan_items(job) if job.level == LEVEL_SCAN else []
            lane["pending"].append((done, items, job, True))
            job.walked = True
            return
        cell = job.cells[lane["walk"]]
        lookup = self.entry_lookup(cell, now)
        if lookup is None:
            return
        lane["walk"] += 1
        last = lane["walk"] == len(job.cells)
        if last:
            job.walked = True
            lane["walk"] = 0
        lane["pending"].append((lookup, self.stream_items(job, cell), job, last))

    def refill(self, lane, now, outcomes):
        """Moves looked-up cells of one job into the lane's stream, at most
        WALK_TAKE a cycle. Cells with nothing to stream take no stream
        cycle. A job that closes ends the lane's step."""
        while not lane["items"] and lane["pending"]:
            if lane["taken"] >= WALK_TAKE:
                self.figures["take_waits"] += 1
                return False
            lookup, items, job, last = lane["pending"][0]
            if lane["job"] is not None and job is not lane["job"]:
                return False
            if lookup.ready is None or lookup.ready > now:
                self.figures["lookup_waits"] += 1
                return False
            lane["pending"].popleft()
            lane["taken"] += 1
            lane["items"].extend(items)
            lane["job"] = job
            lane["closing"] = job if last else None
            if not items and last:
                self.close(lane, job, now, outcomes)
                return False
        return bool(lane["items"])

    def stream(self, lane, now, banks_taken, outcomes):
        """One stream step of a lane."""
        lane["taken"] = 0
        if lane["job"] is None and lane["pending"]:
            lane["job"] = lane["pending"][0][2]
        if not self.refill(lane, now, outcomes):
            return
        if lane["job"].forward:
            # Up to four originals a cycle, a word from each free bank
            points = 0
            while lane["items"] and lane["items"][0][0] not in banks_taken \
                    and points + lane["items"][0][1] <= CANDIDATES:
                bank, count = lane["items"].popleft()
                banks_taken.add(bank)
                points += count
            if not points:
                self.figures["bank_conflicts"] += 1
                return
        else:
            # Reconstructed points of one word, one a cycle to each distance
            # unit, or two or four a cycle when the job holds fewer queries
            word = lane["items"][0]
            ready = self.recon_word(word, now)
            if ready is None or ready > now:
                self.figures["word_waits"] += 1
                return
            share = max(1, CANDIDATES // len(lane["job"].indexes)) if self.options["share"] else 1
            taken = 0
            while taken < share and lane["items"] and lane["items"][0] == word:
                lane["items"].popleft()
                taken += 1
                if not lane["items"] and lane["closing"] is None:
                    self.refill(lane, now, outcomes)
        self.figures["stream_steps"] += 1
        if not lane["items"] and lane["closing"] is not None:
            self.close(lane, lane["closing"], now, outcomes)

    def close(self, lane, job, now, outcomes):
        """A job's last step has entered its lane."""
        lane["closing"] = None
        lane["job"] = None
        lane["jobs"].remove(job)
        outcomes.append((now + RESULT_LATENCY, job, self.failing(job)))

    def take_job(self, lane, queue, now, banks_taken):
        """A backward job reads its queries from the original banks, which
        the load may be writing, and a forward job its point from the
        reconstructed store. The walk starts once they are read."""
        job = queue[0]
        if job.forward:
            start = max(now, self.recon_free)
            self.recon_free = start + 1
            job.walk_from = start + STORE_LATENCY
        else:
            banks = {(index // 2) % BANKS for index in job.indexes}
            if banks & banks_taken:
                self.figures["query_waits"] += 1
                return
            banks_taken |= banks
            job.walk_from = now + STORE_LATENCY
        queue.popleft()
        job.cells = self.job_cells(job)
        lane["jobs"].append(job)
        self.figures["jobs"] += 1

    def table_usable(self, kind):
        """As in the slice as built, a table that gave way (a bank full or a
        cell 32 or more slots from its home), a run over a count field or a
        list out of Morton order makes every search of that list a full
        scan. The slice's other scans, of a list of at most 128 points and
        after the tile's vote count reaches three, belong to its batches and
        have no place in the cell jobs."""
        lists = (self.recon,) if kind == RECON_LIST else (self.recon, self.orig)
        limits = (RECON_COUNT_MAX, ORIG_COUNT_MAX)
        failed = self.recon_failed if kind == RECON_LIST else self.table.failed
        for number, points in enumerate(lists):
            if not slice_cycles.in_morton_order(points):
                return False
            if any(count > limits[number] for _, _, count in runs_of(points, self.shift)):
                return False
        return not failed

    # ------------------------------------------------------------------
    # Tile
    # ------------------------------------------------------------------
    def run(self):
        if not len(self.recon) or not len(self.orig):
            raise ValueError("the cell-job model covers tiles with both lists non-empty")
        backward_jobs = collections.deque()
        for cell, first, count in runs_of(self.orig, self.shift):
            for low in range(first, first + count, JOB_QUERIES):
                backward_jobs.append(Job(False, range(low, min(low + JOB_QUERIES, first + count)),
                                         LEVEL_BLOCK))
        forward_jobs = collections.deque(Job(True, [index], LEVEL_BLOCK)
                                         for index in range(len(self.recon)))

        lanes = [{"jobs": [], "walk": 0, "items": collections.deque(), "taken": 0,
                  "pending": collections.deque(), "job": None, "closing": None}
                 for _ in range(self.lanes)]
        retries = collections.deque()
        outcomes = []
        updates = collections.deque()
        resolved = {}
        phase = "load"
        result = {}
        blended = 0
        blend_ready = 0
        last_update = 0
        priority = 0
        now = 0

        while True:
            if now > CYCLE_LIMIT:
                raise RuntimeError("tile not finished after %d cycles" % CYCLE_LIMIT)
            banks_taken = set()
            self.pushed = set()
            self.load_step(now, banks_taken)
            self.bank_step(now)
            self.entry_arrived(now)
            self.word_arrived(now)

            # Phase changes
            if phase == "load":
                ready = self.recon_built() if self.options["overlap"] else self.build_done()
                if ready and now >= ACCUMULATOR_CLEAR:
                    phase = "backward"
                    result["backward_start"] = now
                    if not self.table_usable(RECON_LIST):
                        for job in backward_jobs:
                            job.level = LEVEL_SCAN
            if phase == "backward" and not backward_jobs and not retries and not outcomes \
                    and all(not lane["jobs"] for lane in lanes) and self.build_done() \
                    and not updates and now >= last_update + UPDATE_LATENCY:
                phase = "forward"
                result["backward_end"] = now
                result["backward_jobs"] = self.figures["jobs"]
                result["backward_retries"] = self.figures["retried_queries"]
                if not self.table_usable(ORIG_LIST):
                    for job in forward_jobs:
                        job.level = LEVEL_SCAN
                # Entries cached during the backward search lack the original ranges
                self.entry_cache.clear()

            # Outcomes: exact results retire, others retry with their result kept
            for outcome in [o for o in outcomes if o[0] <= now]:
                outcomes.remove(outcome)
                _, job, failed = outcome
                for index in job.indexes:
                    if index in failed:
                        continue
                    if job.forward:
                        resolved[index] = now
                    else:
                        updates.append(index)
                if failed:
                    self.figures["retried_queries"] += len(failed)
                    retry = Job(job.forward, failed, job.level + 1)
                    # A scan starts from an empty result, so that no point counts twice
                    if self.options["retry_rest"] and retry.level != LEVEL_SCAN:
                        retry.seen = set(job.cells) | job.seen
                    retries.append(retry)

            # The accumulators take one backward update a cycle
            if updates:
                updates.popleft()
                last_update = now
            self.figures["update_queue"] = max(self.figures["update_queue"], len(updates))

            # Forward results enter the blend in index order
            if phase == "forward":
                if blended < len(self.recon) and resolved.get(blended, now + 1) <= now \
                        and blend_ready <= now:
                    blend_ready = now + BLEND_INTERVAL
                    blended += 1
                if blended == len(self.recon) and not outcomes:
                    break

            # Lanes take jobs, retries first, one job ahead of the stream
            if phase in ("backward", "forward"):
                jobs = backward_jobs if phase == "backward" else forward_jobs
                for lane in lanes:
                    if len(lane["jobs"]) >= self.options["jobs"]:
                        continue
                    queue = retries if retries else jobs
                    if not queue:
                        continue
                    job = queue[0]
                    if not job.forward and self.arrival[ORIG_LIST][job.indexes[-1]] in (None, now):
                        continue
                    if job.forward and queue is jobs and job.indexes[0] >= blended + FORWARD_WINDOW:
                        continue
                    self.take_job(lane, queue, now, banks_taken)

                for lane in lanes:
                    for _ in range(self.options["walk_rate"]):
                        self.walk(lane, now)

                order = lanes[priority:] + lanes[:priority]
                priority = (priority + 1) % len(lanes)
                for lane in order:
                    self.stream(lane, now, banks_taken, outcomes)
            now += 1

        result["load"] = self.load_end
        result["forward_start"] = result["backward_end"]
        result["total"] = blend_ready - BLEND_INTERVAL + DRAIN_LATENCY
        result["forward_retries"] = self.figures["retried_queries"] - result["backward_retries"]
        result["figures"] = dict(self.figures)
        return result


def tile_cycles(reconstructed, originals, shift, lanes, options=None):
    return Engine(reconstructed, originals, shift, lanes,
                  OPTIONS if options is None else options).run()


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
STUDY = (
    ("as modelled",                  {}),
    ("backward behind the load",     {"overlap": False}),
    ("retries walk every cell",      {"retry_rest": False}),
    ("one point a cycle a lane",     {"share": False}),
    ("two jobs a lane",              {"jobs": 2}),
    ("one lookup a walker a cycle",  {"walk_rate": 1}),
    ("32 cached entries",            {"entry_cache": 32}),
    ("four cached words",            {"word_cache": 4}),
    ("walkers eight cells ahead",    {"walk_ahead": 8}),
    ("lookups without limit",        {"entry_cache": 4096, "walk_rate": 8, "walk_ahead": 32}),
)


def study(lanes):
    """Mean phases of the reference tiles for each setting of the study."""
    tiles, shift, _ = workload.reference_workload()
    print("%-28s %5s %7s %7s %7s %7s %7s"
          % ("setting", "lanes", "b start", "b end", "forward", "total", "largest"))
    for name, overrides in STUDY:
        options = dict(OPTIONS, **overrides)
        for number in lanes:
            rows = []
            for recon, orig, _ in tiles:
                r = tile_cycles(recon, orig, shift, number, options)
                rows.append((r["backward_start"], r["backward_end"],
                             r["total"] - r["forward_start"], r["total"]))
            rows = np.array(rows)
            print("%-28s %5d %7.0f %7.0f %7.0f %7.0f %7d"
                  % ((name, number) + tuple(rows.mean(axis=0)) + (rows[:, 3].max(),)))
            sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3, 4])
    parser.add_argument("--tiles", type=int, default=None, help="only the first N workloads")
    parser.add_argument("--study", action="store_true",
                        help="mean phases of the reference tiles for each setting")
    arguments = parser.parse_args()

    if arguments.study:
        study(arguments.lanes)
        return

    print("%-18s %5s %5s %6s %6s %6s %6s %6s %6s %6s %6s %6s"
          % ("workload", "lanes", "load", "b strt", "b end", "total", "b jobs", "b rtry",
             "f rtry", "e miss", "w read", "l wait"))
    for number, (name, recon, orig, shift) in enumerate(slice_cycles.workloads()):
        if arguments.tiles is not None and number >= arguments.tiles:
            break
        for lanes in arguments.lanes:
            r = tile_cycles(recon, orig, shift, lanes)
            f = r["figures"]
            print("%-18s %5d %5d %6d %6d %6d %6d %6d %6d %6d %6d %6d"
                  % (name, lanes, r["load"], r["backward_start"], r["backward_end"],
                     r["total"], r["backward_jobs"], r["backward_retries"],
                     r["forward_retries"], f.get("entry_misses", 0), f.get("word_reads", 0),
                     f.get("load_waits", 0)))
            sys.stdout.flush()


if __name__ == "__main__":
    main()
