========================================
Slice cycle model on the reference tiles
========================================

The cycle model counts the cycles of one tile in arc_slice, phase by phase, for LANES from 1
to 4. Sections 1 to 3 record the slice of the second attempt, whose options the model keeps
as its baseline, section 4 the third attempt, which the model now follows by default, and
section 5 the changes made for placed timing and the register share. Sections 6 and 7 bound
what any change of the overheads or the search order could reach, and section 8 models a
fourth micro-architecture that was not built. The slice cycle model was run from the
repository root with

    python3 model/slice_cycles.py

on the eight tiles of the reference workload, written by model/workload.py at its host cell
shift of 2, and on the six plane tiles of the same file (originals on a 2-unit grid,
reconstructed points on a 4-unit grid, in a plane normal to x, y or z, at cell sizes 4
and 8). Every tile fits the bucket table, and no batch fell back to a full scan.

1 Results
=========

The model's figures for the reference workload are summarised below, as the mean over the
eight tiles and the range of their totals. Widened batches are the backward batches that
failed the block bound and ran again at the ring level. No forward batch widened, because the
forward search starts at the ring level.

=====  =====  ========  =======  ======  ===============  =========  =======
LANES  Load   Backward  Forward  Total   Total range      Backward   Widened
                                                          batches
=====  =====  ========  =======  ======  ===============  =========  =======
1      1,283  20,768    12,018   34,105  29,504 - 40,409  2,146      98
2      1,283  14,242    8,269    23,830  20,766 - 27,768  1,117      93
3      1,283  11,858    6,642    19,820  17,039 - 23,162  774        91
4      1,283  10,487    5,639    17,445  15,056 - 20,403  601        89
=====  =====  ========  =======  ======  ===============  =========  =======

The plane tiles with three lanes are listed below. Their batches never widened.

===============  =====  ========  =======  ======
Tile             Cells  Backward  Forward  Total
===============  =====  ========  =======  ======
plane x, cell 4  512    9,037     6,217    16,573
plane y, cell 4  512    10,197    5,796    17,312
plane z, cell 4  512    7,342     4,681    13,342
plane x, cell 8  144    5,704     6,851    13,874
plane y, cell 8  144    5,635     6,851    13,805
plane z, cell 8  144    5,635     6,851    13,805
===============  =====  ========  =======  ======

2 Against the RTL
=================

The slice's unit testbench, built for each LANES by tb/unit/run_slice.sh, was run on the
first reference tile with no gaps or stalls (plusargs +case=workload +trace). Its totals,
from the first load word to res_last, are listed below and lie within 3% of the model.

=====  ======  ======
LANES  Model   RTL
=====  ======  ======
1      33,311  32,387
2      23,510  23,291
3      19,392  19,501
4      17,163  17,427
=====  ======  ======

3 Against the targets
=====================

With three lanes the slice takes 17,039 to 23,162 cycles a reference tile, so the
specification's limit of 6,000 cycles is missed by a factor of about 3.3. With one lane it
takes 34,105 cycles on average, against the specification's figure of about 15,000.

Both searches are limited by the candidate stream, one range a cycle through the range
merge. At cell shift 2 the reference tiles hold one reconstructed point a cell, so a backward
batch of three queries streams about nine one-point ranges, and about one batch in eight
fails the block bound and runs again over 27 cells. A forward batch searches the 3 x 3 x 3
cells around each of its three queries and streams about 33 groups. The load of 1,283 cycles
does not overlap the backward search, because the table is complete only once the originals
have loaded.

The miss is not met by tuning. It needs either more candidates a cycle to each lane, or lanes
that do not share one candidate stream, or a backward search that takes several queries a
lane against one candidate a cycle. That is a change of the micro-architecture and goes back
through design review before the RTL follows it.

4 Third attempt
===============

4.1 Options measured
--------------------

Each option was added to the cycle model and measured alone against the second attempt's
slice, on the eight reference tiles. The mean totals below were printed by

    python3 model/slice_cycles.py --study

and the model's sources hold every option. A signature bit is a tag bit kept in flops for
each taken bucket slot, so that a lookup reads only the slots whose bit matches the cell's.
The last two rows add, to the slice as built, a collector whose bound test overlaps the
previous batch, and then every option together.

