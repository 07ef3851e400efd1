=======================================
duboisia-arc slice micro-architecture
=======================================

A slice (arc_slice) takes one tile at a time from the top, runs the backward and forward
searches exactly over the whole tile, accumulates and blends, and returns the tile's output
packet. Its ports, words, handshake and reset are those of the interface specification,
sections 1.2 and 7. The accumulator and blend units are described in the accumulator and
blend units document. This document describes the rest of the slice as built in rtl/slice.

1 Units
=======

The slice's modules are listed below. Every module except slice_ctrl, the load port
registers and the result port registers runs on the slice's gated clock.

==============  ==================================================================
Module          Function
==============  ==================================================================
arc_slice       port registers, root clock gate, wiring, tile status word
slice_ctrl      reset register, root gate enable, ld_ready and st_idle
load_fifo       eight load words between the port register and the stores
cand_store      tile load, point stores, batch queue, range streamer, broadcast
bucket_sched    tile phases, query fetch, lookup issue, range merge, four banks
bucket_bank     one bucket table bank with its taken flags and engine
cell_hash       bank, home slot and tag of a cell
query_block     cells that a query searches at a block or ring level
query_lane      four distance units, sort of the four new keys, best-three loop
dist_unit       three-stage squared distance
key_less        tree comparator of two 34-bit keys
best3           running best three of one lane
result_collect  bound test, retry and rewind, accumulator updates, blend input
result_drain    parked result words in index order, then the tile status word
result_port     two-word result buffer and the registered result handshake
==============  ==================================================================

2 Phases
========

2.1 Load
--------

The header word sets R, O, the cell shift, the weights and the sequence number, and starts
the accumulator clear. The reconstructed points follow, eight coordinates to a word of the
reconstructed store, then the original points, one load word to a word of the original
store. Original word w holds points 2w and 2w + 1 and lives in bank w mod 4 at address
w / 4. While the points load, each list is checked for Morton order, and a record is made for
every point that starts a cell and for the end of each list. The records build the bucket
table (section 3) as the tile loads. The load takes one cycle a word, plus one cycle at the
end of each list, and holds ld_ready low only when the bank queues are full.

2.2 Backward search
-------------------

The backward search starts when the load and the table build are done and the accumulator
clear has finished. Each original point finds its nearest reconstructed point, and its color
is sent to acc_update with that point's index. The updates may come in any order, because the
accumulation clamps rather than wraps. The phase ends when every batch has retired and
acc_update reports upd_idle.

2.3 Forward search and blend
----------------------------

Each reconstructed point finds its K = min(3, O) nearest original points. The results go to
blend_out in index order, driven from the collector's head entry through read selects
(section 6). blend_out reads the point's accumulator entry, blends, and writes the point
result word back into that entry, which the tile never reads again. result_drain reads the
written entries in index order and passes the words to result_port whenever its buffer has
room, so results can leave while the forward search still runs and the search never waits
for res_ready. The tile status word follows the last point result word with res_last, once
blend_out is empty and every written entry has been read.

3 Bucket table
==============

The bucket table holds the cells of both lists of a tile, one entry a cell, in four banks of
sram_sp_256x64. A cell has the edge 2^cell_shift, and its coordinates are the point's
coordinates shifted right by cell_shift. Its bank is given by the parities of (x xor z) and
(y xor z), so that the eight cells of any 2x2x2 group fall two to a bank. Its home slot is
an XOR matrix over u[7:1], v[7:1] and z of the cell, with u = x xor z and v = y xor z. The
rows of the matrix are listed below, bit 0 first.

=====  ========
Bit    Row
=====  ========
0      0x038DD4
1      0x1335EC
2      0x123E89
3      0x37E84C
4      0x3A686B
5      0x005644
6      0x1FFC81
7      0x348F01
=====  ========

