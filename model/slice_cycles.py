#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slice_cycles.py       Cycle-level model of one slice's tile
# ----------------------------------------------------------------------
"""Cycle-level model of arc_slice as built in rtl/slice.

The model follows a tile through the slice's phases: the load, during
which the bucket table is built, the backward search and the forward
search with the blend. Each search runs in batches of LANES queries, and
a batch costs the largest of its lookup issue, its bank work, its
candidate groups and its result words, because those units run as a
pipeline. A batch that fails the exact bound runs again one ring wider,
then as a full scan. A batch at the block or ring level has a budget at
the range merge, the cycles of a scan of the list or 508 if fewer, in
steps of four cycles, counted from the issue of its first group to its
close. A batch that uses it up, or whose next range holds more than 16
points for each step left, is cut there: its later lookups take a cycle each without a read,
and it runs again as a full scan.

Every batch of a search runs as a scan when the table is unusable or
sparse, or the search's candidate list holds at most 128 points. The
table is sparse when fewer than one in sixteen of either list's cells
also hold points of the other list. The tile also keeps a vote count,
which runs on from the backward search into the forward one. A batch
that goes on to a scan from the block or ring level adds one, and a
batch that ends exact at either takes one off. From a count of three,
every later batch of the tile runs as a scan.

The collector holds the results of two batches, each from its last
candidate group to its retirement. A scan's last group waits for one of
the two entries, so scans shorter than the collector's work follow one
another at half the time that a batch holds its entry.

The model does not follow the slice exactly in five points:

- Batches follow one another in the model, but up to eight are in flight
  in the slice. Batches fetched before the vote count reaches three still
  run at their own level there.
- A batch at the block or ring level that finds both of the collector's
  result entries taken is lost and runs again in the slice. The model
  does not count this, but it does count the entries that such batches
  hold against later scans.
- The range merge serves first a bank whose work queue holds back the
  issue. The model sees no queue levels, so it packs ranges from the
  first bank that holds one and counts the issue, the banks and the merge
  as if they overlapped fully.
- The merge's budget is checked on a timeline of the batch alone, with
  its lookups pushed a group a cycle and no range queue held full. The
  count's pauses, behind the dropped ranges of an earlier cut and behind
  a scan that waits for an entry, do not arise there.
- The table gives way in list order, as BucketTable says, and the sparse
  test counts the cells of that build.

Run from the repository root:

    python3 model/slice_cycles.py

which prints the table of Slice cycle model on the reference tiles, or

    python3 model/slice_cycles.py --distances 0 7999 --jobs 4

which counts the generator's tiles of those seeds by the largest distance
of a cell from its home slot.
"""

import argparse
import functools
import math
import multiprocessing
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
WINDOW           = 16
WINDOWS          = BANK_ENTRIES // WINDOW
BATCH_BUDGET     = 127
BUDGET_STEP      = 4
SHORT_LIST       = 128
SCAN_VOTES       = 3
SPARSE_SHARE     = 16
RESULT_ENTRIES   = 2
RECON_COUNT_MAX  = 511
ORIG_COUNT_MAX   = 2047
CANDIDATES       = 4
RECON_WORD       = 8

LEVEL_BLOCK      = 0
LEVEL_RING       = 1
LEVEL_SCAN       = 2

# Pipeline steps and latencies, in cycles, as in the RTL
ISSUE_STEPS      = 4
ISSUE_LEAD       = 3
RANGE_STEPS      = 2
CHECK_STEPS      = 4
SEARCH_LATENCY   = 30
REWIND_CYCLES    = 30
BLEND_INTERVAL   = 2
BLEND_LATENCY    = 33
OUTPUT_LATENCY   = 3
ENTRY_LATENCY    = 10

HASH_ROWS = (0x038DD4, 0x1335EC, 0x123E89, 0x37E84C,
             0x3A686B, 0x005644, 0x1FFC81, 0x348F01)

# Micro-architecture options measured against each other; BUILT is the RTL
BASELINE = {
    "forward_first": LEVEL_RING,
    "pack":          False,
    "end_in_group":  False,
    "end_with_cell": False,
    "signature":     0,
    "issue_steps":   ISSUE_STEPS,
    "overlap_load":  False,
    "check_steps":   CHECK_STEPS,
    "short_list":    0,
    "scan_votes":    0,
    "sparse_test":   False,
    "scan_entries":  0,
}