==================================  =======  =======  =======  =======
Option                              LANES 1  LANES 2  LANES 3  LANES 4
==================================  =======  =======  =======  =======
second attempt                      34,105   23,830   19,820   17,445
forward from the block level        33,266   25,691   22,504   20,548
backward behind the load            33,702   23,427   19,416   17,042
one issue step                      34,105   23,830   19,820   17,444
end marker in the last group        33,385   23,463   19,585   17,261
end marker with the last lookup     32,543   22,988   19,212   16,965
packed reconstructed ranges         33,261   23,347   19,455   17,142
packed ranges, both searches        33,134   23,271   19,404   17,104
one signature bit                   27,717   19,512   16,239   14,325
two signature bits                  26,670   18,896   15,756   13,932
built                               25,069   17,707   14,758   13,040
built, collector without steps      25,069   17,494   14,584   12,916
built, all of the above             21,581   15,583   13,143   11,668
==================================  =======  =======  =======  =======

The bank reads limited most batches, so the signature bit gave the largest gain for its
risk. It changes one unit, costs 256 flops a bank, and leaves the table, the search and the
bound as they were. Packing small reconstructed ranges and closing a batch with its last
range then shortened the stream, which the signature had made the limit. Starting the
forward search at the block level loses, because about half of its batches fail the bound
and rewind. Overlapping the load gains about 400 cycles only, because the original list's
table build then shares the banks with the lookups. Two signature bits would gain another
500 cycles for another 1,024 flops, which the register share does not allow.

4.2 Result
----------

The slice as built takes the signature bit, packed reconstructed ranges and the batch's end
in its last group. The slice's unit testbench was run on the first reference tile for each
LANES, as in section 2. Its totals and the model's lie within 4% of each other.

=====  ======  ======  ===========
LANES  Model   RTL     RTL before
=====  ======  ======  ===========
1      24,970  25,874  32,387
2      17,832  18,094  23,291
3      14,724  15,056  19,501
4      13,126  13,516  17,427
=====  ======  ======  ===========

The plane tiles with three lanes are listed below, from the model's default run
(python3 model/slice_cycles.py), against section 1.

===============  =======  ======
Tile             Before   After
===============  =======  ======
plane x, cell 4  16,573   10,972
plane y, cell 4  17,312   11,878
plane z, cell 4  13,342   9,924
plane x, cell 8  13,874   13,309
plane y, cell 8  13,805   13,309
plane z, cell 8  13,805   13,313
===============  =======  ======

With three lanes the slice still takes about 15,000 cycles against the specification's 6,000,
and with one lane about 25,000 against the specification's figure of about 15,000. Even with
every measured option the model gives 13,143 cycles. A backward batch streams about nine
reconstructed points for three queries and about one in eight runs again over 27 cells, and a
forward batch at the ring level streams about 93 original points for three queries. Both
searches are therefore limited by the one candidate stream that every lane shares, and
meeting the limit needs lanes that do not share one stream or more candidates a cycle, which
is a change of the micro-architecture for design review.

4.3 Registers and timing
------------------------

The slice was synthesized with the synthesis script of tools/ at the default LANES of 3,
before and after this attempt, with ideal clocks. The run before is arc_slice-2 (commit
85794aa). The run after took the RTL of 7e29fc7 before this record landed at 8b090f3, and has
no row in the run table. Run arc_slice-3 synthesized the same RTL at f1cba3d and gave 82,337
cells, 17,158 registers and -447.3 ps. The search units are bucket_sched with its banks,
cand_store, the lanes and arc_slice's own registers. The other units changed between the two
runs, so only the search units' figures compare.

==========================  ========  =======
Figure                      Before    After
==========================  ========  =======
Cells of the slice          85,053    84,324
Registers of the slice      21,742    17,158
Registers of search units   11,754    12,219
Worst slack of the slice    -554 ps   -469 ps
==========================  ========  =======

Sharing the candidate delay among the lanes and sizing the batch queue by LANES removed
about 1,300 registers, and the signature bits, the head and engine registers of the banks
and the packed indexes added about 1,800. The search units therefore stay about 1,200
registers over their share of 11,000. The bank engine's window, the order check of the load
and the issue's box plan no longer lead the list. The worst search paths left are the
lanes' best three of two pairs (-469 ps), the range merge's packing (-407 ps) and the bank
range queue's pop from the merge (-406 ps), so the timing is not met.