A row's bits select key bits, key = {z[7:0], v[7:1], u[7:1]}, and the home bit is their
parity. A cell lives in the first free slot at or after its home, counting round the 256
slots of its bank. Flops mark the taken slots of each bank and keep one signature bit for
each taken slot, the parity of the cell's x[0], y[1] and z[2]. The entry is laid out below.

=========  ==============  =====================================
Bits       Field           Meaning
=========  ==============  =====================================
[23:0]     tag             cell z, y and x, eight bits each
[32:24]    recon_start     first reconstructed point of the cell
[41:33]    recon_count     reconstructed points in the cell
[52:42]    orig_start      first original point of the cell
[63:53]    orig_count      original points in the cell
=========  ==============  =====================================

Because each list is in Morton order and a cell's edge is a power of two, the points of a
cell are contiguous in each list. A reconstructed run takes a free slot. An original run
reads every taken slot from its home and either completes the entry of its cell, keeping the
reconstructed fields, or takes a free slot with the reconstructed fields zero. Each bank's
engine does this work from a work queue of seven entries, so the four banks build in
parallel. An entry that takes a slot holds the next queue entry back for one cycle, so that
the next entry's window sees the new slot.

The engine sees the flops of 16 slots at a time, a window that starts at the cell's home.
A run that finds no free slot in its window goes on to the next window, which takes the
engine one cycle to load besides that window's own reads and write, and the queue entry
behind it waits. A reconstructed run stops at once when an AND of the bank's 256 taken
flags shows no slot free. An original run goes on until it meets its cell's entry, a free
slot or the end of its sixteenth window, whose last slot lies just before its home. Once the
table is unusable (below), in any bank, a run that finds its window full ends there and an
original run reads no slot, so that the rest of the load is not held up.

A bank is marked spilled once some cell takes a slot in its second window. A lookup reads
the taken slots of its window whose signature bit matches, one a cycle, up to the first free
slot. In a spilled bank a lookup whose first window has no free slot reads its second window
too, and never a third, because a cell farther from its home makes the table unusable. A
lookup that reads its own cell's entry reads no further slot and walks no further. The tag
compare sees the entry the cycle after the read, so one more slot may be read. A lookup at
the head of the work queue whose window shows no matching taken slot before a free slot, or
a full window in a bank that is not spilled, reads nothing and leaves the head at once,
beside the engine's work, without an engine cycle.

The table is unusable for the tile, and every batch of both searches is a full scan, when one
of the following holds: a cell finds every slot of its bank taken, a cell takes a slot 32 or
more slots from its home, a run holds more than 511 reconstructed or 2,047 original points,
or a list is not in Morton order. The last case also sets the unsorted flag of the status
word. A sorted tile whose runs fit their fields therefore uses the table whenever no cell
lies 32 or more slots from its home. In the generator's tiles of seeds 0 to 7,999 no cell
lies more than 24 slots from its home, so every such tile uses the table (run model-2).

While the table is built, each bank reports the cells that it writes: a reconstructed cell,
an original cell that completes the entry of a reconstructed cell (a shared cell), and an
original cell that takes a slot of its own. The scheduler keeps two signed counts, the cells
of each list less sixteen times the shared cells, each held at or above minus the most cells
that its list can have, which cannot change its sign at the end. The table is sparse when
both counts end above zero, that is, when fewer than one in sixteen of the cells of either
list hold points of the other list. Every batch of a sparse tile is then a scan, since its
searches would fail at the block and ring levels. In the eight reference tiles at cell shift 2
every original cell is shared, and in the generator's tiles of seeds 0 to 299 at least 9.8%
of the original cells are shared even at cell shift 1. Two lists drawn uniformly over the
tile share no cell.

4 Search
========

4.1 Batches and levels
----------------------

A batch is LANES consecutive queries, one to a lane. All lanes see the same candidates, four
a cycle, and each keeps its own best three. A batch searches one of three levels, listed
below.

