========================================
Slice cycle model on the reference tiles
========================================

The cycle model counts the cycles of one tile in arc_slice as built, phase by phase, for
LANES from 1 to 4. It was run from the repository root with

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
takes 34,105 cycles on average, against the requirements' figure of about 15,000.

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