5 Placed timing and registers
=============================

5.1 Cycles
----------

The search units were restructured so that they meet the core clock at placement and keep
within their share of the scan plan's registers. One of these changes moves cycles: each
bank's work queue holds seven entries instead of eight, and takes new work while it holds at
most three. The slice's unit testbench was run on the first reference tile for each LANES, as
in section 2, at commit 38d77ba. Its totals are listed below against section 4.2.

=====  ======  ======  ======
LANES  Before  After   Change
=====  ======  ======  ======
1      25,874  26,058  +0.7%
2      18,094  18,262  +0.9%
3      15,056  15,236  +1.2%
4      13,516  13,650  +1.0%
=====  ======  ======  ======

The top-level testbench's workload run gives FIGURE tile_cycles 29,688 at commit 38d77ba,
against 29,444 before. A work queue of six entries was also measured and gave 15,648 cycles
with three lanes, 3.9% more than before, so seven entries were kept. The model costs a batch
by its issue, bank reads, stream and results and does not follow the depth of the bank
queues, so its figures stay as in section 4.2. With three lanes it gives 14,724 cycles
against the RTL's 15,236, 3.4% fewer.

5.2 Registers and timing
------------------------

Two runs of make slice-place on eight threads are compared below. The run before takes the
search units of commit 46400eb into the tree of commit 38d77ba, so that both runs share the
other units, the constraints and the flow. The run after is commit 38d77ba. Slack is setup
slack at SS with ideal clocks after the placement's timing repair, from the placed report.

===============================  =========  =========
Figure                           Before     After
===============================  =========  =========
Registers of the slice           17,208     15,929
Registers of search units        12,219     10,940
Cells after placement            91,888     87,876
SLVT share after placement       15.1%      18.8%
Worst slack after placement      -33.9 ps   +16.1 ps
Total negative slack             -813.6 ps  0 ps
Worst slack of synthesis         -242.1 ps  -188.8 ps
===============================  =========  =========

Before, 73 of the 93 failing endpoints lay in the search units. The worst were the bank
range queue's read pointer through the merge (-33.9 ps), the issue's box plan (-29.7 ps), the
distance units' squares (-25.6 ps), the merge's packed indexes (-19.5 ps), the issue's group
cells (-17.9 ps) and the best-three loop (-15.4 ps). After, the least slack in the search
units is +16.1 ps on the distance units' squares, +22.2 ps on the bank window and +26.0 ps
on the issue's group cells.

The paths were shortened as follows:

- The lanes compare all six pairs of their new keys before the sort register, and best3
  merges its two sorted lists with six compares.
- Each bank's range queue has a head register with a flag for small ranges, and the merge
  decides its joins for every possible pick at once, from the heads' counts.
- The box plan tests each span on its upper and lower bits and reads the box's size from a
  table, and the issue walk keeps the group's lowest cell and its region's corner in
  registers.
- The streamer keeps its position and the points left in registers, and the load finds cell
  runs by masking coordinates rather than shifting them.

The registers were removed as follows: the bank's home slot is hashed again as its head fills
instead of being queued (256), the work queues hold seven entries (about 200), the lanes take
their candidates' colors and their sort stage's indexes from the shared delay (about 380),
the streamer passes a first point and three low bits a slot (about 120), the bank's compare
stage takes the scan range from the tile's counts (92), the issue registers only a group's
lowest cell (168) and the blocks of the lanes that exist (48), and the lanes read the query
from the broadcast register (90).

Both runs are single placements, and a change elsewhere in the slice moves every path by
some tens of picoseconds, so the margin of 16 ps is small. The synthesis figures are
estimates with ideal clocks and wires by fan-out.


6 Stream bounds
===============

To see whether any change to the overheads could meet the limit, the model was run with a
search whose batches cost only their candidates. The batches, levels, exact bound and
widening stay as built, and every issue, bank read, packing, result and latency cycle is left
out. Two streams were taken. In the shared stream, as built, every lane of a batch sees the
union of the batch's cells, four candidates a cycle. In the lane streams each lane reads only
its own query's cells, four candidates a cycle, and the lanes together take at most eight
points a cycle, the most that the four original banks (two points a word) or the
reconstructed store (eight points a word) can give. The means over the eight reference tiles
below were printed by

    python3 model/slice_cycles.py --bound --lanes 1 3 4