BUILT = {
    "forward_first": LEVEL_RING,   # first level of a forward batch
    "pack":          "backward",   # small ranges share one group: False, "backward" or True
    "end_in_group":  True,         # the last group closes the batch, no empty group
    "end_with_cell": False,        # a bank passes its end marker with its last lookup
    "signature":     1,            # tag bits a slot keeps in flops, so lookups skip slots
    "issue_steps":   ISSUE_STEPS,  # issue cycles a batch beyond its groups
    "overlap_load":  False,        # backward search starts behind the original load
    "check_steps":   CHECK_STEPS,  # collector cycles a batch beyond its results
    "short_list":    SHORT_LIST,   # a list of at most this many points is searched by scans
    "scan_votes":    SCAN_VOTES,   # vote count at which the rest of the tile scans
    "sparse_test":   True,         # a table with few shared cells is searched by scans
    "scan_entries":  RESULT_ENTRIES,  # result entries a scan's last group waits for, 0 for none
}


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
    """Cells in four banks of 256 slots, taken slots marked in flops. A cell
    takes the first free slot from its home, which the bank's engine looks
    for one window of sixteen slots at a time. A bank is spilled once some
    cell lies in its second window. A cell that takes a slot 32 or more
    slots from its home, or finds every slot of its bank taken, makes the
    table unusable for the tile. From the next run on, a run that finds its
    first window full ends there and a merge reads nothing, in every bank.
    The banks work side by side in the slice, so a run of another bank may
    already have walked on when the table gives way. The model takes the
    runs in list order and applies the rule from the next one. The build
    counts the reconstructed cells that take a slot, the original runs that
    complete a reconstructed cell's entry and those that take a slot of
    their own, for the sparse test."""

    def __init__(self, signature=0):
        self.taken = np.zeros((BANKS, BANK_ENTRIES), dtype=bool)
        self.marks = np.zeros((BANKS, BANK_ENTRIES), dtype=np.int64)
        self.signature = signature
        self.entries = {}
        self.distances = {}
        self.failed = False
        self.full = np.zeros(BANKS, dtype=bool)
        self.spilled = np.zeros(BANKS, dtype=bool)
        self.build_cycles = np.zeros(BANKS, dtype=np.int64)
        self.inserted = 0
        self.joined = 0
        self.alone = 0

    def mark(self, cell):
        return cell_signature(cell) & ((1 << self.signature) - 1)

    def window(self, bank, home, number, cell):
        """Slot reads of one window, the taken slots before its first free
        slot whose signature matches the cell's, as distances from home in
        the order read, and the distance of that free slot, None when the
        window is full."""
        base = home + number * WINDOW
        mark = self.mark(cell)
        reads = []
        for offset in range(WINDOW):
            slot = (base + offset) % BANK_ENTRIES
            if not self.taken[bank, slot]:
                return reads, number * WINDOW + offset
            if self.marks[bank, slot] == mark:
                reads.append(number * WINDOW + offset)
        return reads, None

    def insert(self, cell, kind, start, count):
        """A reconstructed run takes a free slot. An original run reads the
        matching slots of each window, then completes its cell's entry or
        takes a free slot."""
        bank, home = cell_hash(cell)
        entry = self.entries.get(cell) if kind == 1 else None
        entry_window = None if entry is None else self.distances[cell] // WINDOW
        unusable = self.failed

        # An insert decides in one cycle and a merge two cycles after its last
        # read. Each further window adds the cycle that reloads the window.
        cycles = 0
        for number in range(WINDOWS):
            reads, distance = self.window(bank, home, number, cell)
            if unusable and kind == 1:
                reads = []
            cycles += len(reads) + 2 if kind == 1 else 1
            if unusable or number == entry_window or distance is not None:
                break
            if kind == 0 and self.taken[bank].all():
                break
            cycles += 1

        if not unusable and entry is not None and number == entry_window:
            self.build_cycles[bank] += cycles
            self.joined += 1
            entry[kind] = (start, count)
            return

        # A full window drops the cell, and a full bank gives up the table
        if distance is None:
            self.build_cycles[bank] += cycles
            if not unusable:
                self.full[bank] = True
                self.failed = True
            return

        # A slot that is taken holds the next entry back one cycle
        self.build_cycles[bank] += cycles + 1
        slot = (home + distance) % BANK_ENTRIES
        self.taken[bank, slot] = True
        self.marks[bank, slot] = self.mark(cell)
        if kind == 0:
            self.inserted += 1
        else:
            self.alone += 1
        self.spilled[bank] |= distance >= WINDOW
        if distance >= 2 * WINDOW:
            self.full[bank] = True
            self.failed = True
        if cell in self.entries:
            return
        entry = [(0, 0), (0, 0)]
        entry[kind] = (start, count)
        self.entries[cell] = entry
        self.distances[cell] = distance

    def sparse(self):
        """Whether fewer than one in sixteen of either list's cells also
        hold points of the other list. A cell is shared when an original
        run completes the entry of a reconstructed cell."""
        shared = SPARSE_SHARE * self.joined
        return self.inserted > shared and self.alone + self.joined > shared

    def lookup_steps(self, cell):
        """Engine cycles of one lookup in order: a slot read with its
        distance from home, a window where it reads none, a reload, or the
        cycle that ends it after a hit. None at all when its home window
        holds no matching slot before a free one, or is full in a bank that
        is not spilled, since the lookup then leaves the head without an
        engine cycle. A full window of a spilled bank sends the lookup on
        to its second window, never further.

        The hit of a read is seen the cycle after it, so a lookup that
        finds its cell makes one more read and ends in the cycle after
        that, without a read, when it had more slots to read. A hit on the
        last read or the one before comes too late to hold back the second
        window, which then reads nothing."""
        bank, home = cell_hash(cell)
        own = self.distances.get(cell)
        steps = []
        for number in range(2):
            reads, distance = self.window(bank, home, number, cell)
            more = number == 0 and distance is None and self.spilled[bank]
            if number == 0 and not reads and not more:
                return bank, steps
            if own in reads and reads.index(own) + 2 < len(reads):
                steps += [("read", read) for read in reads[:reads.index(own) + 2]]
                steps.append(("end", None))
                return bank, steps
            steps += [("read", read) for read in reads] or [("none", None)]
            if not more:
                break
            steps.append(("reload", None))
            if own in reads:
                steps.append(("none", None))
                break
        return bank, steps

    def lookup_cycles(self, cell):
        bank, steps = self.lookup_steps(cell)
        return bank, len(steps)