=====  ========  =============================================================
Level  Name      Cells searched for each query
=====  ========  =============================================================
0      block     the query's cell and its neighbour on the nearer side of each axis
1      ring      the 3 x 3 x 3 cells around the query's cell
2      scan      the whole candidate list
=====  ========  =============================================================

A backward batch starts at the block level and a forward batch at the ring level. Cells
beyond the tile's edge are cut off. The cells of a batch are the union of its queries'
blocks, each looked up once. They are walked in 2x2x2 groups, one group a cycle, either over
the bounding box of the batch's blocks or block by block, whichever takes fewer groups.

4.2 Exact bound
---------------

A result is exact when the K-th nearest candidate found lies closer than any point outside
the query's block can. For each side of the block that does not meet the tile's edge, the
margin is the distance in tile units from the query to the first coordinate beyond that side.
With m the least margin, the result is exact when d_K < (m + 1)^2, or when every side meets
the tile's edge. Fewer than K candidates is not exact. A scan is always exact. Ties and order
follow the keys of section 5, so an exact result equals the reference model's.

4.3 Widening
------------

A batch that fails the bound runs again one level wider. A backward batch is fetched again
ahead of new batches, and later batches go on, because the accumulation does not depend on
order. A forward batch must keep its results in index order, so a failed forward batch
rewinds the query pointer to itself, and every later forward batch in flight is dropped and
fetched again. An epoch bit in each batch tells the collector which batches a rewind has
dropped.

A batch at the block or ring level has a budget B of the cycles of a scan of the candidate
list, kept in steps of four cycles: B = 4 min(ceil(N/16), 127) for a list of N points, 508
cycles for 2,048 originals and 128 for 512 reconstructed points. The range merge counts the
cycles from the issue of the batch's first group to the batch's close, a step every four.
It cuts the batch when the count reaches B and the batch does not close in that cycle, and
when the next range that it would pass holds more than 16 points for each step left. A cut closes
the batch with an end marker and marks it short in a flag kept for its slot. The issue of
the batch's cells ends at once, the batch's lookups still queued in the banks take one
cycle each and read nothing, and its ranges still queued are dropped up to its end marker
in each bank. The collector fails a short batch whatever its distances, and the batch runs
again as a scan. The count waits while the ranges of an earlier cut are still being
dropped, and while a scan's last group waits for a result entry (section 6). It also waits,
in a slice with eight batches issued ahead of the merge, until the issue is on a later
batch, which a lone batch never meets. In the first reference tile and the four reach
tiles no batch used more than 60 cycles backward or 74 forward, and in two dense tiles of
512 and 2,048 points in a box of 40 units at cell shift 3 no forward batch used more than
211, so none was cut. A budget of 127 cycles cut these dense tiles' batches, and the cuts,
counted as escalations, turned the rest of each tile to scans and made it 3.3 times slower.

Some searches skip the table levels. Every batch is fetched as a scan when the table is
unusable or sparse (section 3) and when the search's candidate list holds at most 128
points, whose scan takes at most 32 cycles, so that a tile without originals never meets a
budget of zero. A two-bit count, cleared at the tile's start, rises when a batch goes on to
a scan from the block or ring level and falls when a batch ends exact at either. Once it
reaches three it stays there, and every later fetch of the tile, in both searches, is a
scan. In a probe of the first reference tile and five reach tiles the count stayed at zero.

The range merge serves first an active bank whose work queue holds back the issue, and
otherwise the first active bank, so that the bank with most lookups is not served last.