on the model of commit 34bf557 with the bound study added.

=============  =====  =====  ========  =======  ======
Stream         LANES  Load   Backward  Forward  Total
=============  =====  =====  ========  =======  ======
shared         1      1,283  4,065     7,026    12,374
shared         3      1,283  2,262     3,980    7,525
shared         4      1,283  1,987     3,386    6,656
lanes          1      1,283  4,065     7,026    12,374
lanes          3      1,283  2,281     3,493    7,057
lanes          4      1,283  2,261     3,473    7,017
=============  =====  =====  ========  =======  ======

With three lanes, neither stream comes within 6,000 cycles even with no overhead at all, and
the lane streams are held by the stores' eight points a cycle. The one-lane bound of 12,374
cycles lies close to the specification's figure of about 15,000. The limit therefore needs a
search that reads fewer candidates than the block and ring levels at the reference cell size,
or more store bandwidth than the specification's memories give, and neither can be reached by
tuning the slice as built. The load was not overlapped in this study, and the section 4.1
study measured about 400 cycles for that overlap.


7 Ordered search bound
======================

Section 6 left open whether a search that reads fewer candidates could meet the limit with
the specification's memories. The model was given a search that takes cells in order of
distance and stops at each query's K-th distance, so that it reads exactly the cells, empty
or not, whose nearest point lies within that distance. Its candidates stream as in the lane
streams of section 6, four a lane a cycle and eight a cycle from the store, in batches of
LANES queries. Its lookups cost the bucket table's slot reads as built (signature bit
included), and a phase is bounded by the larger of its streams and its busiest bank over
the whole phase, so that no batch waits for another. Two lookup schemes were taken: a
lookup for each query, and one lookup of a cell for all the queries whose own cell is the
same. The means over the eight reference tiles below were printed by

    python3 model/slice_cycles.py --ordered --lanes 1 3 4

on the model of commit 61dca1f, which added the study.

=====  =====  ==============  ==============  ==============  ==============  ==============
LANES  Load   Backward        Backward        Forward         Total, lookup   Total, lookup
              streams         busiest bank    streams         a query         a cell
=====  =====  ==============  ==============  ==============  ==============  ==============
1      1,283  2,929           4,969 / 2,370   1,894           8,145           6,119
3      1,283  1,336           4,969 / 2,370   981             7,391           4,792
4      1,283  1,232           4,969 / 2,370   917             7,390           4,792
=====  =====  ==============  ==============  ==============  ==============  ==============

The busiest bank is given for a lookup a query and a lookup a cell. The forward search's
busiest bank takes 1,138 cycles in both schemes, since every cell holds about one
reconstructed point, and it bounds the forward phase with three and four lanes. A backward
query reads 5.1 cells in order, against 8 at the block level, and its candidates stream in
1,336 cycles with three lanes, but its 10,500 lookups a tile take 4,969 cycles in the busiest
bank. With a lookup a query the tile therefore needs at least 7,391 cycles, above the limit
with no overhead at all. Only with the lookups shared among the originals of one cell does
the bound fall to 4,792 cycles, which leaves 1,208 cycles, 25% of the bound, for every issue,
pipeline, bound check and result cycle. The slice as built takes about twice the bound of
section 6. The model gives it 14,758 cycles on average over the eight reference tiles
(section 4.1), 2.09 times the lane streams' mean of 7,057, and the RTL took 15,236 cycles on
the first reference tile alone (section 5.1). A fourth micro-architecture that could meet the
limit would therefore need cell-ordered reads, lookups shared by the queries of a cell,
enough queries in flight to hide each order step's round trip of about 30 cycles, and
overheads several times smaller than the slice's. That is a new design of bucket_sched,
cand_store and the lanes, for design review. Section 8 models a new design whose lanes run
jobs of their own over the block and ring levels, with shared caches in place of ordered
reads.


8 Fourth attempt, cell jobs
===========================

8.1 Micro-architecture
----------------------