def bank_schedule(lookups, arrivals=None):
    """Engine cycle at which each lookup of one bank's batch starts, and the
    cycle after the bank's last work. The head takes a lookup a cycle, from
    its arrival on. A lookup without engine cycles leaves the head at once,
    beside the engine's work, but not while the engine reloads a window.
    Any other lookup waits at the head until the engine is free."""
    head = 0
    release = 0
    reloads = set()
    loads = []
    for number, steps in enumerate(lookups):
        if arrivals is not None:
            head = max(head, arrivals[number])
        if not steps:
            while head in reloads:
                head += 1
            loads.append(head)
            head += 1
            continue
        load = max(head, release)
        reloads.update(load + 1 + step for step, (kind, _) in enumerate(steps)
                       if kind == "reload")
        loads.append(load)
        release = load + len(steps)
        head = load + 1
    return loads, max(head, release)


def bank_cycles(lookups, end=True):
    """Cycles of one bank's batch from its first lookup at the head to its
    end marker's engine cycle."""
    return bank_schedule(lookups)[1] + int(end)


def cell_signature(cell):
    """Two tag bits that cells sharing a window seldom share."""
    cx, cy, cz = cell
    return ((cx ^ (cy >> 1) ^ (cz >> 2)) & 1) | (((cy ^ (cz >> 1) ^ (cx >> 2)) & 1) << 1)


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
    return first_unsorted(points) is None


def first_unsorted(points):
    """Index of the first point whose Morton code is below the one before."""
    codes = [arc_model.morton_code(*(int(c) for c in p)) for p in points]
    for index in range(1, len(codes)):
        if codes[index] < codes[index - 1]:
            return index
    return None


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


def issue_walk(low, high):
    """Cells of a region in the order of issue, each with the number of its
    group: groups of 2 x 2 x 2 cells from the low corner, x fastest, and the
    cells of a group with x, then y, then z as the low bits of their
    number."""
    low = [int(c) for c in low]
    high = [int(c) for c in high]
    group = 0
    for gz in range(low[2], high[2] + 1, 2):
        for gy in range(low[1], high[1] + 1, 2):
            for gx in range(low[0], high[0] + 1, 2):
                for number in range(8):
                    cell = (gx + (number & 1), gy + ((number >> 1) & 1), gz + (number >> 2))
                    if all(cell[a] <= high[a] for a in range(3)):
                        yield group, cell
                group += 1


# ----------------------------------------------------------------------
# Search phase
# ----------------------------------------------------------------------
class ScanVotes:
    """The tile's vote counter. A batch that goes on to a scan from the
    block or ring level adds one, a batch that ends exact at either takes
    one off. Once the count reaches its limit it stays there, and every
    batch fetched after that in either search runs as a scan. A limit of
    zero turns the counter off."""

    def __init__(self, limit):
        self.limit = limit
        self.count = 0

    def scan_all(self):
        return self.limit > 0 and self.count >= self.limit

    def escalate(self):
        if self.limit > 0 and not self.scan_all():
            self.count += 1

    def settle(self):
        if self.count > 0 and not self.scan_all():
            self.count -= 1