A batch alone in the slice takes at most B + 24 cycles at each block or ring level that it
runs, from its fetch to its retirement, and ceil(N/4) + 32 + L cycles at its scan, with N
for the length of the candidate list and L for LANES. A level's fixed cycles are the fetch
and the queries' arrival in the batch queue (six), the close and the last candidate group
(one), the lanes (nine), and the bound test and retirement (five for a failed batch, four
and L for an exact one), and the scan adds six cycles of issue, bank and merge before its
stream. A backward batch runs the block, ring and scan levels at most, and a forward batch
the ring and scan levels. With full lists (R = 512, O = 2,048) the bound is listed below, 0.9 times a scan of the
original points backward and 2.1 times forward.
The bound case of the unit testbench holds a lone forward and a lone backward batch, each cut
at the ring level, to these figures at every level, and they take 1,066 and 400 cycles with
three lanes (run slice-tb-10). On the RTL of 22b5853, whose budget was at most 127 cycles,
the largest lone batch of 30 earlier directed tiles took 691 cycles forward and 351
backward with three lanes (run bound-4).

=====  ========  =======
LANES  Backward  Forward
=====  ========  =======
1      465       1,077
2      466       1,078
3      467       1,079
4      468       1,080
=====  ========  =======

4.4 Candidate path
------------------

Without queueing, a cell reaches the distance units' input registers in nine cycles: bank
choice and push into the bank's work queue, head register with the cell's home slot, engine
register with the cell's window, bank read, tag compare into the head of the range queue,
range merge, stream group, point read, and alignment into the broadcast registers. The
queue holds tags only, and the home slot is hashed again from the tag as the head fills.
Each bank engine reads only those taken slots between the cell's home and the first free
slot whose signature bit equals the cell's, one a cycle, and passes a range for the slot
whose tag matches. A lookup that matches no slot in its window takes one cycle and reads
nothing. Each further window that a lookup reads (section 3) adds one cycle besides its
reads. A bank
takes new work while its work queue holds at most three entries, and its engine runs while
its range queue, head included, holds at most two ranges.

The merge passes one item a cycle from the heads of the four banks' range queues, which are
registers. Each head carries a flag, set as the range enters the queue, that the range holds
at most four points of one eight-point word. When the first bank's range is such a
reconstructed range, the ranges of later banks that lie in the same word join it while the
four slots allow, and the item carries the low three bits of each slot's point. Other ranges
pass alone. The streamer reads four consecutive points of a range a cycle. An original range
may start at any point, because four points always lie in three consecutive words, which are
in three different banks. A reconstructed range also ends a group at the end of an eight-point word.
An item closes its batch when every bank has either shown its end marker or has its end
marker right behind the range taken, and the last group then carries the batch's end in every
lane. The end markers that were still queued are dropped when they reach the head. A batch
whose last range left before every end marker was in view closes with one empty group.

Up to eight batches are in flight from fetch to retire. Their queries wait in the batch
queue of cand_store, which the lanes, the lookup issue and the collector read by slot.

5 Query lanes
=============

A candidate's key is {invalid, d, index}: one bit that is set for a masked slot, the 22-bit
squared distance and the 11-bit point index. Comparing keys as unsigned numbers gives the
order of the interface specification, section 6.1, and masked slots lose to every point.

Each lane has four dist_unit instances of three stages: absolute differences, squares, sum.
The candidates' flags and indexes wait beside the distance units in one delay of cand_store
that all lanes share. As the four new keys form, all six pairs are compared, and the next
register holds the keys with the six outcomes. The stage after ranks each key by the keys
ahead of it and keeps the first three in order. The best-three update is a one-cycle loop.
Because both the held list and the new list are sorted, it compares new key j with held key
i only where i + j is less than three, six compares in key_less trees, and takes each merged
entry from at most four candidates; a held key wins a tie. The first group of a batch
replaces the held list, and that choice is made after the compares. After the batch's end
marker the lane presents its best three for one cycle.

The lanes keep no candidate colors or indexes in their sort register. The shared delay holds
the indexes one stage longer and the colors two stages longer. The top register takes each
key's index from the delay as it loads and keeps the key's slot, by which best3 takes the
color. A masked slot's key in the top register therefore carries the slot's index rather
than ones, which changes no order among points, and no later step reads it. The indexes
travel from the streamer as a first point and three low bits a slot and are formed whole one
stage before the lanes compare them.

6 Results
=========