Sections 6 and 7 showed that the slice as built cannot reach the limit, because every lane
sees one shared stream and the backward search waits for the load. A fourth
micro-architecture was therefore modelled, in which each lane runs jobs of its own. It was
not built. Its model is model/cell_jobs.py, which reuses the bucket table, the blocks and the
exact bound of the slice cycle model and arbitrates every shared memory cycle by cycle. The
micro-architecture is as follows.

- The backward search starts once the reconstructed list has loaded, its entries are built
  and the accumulator clear has ended, about 270 cycles into a full tile, and runs beside the
  original load. The build keeps priority on the bucket banks, and the load waits while a
  bank holds more than three build entries.
- A backward job holds up to four originals of one cell, one in each distance unit of a lane.
  It reads its queries from the original banks, in a cycle in which the load writes none of
  their banks. Two cycles later its walker starts to look up the union of the queries'
  blocks. The reconstructed points of those cells enter the lane one a cycle, or two or four a
  cycle from one word when the job holds two queries or one.
- A forward job reads its point from the reconstructed store and looks up the point's block.
  The originals enter the lane up to four a cycle, one word from each bank that no other lane
  takes in that cycle, the lanes taking turns at priority.
- A lane holds three jobs: one streaming and two being read or walked. A stream step never
  mixes two jobs, and it takes at most two looked-up cells a cycle from the walk queue.
- The lanes share a cache of 64 bucket entries, replaced oldest first, into which each walker
  makes two lookups a cycle and looks up to 16 cells ahead of its stream. A miss takes a
  cache slot and waits at its bank behind the build, each bank taking one new miss a cycle
  and holding at most seven. A second miss on a cell in flight waits for the first.
- The lanes share a cache of eight reconstructed words, filled from the store at one word a
  cycle, in which a word in flight holds its slot.
- Both caches are emptied at each tile's header and while rst_n is low, and the entry cache
  again when the forward search starts, since entries taken during the load lack the original
  ranges.
- A query that fails the bound runs again at the ring level, ahead of new jobs, keeping its
  result and walking only the cells it has not yet seen. A query that fails the ring runs a
  full scan from an empty result, so that no point counts twice.
- As in the slice as built, a table that overflows, a run over a count field or a list out of
  Morton order makes every search that reads that list's entries a full scan. The backward
  search knows this for the reconstructed list before it starts, and the forward search for
  both lists.
- The accumulators take one backward update a cycle, as built, and write it four cycles
  later. Forward results wait in a window of 24 and enter the blend in index order, one every
  two cycles.

The latencies taken are 2 cycles for a cache hit, 5 cycles beside the slot reads for a bank
lookup (push, head, engine, tag compare and entry register), 2 cycles for a store read and
12 cycles from a job's last candidate to the bound test's outcome (alignment, three distance
stages, pair compare, rank, best three, present and four bound steps). The model runs one
tile at a time from empty caches, and it covers tiles with both lists non-empty.

8.2 Results
-----------

The means over the eight reference tiles are listed below, from the model of this section
at commit 378a9c8, which carries the corrections of section 8.5, printed by

    python3 model/cell_jobs.py

The forward column counts from the end of the backward search to the last result word.

=====  =====  ==============  ============  ===========  ======  =============  ============
LANES  Load   Backward start  Backward end  Forward and  Total   Total range    Tiles over
                                            drain                               6,000
=====  =====  ==============  ============  ===========  ======  =============  ============
1      1,295  272             7,603         6,424        14,028  13,712-14,363  8
2      1,295  272             4,158         3,917        8,076   7,859-8,298    8
3      1,295  272             3,054         3,187        6,241   6,032-6,489    8
4      1,295  272             2,646         2,920        5,566   5,417-5,815    0
=====  =====  ==============  ============  ===========  ======  =============  ============

With three lanes every reference tile takes more than 6,000 cycles, by 0.5% to 8.2%. With one
lane the model gives 14,028 cycles against the specification's figure of about 15,000. The
model's accumulator queue has no bound. It holds at most 16 updates on the reference tiles
with three lanes, but 149 with four, so the four-lane figures would grow behind a queue of 24
with back-pressure. The plane tiles with three lanes take 3,641 to 3,917 cycles at a cell
edge of 4 and 6,852 to 7,253 at a cell edge of 8, where every forward block holds about 27
originals.