class SearchPhase:
    """Batches of one search: queries against one candidate list."""

    def __init__(self, kind, queries, candidates, table, shift, lanes,
                 neighbours, first_level, options, votes=None):
        self.kind = kind
        self.forward = kind == 1
        self.queries = queries
        self.candidates = candidates
        self.table = table
        self.shift = shift
        self.lanes = lanes
        self.neighbours = neighbours
        self.options = options
        self.votes = ScanVotes(options["scan_votes"]) if votes is None else votes
        self.first_level = first_level
        if table.failed or len(candidates) <= options["short_list"]:
            self.first_level = LEVEL_SCAN
        if options["sparse_test"] and table.sparse():
            self.first_level = LEVEL_SCAN
        self.batches = 0
        self.widened = 0
        self.scans = 0
        self.short = 0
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

    def small(self, start, count):
        """A range that one group can carry beside others."""
        if count > CANDIDATES:
            return False
        if self.forward:
            return True
        return start // RECON_WORD == (start + count - 1) // RECON_WORD

    def words(self, start, count):
        """Store words of a small range: the reconstructed word, or the
        original words by bank."""
        if not self.forward:
            return {0: start // RECON_WORD}
        return {word % BANKS: word // BANKS
                for word in range(start // 2, (start + count - 1) // 2 + 1)}

    def packed_groups(self, queues):
        """Groups of the range merge when small ranges at the heads of the
        bank queues share a group whose store words do not clash."""
        groups = 0
        while any(queues):
            leader = next(b for b in range(BANKS) if queues[b])
            start, count = queues[leader].pop(0)
            if not self.small(start, count):
                groups += self.stream_groups(start, count)
                continue
            total = count
            words = self.words(start, count)
            for bank in range(leader + 1, BANKS):
                if not queues[bank]:
                    continue
                start, count = queues[bank][0]
                if not self.small(start, count) or total + count > CANDIDATES:
                    continue
                more = self.words(start, count)
                if any(words.get(b, a) != a for b, a in more.items()):
                    continue
                words.update(more)
                total += count
                queues[bank].pop(0)
            groups += 1
        return groups

    def packs(self):
        return self.options["pack"] is True or (self.options["pack"] == "backward"
                                                and not self.forward)

    def merge_cut(self, bank_cells, steps, loads, issue, budget):
        """Cycle, counted from the issue of the batch's first group, at which
        the merge cuts the batch, or None when the batch closes within its
        budget. A range reaches the merge RANGE_STEPS after its lookup's
        last engine cycle, and the merge takes the ready range of the first
        bank, with the small ranges that join it. The batch is cut once the
        count is spent before its close, or when the next range holds more
        points than 16 times the steps of four cycles left."""
        ranges = [[] for _ in range(BANKS)]
        close = 0
        for bank in range(BANKS):
            release = ISSUE_LEAD + issue + 1
            for cell, lookup, load in zip(bank_cells[bank], steps[bank], loads[bank]):
                release = max(release, load + len(lookup))
                entry = self.table.entries.get(cell)
                own = self.table.distances.get(cell)
                if entry and entry[self.kind][1] and ("read", own) in lookup:
                    start, count = entry[self.kind]
                    ranges[bank].append((load + len(lookup) + RANGE_STEPS, start, count))
            close = max(close, release + 1 + RANGE_STEPS)

        time = 0
        while any(ranges):
            ready = [bank for bank in range(BANKS) if ranges[bank] and ranges[bank][0][0] <= time]
            if not ready:
                time = min(queue[0][0] for queue in ranges if queue)
                if time >= budget:
                    return budget
                continue
            _, start, count = ranges[ready[0]].pop(0)
            steps_left = -(-(budget - time) // BUDGET_STEP)
            if count > CANDIDATES * BUDGET_STEP * steps_left:
                return time
            if not self.packs() or not self.small(start, count):
                time += self.stream_groups(start, count)
                continue
            total = count
            words = self.words(start, count)
            for bank in ready[1:]:
                _, start, count = ranges[bank][0]
                if not self.small(start, count) or total + count > CANDIDATES:
                    continue
                more = self.words(start, count)
                if any(words.get(b, a) != a for b, a in more.items()):
                    continue
                words.update(more)
                total += count
                ranges[bank].pop(0)
            time += 1
        close = max(time, close)
        return budget if close > budget else None

    def batch_cost(self, queries, level):
        """Cycles of one batch at one level, whether every result is exact
        and whether the merge cut the batch short."""
        count = len(queries)
        serial = self.collect_steps(count)
        if level == LEVEL_SCAN:
            stream = self.stream_groups(0, len(self.candidates)) + 1
            return max(stream, serial, 2), True, False

        blocks = [query_block(q, self.shift, level) for q in queries]
        low = np.min([b[0] for b in blocks], axis=0)
        high = np.max([b[1] for b in blocks], axis=0)
        box_groups = groups_of(low, high)
        lane_groups = count * (8 if level == LEVEL_RING else 1)
        box = max(box_groups) <= 4 and np.prod(box_groups) <= lane_groups

        # Cells are taken in the order of issue, because that order decides
        # when the merge meets each range and how the bank's ranges pack
        cells = []
        if box:
            issue = int(np.prod(box_groups))
            for group, cell in issue_walk(low, high):
                if any(inside(cell, b) for b in blocks):
                    cells.append((group, cell))
        else:
            issue = 0
            for lane, block in enumerate(blocks):
                for group, cell in issue_walk(*block):
                    if not any(inside(cell, b) for b in blocks[:lane]):
                        cells.append((issue + group, cell))
                issue += int(np.prod(groups_of(*block)))

        # Each bank's lookups, pushed a group a cycle behind the issue's steps
        bank_cells = [[] for _ in range(BANKS)]
        arrivals = [[] for _ in range(BANKS)]
        for group, cell in cells:
            bank = cell_hash(cell)[0]
            bank_cells[bank].append(cell)
            arrivals[bank].append(ISSUE_LEAD + group + 1)
        steps = [[self.table.lookup_steps(cell)[1] for cell in bank_cells[bank]]
                 for bank in range(BANKS)]

        # Batch budget at the merge, the cycles of a scan of the list or 508 if fewer,
        # in steps of four cycles
        budget = BUDGET_STEP * min((len(self.candidates) + 4 * BUDGET_STEP - 1)
                                   // (4 * BUDGET_STEP), BATCH_BUDGET)
        loads = []
        for bank in range(BANKS):
            loads.append(bank_schedule(steps[bank], arrivals[bank])[0])
        cut = self.merge_cut(bank_cells, steps, loads, issue, budget)

        # A cut batch's later lookups take one cycle each and read nothing
        reads = np.zeros(BANKS, dtype=np.int64)
        queues = [[] for _ in range(BANKS)]
        found = []
        for bank in range(BANKS):
            if cut is not None:
                steps[bank] = [[("cut", None)] if lookup and load >= cut else lookup
                               for lookup, load in zip(steps[bank], loads[bank])]
            reads[bank] = bank_cycles(steps[bank], not self.options["end_with_cell"])
            for cell, lookup in zip(bank_cells[bank], steps[bank]):
                entry = self.table.entries.get(cell)
                own = self.table.distances.get(cell)
                if entry and entry[self.kind][1] and ("read", own) in lookup:
                    start, number = entry[self.kind]
                    queues[bank].append((start, number))
                    found.extend(range(start, start + number))

        if cut is not None:
            return (max(min(issue, cut) + self.options["issue_steps"], int(reads.max()), cut + 1,
                        serial), False, True)

        if self.options["pack"] == "backward" and self.forward:
            groups = sum(self.stream_groups(*r) for queue in queues for r in queue)
        elif self.options["pack"]:
            groups = self.packed_groups(queues)
        else:
            groups = sum(self.stream_groups(*r) for queue in queues for r in queue)
        stream = max(1, groups) if self.options["end_in_group"] else groups + 1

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

        return max(issue + self.options["issue_steps"], int(reads.max()), stream,
                   serial), exact, False

    def collect_steps(self, count):
        """Collector cycles of a batch of count queries."""
        return self.options["check_steps"] + count * (BLEND_INTERVAL if self.forward else 1)

    def run(self):
        retired = [0] * max(1, self.options["scan_entries"])
        first = 0
        while first < len(self.queries):
            last = min(first + self.lanes, len(self.queries))
            queries = self.queries[first:last]
            level = LEVEL_SCAN if self.votes.scan_all() else self.first_level
            while True:
                cost, exact, short = self.batch_cost(queries, level)
                self.cycles += cost

                # A scan's last group waits for a result entry, which a batch
                # holds from its last group until it retires
                if level == LEVEL_SCAN and self.options["scan_entries"]:
                    self.cycles = max(self.cycles, retired[0])
                retired = retired[1:] + [max(self.cycles + ENTRY_LATENCY, retired[-1])
                                         + self.collect_steps(len(queries))]
                self.batches += 1
                if level == LEVEL_SCAN:
                    self.scans += 1
                if exact:
                    if level != LEVEL_SCAN:
                        self.votes.settle()
                    break
                self.widened += 1
                self.short += int(short)
                if self.forward:
                    self.cycles += REWIND_CYCLES
                level = LEVEL_SCAN if short else level + 1
                if level == LEVEL_SCAN:
                    self.votes.escalate()
            first = last
        return self.cycles + SEARCH_LATENCY


# ----------------------------------------------------------------------
# Stream bounds
# ----------------------------------------------------------------------
STORE_POINTS = 8


def block_points(table, kind, block):
    """Candidates of one kind in the cells of one block."""
    total = 0
    for cz in range(block[0][2], block[1][2] + 1):
        for cy in range(block[0][1], block[1][1] + 1):
            for cx in range(block[0][0], block[1][0] + 1):
                entry = table.entries.get((cx, cy, cz))
                if entry is not None:
                    total += entry[kind][1]
    return total


class BoundPhase(SearchPhase):
    """A search that pays only for its candidates, with the slice's batches,
    levels and widening. In the shared stream every lane sees the union of
    the batch's cells, four candidates a cycle. In the lane streams each lane
    reads its own query's cells, four candidates a cycle, and the lanes
    together take at most eight points a cycle from the store, which is the
    most that the four original banks or the reconstructed store can give."""

    def __init__(self, *arguments, stream, **keywords):
        super().__init__(*arguments, **keywords)
        self.stream = stream

    def batch_cost(self, queries, level):
        cost, exact, short = super().batch_cost(queries, level)
        if level == LEVEL_SCAN:
            return cost, exact, short
        blocks = [query_block(q, self.shift, level) for q in queries]
        if self.stream == "shared":
            cells = set()
            for block in blocks:
                for cz in range(block[0][2], block[1][2] + 1):
                    for cy in range(block[0][1], block[1][1] + 1):
                        for cx in range(block[0][0], block[1][0] + 1):
                            cells.add((cx, cy, cz))
            union = sum(self.table.entries[c][self.kind][1]
                        for c in cells if c in self.table.entries)
            return max(1, math.ceil(union / CANDIDATES)), exact, short
        own = [block_points(self.table, self.kind, block) for block in blocks]
        lane = max(math.ceil(count / CANDIDATES) for count in own)
        store = math.ceil(sum(own) / STORE_POINTS)
        return max(1, lane, store), exact, short


def bound_study(lanes):
    """Mean phases of the reference tiles when only candidates cost cycles."""
    tiles, shift, _ = workload.reference_workload()
    print("%-14s %5s %6s %8s %7s %6s"
          % ("stream", "lanes", "load", "backward", "forward", "total"))
    for stream in ("shared", "lanes"):
        phase = functools.partial(BoundPhase, stream=stream)
        for number in lanes:
            rows = []
            for recon, orig, _ in tiles:
                result = tile_cycles(recon, orig, shift, number, phase=phase)
                latency = 2 * SEARCH_LATENCY + result["drain"]
                rows.append((result["load"], result["backward"] - SEARCH_LATENCY,
                             result["forward"] - SEARCH_LATENCY,
                             result["total"] - latency))
            load, backward, forward, total = np.mean(rows, axis=0)
            print("%-14s %5d %6.0f %8.0f %7.0f %6.0f"
                  % (stream, number, load, backward, forward, total))
            sys.stdout.flush()


# ----------------------------------------------------------------------
# Ordered search bound
# ----------------------------------------------------------------------
def cell_distance(point, cell, shift):
    """Squared distance from a point to the nearest point of a cell."""
    total = 0
    for axis in range(3):
        low = cell[axis] << shift
        high = low + (1 << shift) - 1
        q = int(point[axis])
        if q < low:
            total += (low - q) ** 2
        elif q > high:
            total += (q - high) ** 2
    return total


def ordered_cells(point, candidates, neighbours, shift):
    """Cells that an exact search must read when it takes cells in order of
    distance and stops at the K-th distance: every cell, empty or not,
    whose nearest point lies within it."""
    difference = candidates - np.asarray(point)
    limit = np.sort((difference * difference).sum(axis=1))[neighbours - 1]
    reach = math.isqrt(int(limit)) + 1
    last = 1023 >> shift
    spans = [range(max(0, (int(c) - reach) >> shift),
                   min(last, (int(c) + reach) >> shift) + 1) for c in point]
    return [(cx, cy, cz) for cz in spans[2] for cy in spans[1] for cx in spans[0]
            if cell_distance(point, (cx, cy, cz), shift) <= limit]


def ordered_phase(queries, candidates, kind, neighbours, table, shift, lanes):
    """Bounds of one search whose lanes read only their ordered cells: the
    candidate streams in batches of LANES queries (four candidates a lane a
    cycle, eight a cycle from the store), and the busiest bank's slot reads
    over the phase, with a lookup for each query's cell or one for all the
    queries in one cell."""
    stream = 0
    own_reads = np.zeros(BANKS, dtype=np.int64)
    shared_reads = np.zeros(BANKS, dtype=np.int64)
    shared = {}
    lookups = 0
    for first in range(0, len(queries), lanes):
        own = []
        for query in queries[first:first + lanes]:
            cells = ordered_cells(query, candidates, neighbours, shift)
            home = tuple(int(c) >> shift for c in query)
            shared.setdefault(home, set()).update(cells)
            count = 0
            for cell in cells:
                bank, reads = table.lookup_cycles(cell)
                own_reads[bank] += reads
                lookups += 1
                entry = table.entries.get(cell)
                if entry is not None:
                    count += entry[kind][1]
            own.append(count)
        lane = max(math.ceil(count / CANDIDATES) for count in own)
        stream += max(1, lane, math.ceil(sum(own) / STORE_POINTS))
    for cells in shared.values():
        for cell in cells:
            bank, reads = table.lookup_cycles(cell)
            shared_reads[bank] += reads
    return (stream, int(own_reads.max()), int(shared_reads.max()),
            lookups / len(queries))


def ordered_study(lanes):
    """Mean bounds of the reference tiles for a search that reads cells in
    order of distance, with the bucket table and the load as built. A phase
    is bounded by the larger of its streams and its busiest bank."""
    tiles, shift, _ = workload.reference_workload()
    print("%5s %5s %5s %6s %6s %6s %6s %6s %6s %6s %6s"
          % ("lanes", "load", "b str", "b own", "b cell", "f str", "f own",
             "f cell", "t own", "t cell", "cells"))
    for number in lanes:
        rows = []
        for recon, orig, _ in tiles:
            table = BucketTable(BUILT["signature"])
            for kind, points in ((0, recon), (1, orig)):
                for cell, start, count in cell_runs(points, shift):
                    table.insert(cell, kind, start, count)
            load = tile_cycles(recon, orig, shift, number)["load"]
            b_stream, b_own, b_cell, b_cells = ordered_phase(
                orig, recon, 0, 1, table, shift, number)
            f_stream, f_own, f_cell, _ = ordered_phase(
                recon, orig, 1, 3, table, shift, number)
            rows.append((load, b_stream, b_own, b_cell, f_stream, f_own, f_cell,
                         load + max(b_stream, b_own) + max(f_stream, f_own),
                         load + max(b_stream, b_cell) + max(f_stream, f_cell),
                         b_cells))
        print("%5d %5.0f %5.0f %6.0f %6.0f %6.0f %6.0f %6.0f %6.0f %6.0f %6.2f"
              % ((number,) + tuple(np.mean(rows, axis=0))))
        sys.stdout.flush()

# Options against the second attempt's slice, one at a time and together
STUDY = (
    ("second attempt",                  {}),
    ("forward from the block level",    {"forward_first": LEVEL_BLOCK}),
    ("backward behind the load",        {"overlap_load": True}),
    ("one issue step",                  {"issue_steps": 1}),
    ("end marker in the last group",    {"end_in_group": True}),
    ("end marker with the last lookup", {"end_with_cell": True}),
    ("packed reconstructed ranges",     {"pack": "backward"}),
    ("packed ranges, both searches",    {"pack": True}),
    ("one signature bit",               {"signature": 1}),
    ("two signature bits",              {"signature": 2}),
    ("built",                           BUILT),
    ("built, collector without steps",  dict(BUILT, check_steps=0)),
    ("built, all of the above",         dict(BUILT, check_steps=0, end_with_cell=True,
                                             pack=True, overlap_load=True, issue_steps=1)),
)


# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------
def build_table(reconstructed, originals, shift, signature=BUILT["signature"]):
    """The tile's bucket table after the load, and each bank's build cycles
    of the reconstructed list. A run over its count field, or the first
    point out of Morton order, makes the table unusable from that run on."""
    table = BucketTable(signature)
    recon_build = None
    for kind, points, limit in ((0, reconstructed, RECON_COUNT_MAX),
                                (1, originals, ORIG_COUNT_MAX)):
        if kind == 1:
            recon_build = table.build_cycles.copy()
        unsorted = first_unsorted(points)
        for cell, start, count in cell_runs(points, shift):
            if count > limit or (unsorted is not None and start + count > unsorted):
                table.failed = True
            table.insert(cell, kind, start, count)
    return table, recon_build


def tile_cycles(reconstructed, originals, shift, lanes, options=None,
                phase=None):
    """Cycles of each phase of one tile and the search figures."""
    options = BUILT if options is None else options
    phase = SearchPhase if phase is None else phase
    recon_count = len(reconstructed)
    orig_count = len(originals)
    table, recon_build = build_table(reconstructed, originals, shift, options["signature"])

    result = {"cells": len(table.entries), "failed": table.failed,
              "distance": max(table.distances.values(), default=0)}
    recon_words = 1 + (recon_count + 1) // 2 + int(recon_count > 0)
    orig_words = (orig_count + 1) // 2 + int(orig_count > 0)
    result["load"] = max(recon_words + orig_words, int(table.build_cycles.max()))

    # One vote count runs through both searches
    votes = ScanVotes(options["scan_votes"])
    backward = phase(0, originals, reconstructed, table, shift, lanes,
                     1, LEVEL_BLOCK, options, votes=votes)
    result["backward"] = backward.run() if recon_count and orig_count else 0

    # Behind the load, the original list's table build shares the banks
    if options["overlap_load"] and result["backward"]:
        orig_build = int((table.build_cycles - recon_build).max())
        overlapped = max(recon_words, int(recon_build.max()))
        result["backward"] = max(result["load"] - overlapped,
                                 result["backward"] + orig_build)
        result["load"] = overlapped

    forward = phase(1, reconstructed, originals, table, shift, lanes,
                    min(3, orig_count), options["forward_first"], options, votes=votes)
    result["forward"] = forward.run() if recon_count else 0
    result["drain"] = BLEND_LATENCY + OUTPUT_LATENCY
    result["total"] = (result["load"] + result["backward"] + result["forward"]
                       + result["drain"])
    for name, phase in (("backward", backward), ("forward", forward)):
        result[name + "_batches"] = phase.batches
        result[name + "_widened"] = phase.widened
        result[name + "_scans"] = phase.scans
        result[name + "_short"] = phase.short
    result["votes"] = votes.count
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


def study(lanes):
    tiles, shift, _ = workload.reference_workload()
    print("%-34s %s" % ("option", " ".join("%8s" % ("lanes %d" % n) for n in lanes)))
    for name, overrides in STUDY:
        options = dict(BASELINE, **overrides)
        totals = []
        for number in lanes:
            runs = [tile_cycles(r, o, shift, number, options)["total"] for r, o, _ in tiles]
            totals.append(sum(runs) / len(runs))
        print("%-34s %s" % (name, " ".join("%8.0f" % t for t in totals)))
        sys.stdout.flush()


def tile_distances(seed):
    """Largest distance of a cell from its home slot in the table of the
    generator's tile of one seed, at cell shift 2, and whether the table
    gave way."""
    reconstructed, originals, _ = workload.surface_tile(np.random.default_rng(seed))
    table, _ = build_table(reconstructed, originals, 2)
    return seed, max(table.distances.values(), default=0), table.failed


def distance_sweep(first, last, jobs):
    """Tiles of the generator's seeds first to last by the largest distance
    of a cell from its home slot. Placement is that of the slice, so a tile
    whose table gave way at 32 slots shows the distance of the cell that
    made it do so."""
    seeds = range(first, last + 1)
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            tiles = pool.map(tile_distances, seeds, chunksize=50)
    else:
        tiles = [tile_distances(seed) for seed in seeds]

    print("Seeds %d to %d, %d tiles, cell shift 2" % (first, last, len(tiles)))
    print("%-8s %6s  %s" % ("largest", "tiles", "seeds"))
    near = sum(1 for _, distance, _ in tiles if distance < WINDOW)
    print("%-8s %6d" % ("0 to %d" % (WINDOW - 1), near))
    largest = max(distance for _, distance, _ in tiles)
    for distance in range(WINDOW, largest + 1):
        found = [seed for seed, reach, _ in tiles if reach == distance]
        listed = " ".join(map(str, found)) if len(found) <= 8 else ""
        print(("%-8d %6d  %s" % (distance, len(found), listed)).rstrip())

    given_up = [str(seed) for seed, _, failed in tiles if failed]
    print("tiles with a cell %d or more slots from home: %d" % (WINDOW, len(tiles) - near))
    print(" ".join(["tiles whose table gave way: %d" % len(given_up)] + given_up))
    print("largest distance: %d" % largest)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3, 4])
    parser.add_argument("--tiles", type=int, default=None,
                        help="only the first N workloads")
    parser.add_argument("--bound", action="store_true",
                        help="mean phases when only the candidate streams cost cycles")
    parser.add_argument("--ordered", action="store_true",
                        help="mean phases of a search that reads cells in order of distance")
    parser.add_argument("--study", action="store_true",
                        help="mean totals of the reference tiles for each option")
    parser.add_argument("--distances", type=int, nargs=2, metavar=("FIRST", "LAST"),
                        help="largest distance from home of the generator's tiles of these seeds")
    parser.add_argument("--jobs", type=int, default=1,
                        help="processes for --distances")
    arguments = parser.parse_args()

    if arguments.distances:
        distance_sweep(*arguments.distances, arguments.jobs)
        return

    if arguments.study:
        study(arguments.lanes)
        return

    if arguments.bound:
        bound_study(arguments.lanes)
        return

    if arguments.ordered:
        ordered_study(arguments.lanes)
        return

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