result_collect handles the batches in flight in batch order, but keeps the lane results of
only two of them, in two entries. The scheduler counts the batches from their last candidate
group to their retirement, and a scan's last group waits in cand_store until fewer than two
are counted, so a scan always finds an entry. Scans of a short list end faster than their
results leave, and a lost scan would be fetched again with every later forward batch. A
batch at the block or ring level does not wait, because waiting there cost more time in the
reference tiles than the rare loss. A batch whose results arrive while both entries are
taken is marked lost. When it reaches the head it runs again at its own level, through the
same retry and rewind as a batch that failed its bound, so the results are those of a
collector with an entry for every batch and only the time differs. The bound test of the head batch
takes four registered steps: the margin of each axis, the least margin of each query, the
K-th distance of each lane less part of the margin's square, and the compare with the rest
of the square. An exact batch gives one result a cycle, lanes in order, driven from the head
entry and the batch queue through read selects without an output register. A backward batch
gives an update of acc_update with the nearest index and the query's color, and a forward
batch a forward result with the query's coordinates and index and the three distances and
colors. A batch that fails is dropped and retried or rewound (section 4.3). A batch of an old
epoch is dropped without a test.

The result words are parked in the accumulator banks. Point i's entry is read by blend_out for
point i's blend and by nothing else in the tile, so blend_out writes point i's word into entry
i through the banks' write port as the word leaves its last stage. The clear sweep and the
backward updates have ended before the first forward result, and the next tile's clear comes
only after the status word, so the write port is free. result_drain reads the parked entries
through the banks' read port in the cycles that blend_out's reads leave free, and only entries
written on an earlier edge, because a read on the edge of the write returns the old contents.
Its read data pass through the register that takes every accumulator read before they reach
result_port. acc_update asserts that no parked word meets a clear or an update, that blend_out
never reads an entry that has been written with a word, and that no drain read meets the write
of its own entry. The accumulator and blend units document gives the timing of both paths.

7 Handshake, clock and reset
============================

The load port registers, the result port registers and slice_ctrl run on core_clk ahead of
the root gate. A load word is captured on the free clock and written into load_fifo on the
next gated edge. ld_ready is high when load_fifo holds at most three words besides the word
in the port register, because the word at the pin, the word of the cycle in which ld_ready is
seen, and three more after ready falls can all arrive. result_port keeps two words and sends
one only if res_ready was high two or three cycles earlier, as its registered copies show,
which meets the rule of the interface specification, section 7.2. result_drain counts each
word from its read until result_port sends it, and reads only while fewer than two words are
counted, so result_port never meets a third word and needs no ready.

The root gate (clock_gate) is enabled while rst_n is low, for 16 cycles after the slice's
reset register rises, while a tile is held and while a load word is in the port register. A
tile is held from its first load word until its status word leaves the slice. The next tile's
header, whose pulse starts the accumulator clear, is taken only after the status word has
passed to result_port, which result_drain does after it has read every parked word. The gate's
test enable is test_mode or scan_en. st_idle is high when no tile is held, ld_ready is high
and the result buffer is empty. scan_out is tied to zero, because the chains are stitched in
the layout.

8 Throughput
============

The cycles of one reference tile (the first of the reference workload, cell shift 2) are
listed below for each value of LANES. They come from the slice's unit testbench on the RTL of
8ec2281 (run slice-tb-5), built by tb/unit/run_slice.sh and run with +case=workload +trace,
from the first load word to res_last with no gaps or stalls. The phases are counted from the
trace's phase changes, and the total also holds the status word and the last result word's
read from its entry. The record of the cycle model gives the model's figures for every
workload tile and for each option that was measured.

=====  ======  ========  =======  ======
LANES  Load    Backward  Forward  Total
=====  ======  ========  =======  ======
1      1,297   13,914    9,754    24,997
2      1,297   8,799     6,973    17,101
3      1,297   7,190     5,604    14,123
4      1,297   6,563     4,825    12,717
=====  ======  ========  =======  ======