Each setting below was changed alone, with three lanes, on the eight reference tiles, as
printed by python3 model/cell_jobs.py --study --lanes 3.

================================================  ======  =======
Setting                                           Mean    Largest
================================================  ======  =======
As in section 8.1                                 6,241   6,489
Backward search behind the load                   7,024   7,188
Retries walk every cell of the ring               6,985   7,332
One reconstructed point a cycle a lane            6,322   6,522
Two jobs a lane                                   6,489   6,779
One lookup a walker a cycle                       6,978   7,139
32 cached entries                                 6,503   6,891
Four cached reconstructed words                   6,770   6,931
Walkers eight cells ahead                         7,009   7,404
Lookups without limit                             5,975   6,154
================================================  ======  =======

Overlapping the load is worth about 780 cycles and keeping a retry's result about 740. Every
cheaper size of the caches, walkers or job queues costs 80 to 770 cycles, and even lookups
without any limit leave three tiles over 6,000. The forward search is held by the original
banks. Its block words and the retries' new ring words total about 8,770 a tile, which the
four banks give in at least 2,190 cycles, so the forward phase of about 3,190 cycles runs the
banks about 69% of the time.

8.3 Cost
--------

The registers that the micro-architecture adds to the search units are estimated below, with
three lanes.

================================================================  =========
Structure                                                         Registers
================================================================  =========
Entry cache, 64 entries of tag, the phase's range and valid       3,010
Misses in flight, up to 30 cells with their lookup state          780
Word cache, eight words of 256 bits with tags and order           2,130
Walk queues, 16 cells a lane                                      1,200
Backward queries, three jobs of four a lane                       2,340
Update queue, 24 entries (16 used on the reference tiles)         840
Retry queue with the results kept                                 1,440
Batch queue, range queues and issue of the slice as built         -2,240
Total added                                                       9,500
================================================================  =========

The slice holds 15,929 flops at placement (section 5.2) in 8 scan chains of at most 2,000 flops
each (specification, section 7.3). With the added registers it would need 13 chains, and the
search units would overrun their share of about 11,000 registers by more than 80%. The six
lookup ports of the entry cache each compare 64 tags and the cells in flight and select a
47-bit entry, about 62,000 two-input gates by a plain count. With the flops, that is roughly
6,500 um2 of cells beyond the 13,135 um2 that fill the slice's core to 62% (run arc_slice-4),
in an outline that was fixed at the RTL freeze, so the core would start above 90%.

8.4 Outcome
-----------

The fourth micro-architecture cuts the slice's cycles to 6,241 in the model, against 14,758
for the slice as built, both means over the eight reference tiles, but misses the limit on
every reference tile with three lanes, and it reaches that figure only with caches and queues
that fit neither the slice's scan chains nor its outline. It was therefore not built, and the
limit stays missed after three built micro-architectures and this modelled one.

Against the first estimate of the specification, section 5, the causes are the widening and
the stream. The estimate gives a forward batch about 10.5 cycles, which matches the union of
three blocks (41 originals a batch of three, four a cycle), but 21% of the forward queries
fail the block's bound, so about half of the batches of three would run again. The slice as
built therefore starts its forward batches at the ring level, with about 93 originals a
batch. The estimate gives a backward batch about 3.7 cycles, while the union of three blocks
holds 13.9 cells with 9.3 reconstructed points, which the stream passes about one cell a
cycle because each cell's range holds one point. With lanes of their own, as in this section,
the original banks bound the forward search at about 2,190 cycles and the lanes' stream
steps bound the backward search at about 1,670, beside the 270 cycles of the reconstructed
load. The limit therefore leaves about 1,870 cycles for every lookup, latency, conflict and
idle lane of a tile, where the model of this section spends about 2,110.

8.5 Review
----------

The micro-architecture was reviewed in the same way as the specification, against the
requirements and the specification only, and the model was checked against section 8.1 line by
line. The review's findings are in the design review table, section 5. The check of the model
found the following, and each was corrected in the model before the figures above were taken.
The figures first recorded at commit 0da8d28 were a mean of 5,952 cycles with three lanes and
6,243 at most, two tiles over 6,000.

- A job's lookups started in the cycle in which its queries were read, and a forward job's
  point was never read. The walk now starts two cycles after the read.
- A bank lookup gave its entry one cycle sooner than the slice's own stages allow.
- The stream took any number of looked-up cells a cycle from its walk queue, and one stream
  step could carry the end of one job and the start of the next.
- The result latency left out the alignment and the present stage.
- The accumulators took any number of backward updates a cycle, where the slice as built takes
  one.
- The banks' miss queues had no bound, misses in flight held no cache slot, and the cache was
  replaced by least recent use with up to six hits a cycle.
- A failed table, an overflowing run and a list out of Morton order were not looked at, so
  the model could take wrong results as exact.
- A retry whose ring had no new cell stopped the model, and the drain left out the three
  cycles of the parked result word.

With three jobs a lane, which the review asked for to hide the query read, the corrections
raised the mean from 5,952 to 6,241 cycles.

9 Table over the whole bank
===========================

The model follows the bucket table as the slice builds it from commit e5c2e9f on
(duboisia-arc slice micro-architecture, sections 3 and 4.3). A cell takes the first free
slot of its bank, window by window. A lookup goes on past a full window only in a bank where
some cell lies beyond its own first window, up to its sixteenth window, and a batch's
lookups in a bank stop at the cycles of a scan of its list or 127 if fewer, after which the
batch runs again as a scan.
The model also looks cells up in the order in which the slice issues them, 2x2x2 groups from
the low corner, where before it took them cell by cell. A Verilator bench of one bucket_bank
of b6a9d4b against the model, outside the repository, made 54,614 checks of cycles a work
item, cells found, short batches by slot and the full and spilled flags over 14 list lengths,
with no mismatch (run model-1). With the spilled test taken out of a copy of the model it
found 54 mismatches. That bank still ended a lookup or merge when no slot of the bank was
free, which commit e5c2e9f replaced by the end of the sixteenth window, and the bench was not
run again on the bank of e5c2e9f. Inserts placed up to three windows away, merges beyond the first window,
lookups cut after a read, after a reload and before their own slot, and a full bank were all
reached. A merge that takes the last free slot was not.

No reference or plane tile places a cell beyond its first window (the farthest lies 10 slots
from its home), and no batch reaches its budget, so only the new lookup order moves the figures of
section 4, by at most 19 cycles. The changed figures are listed below for LANES 1 to 4 (run
model-1). Every other figure of this record is unchanged.

=====================================  =================================  =================================
Figure                                 Before                             After
=====================================  =================================  =================================
4.1 packed reconstructed ranges        33,261 / 23,347 / 19,455 / 17,142  33,261 / 23,345 / 19,453 / 17,141
4.1 packed ranges, both searches       33,134 / 23,271 / 19,404 / 17,104  33,133 / 23,269 / 19,400 / 17,099
4.1 built                              25,069 / 17,707 / 14,758 / 13,040  25,068 / 17,702 / 14,755 / 13,033
4.1 built, collector without steps     25,069 / 17,494 / 14,584 / 12,916  25,068 / 17,490 / 14,579 / 12,908
4.1 built, all of the above            21,581 / 15,583 / 13,143 / 11,668  21,578 / 15,574 / 13,126 / 11,649
4.2 model, reference tile 0            24,970 / 17,832 / 14,724 / 13,126  24,971 / 17,822 / 14,719 / 13,108
=====================================  =================================  =================================

On 700 tiles of the workload's generator (seeds 1000 to 1299 and 5000 to 5399, cell shift 2,
three lanes), the previous rule left the table of six tiles unusable (seeds 1026, 1054,
1064, 1134, 1172 and 5279), each of which then took 177,209 cycles in the model. With the
table as built no table fails, no batch is cut short, and a tile takes 12,801 to 19,667
cycles, 14,872 at the median. Seeds 1026 and 1054 take 17,532 and 17,713 cycles, against
17,877 and 18,150 in the slice's unit testbench (run slice-tb-3). The farthest cell lies 21
slots from its home, and six tiles have a cell 16 or more slots from its home.

A tile without original points has a forward budget of zero, so nearly every forward batch
is cut and runs again as a scan, which in the slice as built costs one lookup cycle and a
rewind a batch. The first reference tile without its originals takes 9,722 forward cycles
in the model against 4,068 before.