In some tiles of the workload's generator a cell finds the 16 slots from its home taken and
lies farther away (section 3), up to 24 slots in the seeds 0 to 7,999. The reach case of the
unit testbench sends four of them, the tiles of seeds 1026, 1054, 6537 and 7655, and fails a
tile above the ceiling listed beside them, about 1.25 times the first reference tile's total
before the lookups stopped at their own cell. Their cycles from the same run are listed below.

=====  ==========  ==========  ==========  ==========  =======
LANES  Seed 1026   Seed 1054   Seed 6537   Seed 7655   Ceiling
=====  ==========  ==========  ==========  ==========  =======
1      26,303      26,660      30,922      28,242      33,000
2      18,133      18,380      22,332      20,026      23,000
3      15,203      15,156      18,824      17,098      19,000
4      13,451      13,674      16,820      15,288      17,000
=====  ==========  ==========  ==========  ==========  =======

Seed 6537 is the slowest of the 124 such tiles among seeds 0 to 7,999, which take 13,530 to
18,824 cycles with three lanes and 12,194 to 16,820 with four, and seeds 0 to 199 take 13,052
to 16,482 with three lanes, every result exact (run slice-tb-6, tb/unit/sweep_slice.py).

The spread case sends 512 reconstructed points drawn evenly over the tile, with 400
originals and without, a table of 912 and 512 cells. The first tile's table is unusable, so
it is searched by scan throughout. The second has no backward queries and runs its forward
search as scans of the empty list. The testbench fails a tile above the time that it took
when a cell beyond its first window made the table unusable. Their cycles (run slice-tb-9,
on the RTL of 22b5853) are listed below.

=====  ===============  ==============  ===================  ==================
LANES  400 originals    Ceiling         Without originals    Ceiling
=====  ===============  ==============  ===================  ==================
1      103,275          103,437         4,471                8,124
2      52,077           52,239          2,681                7,290
3      35,129           35,291          2,088                6,994
4      26,483           26,645          1,915                6,816
=====  ===============  ==============  ===================  ==================

The sparse_twin case sends a tile of 512 reconstructed and 50 original points, each drawn
uniformly over the tile (numpy default_rng(11050)), and before it its twin, the same tile
with two neighbouring reconstructed points swapped, whose list is out of Morton order and is
searched wholly by scan. The testbench fails the sorted tile when it takes more than 2% over
its twin. The no_originals case sends four tiles without originals, of 512, 129, 200 and 300
reconstructed points, and fails a tile above the time that it took on 8b95018, before the
table walked past its first window (run slice-tb-7). Their cycles in run slice-tb-9 are
listed below.

=====  ======  ======  ======  ======  ======  ======
LANES  Twin    Sorted  R 512   R 129   R 200   R 300
=====  ======  ======  ======  ======  ======  ======
1      13,533  13,546  4,497   1,215   1,799   2,645
2      7,007   7,021   2,707   767     1,101   1,597
3      4,879   4,892   2,113   616     872     1,248
4      3,811   3,824   1,941   575     803     1,149
=====  ======  ======  ======  ======  ======  ======

The sorted tile's table is sparse, so both its searches are scans from the first batch, and
it takes 13 or 14 cycles more than its twin. On 8b95018 the
tiles without originals took 8,439, 1,864, 2,820 and 4,226 cycles with one lane and 7,385,
1,464, 2,260 and 3,396 with three. Their forward scans now wait for a result entry instead
of being lost and fetched again. CI runs the testbench with three lanes and these two cases
with one and four lanes as well.

With three lanes a tile takes about 14,100 cycles against the specification's 6,000, so the
throughput target is not met. A backward batch costs about ten cycles, set in turn by
the stream, the bank reads and the collector's bound test of four steps a batch. A forward
batch at the ring level streams about 93 original points for three queries, which takes at
least 24 cycles at four candidates a cycle.
