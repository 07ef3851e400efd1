===================================================
Sparse tables, the batch budget and scans that wait
===================================================

After the crowded-table change of commit 8ec2281 (Crowded and sparse bucket tables) three
faults were left at the slice's ports. A batch alone could take 1,376 cycles backward and
1,764 forward with three lanes. A sparse tile whose table held took longer than its own
whole-tile scan. A tile without originals took up to a third longer with one lane than on
8b95018. The same layout also read 135 of 500 slack pairs apart against 44 before. This
record gives the causes, the change of commit 22b5853, the new way of measuring the slack
correlation, and the layout and sign-off that followed.

1 Causes
========

The tile of numpy default_rng(11050), 512 reconstructed and 50 original points drawn
uniformly over the tile, took 5,393 cycles with three lanes on a2c180d, against 4,879 for its
twin, the same tile with two neighbouring reconstructed points swapped, which is out of
Morton order and searched wholly by scan. A trace of the unit testbench showed the backward
phase 501 cycles longer, with the candidate stream idle: the first eight backward batches ran
the block level and then the ring level before any of them went on to a scan, and the vote
count reached three only after the third ring failure, when most of the tile's 17 backward
batches had been fetched. A trial that also counted block failures as votes turned the
first reference tile to scans (137,309 cycles), and still left the sparse tile 236 cycles
over its twin.

Each bank counted only its own lookups against the budget, the issue waits for the fullest
work queue, and neither the issue nor the candidate stream was counted, so the bound summed
four banks and two full streams: 89 + 37L + ceil(R/4) + 5B + floor((R + 48L)/4) +
floor((R + 162L)/4) cycles backward.

A tile without originals runs its forward batches as scans of an empty list. With one lane
they end faster than the collector takes their results, a batch that finds both result
entries taken is lost, and a lost forward batch rewinds every later forward batch. The tile
of default_rng(11000) with 512 points took 9,597 cycles against 8,439 on 8b95018.

2 Change
========

Commit 22b5853 makes three changes in the bucket scheduler, the banks and the candidate store.

- Sparse test. The banks report every cell that the build writes, and the scheduler counts
  each list's cells less sixteen times the shared cells. When both counts end above zero,
  every batch of the tile is a scan. Every original cell of the eight reference tiles is
  shared at cell shift 2, and two uniform lists share none.
- One budget a batch. The per-bank lookup budget gives way to one budget at the range merge,
  min(ceil(N/4), 127) cycles from the issue of the batch's first group to its close. A batch
  that uses it up, or whose next range would stream longer than what is left, is closed with
  an end marker and marked short. Its issue ends, its queued lookups take a cycle each, its
  queued ranges are dropped, and it runs again as a scan.
- Scans wait for an entry. A scan's last candidate group waits in cand_store until fewer than
  two batches are counted between a last group and retirement. A trial that made every batch
  wait made the first reference tile 2.5% slower with three lanes (14,483 cycles) and 10%
  with one (27,593), so batches at the block and ring levels still go on and may be lost.

The slice has 15,997 flops in chains of 1,999 and 2,000 (the per-bank counters gave up 28,
the sparse counts, the budget and the entry count took 35). The planted fault
full_table_ignored was regenerated against the new context.

3 Runs
======

The tiles were timed from the first load word to res_last, each sent alone after reset, by
the unit testbench (runs slice-tb-7 on 8b95018, slice-tb-8 on a2c180d and slice-tb-9 on
22b5853 with the testbench of 48b7823). The table below lists them with three lanes.

==============================  ========  ========  ========
Tile                            8b95018   a2c180d   22b5853
==============================  ========  ========  ========
Sparse, 50 originals            4,892     5,393     4,892
Its twin, out of order          4,891     4,879     4,879
No originals, R = 512           7,385     4,153     2,113
No originals, R = 129           1,464     1,120     616
No originals, R = 200           2,260     1,664     872
No originals, R = 300           3,396     2,424     1,248
First reference tile            15,239    14,123    14,123
Seed 6537                       not run   18,824    18,825
==============================  ========  ========  ========

With one lane the tiles without originals now take 4,497, 1,215, 1,799 and 2,645 cycles
against 8,439, 1,864, 2,820 and 4,226 on 8b95018, and the sparse tile 13,546 against its
twin's 13,533. The first reference tile and the reach tiles of seeds 1026, 1054, 6537 and
7655 take the same cycles as on a2c180d at one, three and four lanes, within one cycle, and
no batch of theirs is cut: the most budget that a batch used was 60 cycles backward and 74
forward with three lanes.

The bound case holds a lone forward batch and a lone backward batch, each cut at its ring
level, to B + 24 cycles at each table level and ceil(N/4) + 32 + L at the scan. With three
lanes they take 683 cycles against 698 and 395 against 465. The thirty directed tiles kept from
runs bound-1 to bound-3 ran exact on 22b5853 at LANES 1 to 4, and their largest lone batch
took 691 cycles forward and 351 backward with three lanes (run bound-4). With the cut
disabled in a scratch copy of the RTL the forward ring level took 449 cycles and the bound
case failed.

The cycle model follows the change (f0f96fc). Against the RTL it lies within -6.7% to +3.8%
on the tiles above at one, three and four lanes, where the unchanged model had been 43% to
64% low on the tiles without originals (run model-3).

4 Slack correlation
===================

The correlation took the wires off the final DEF and routed the final placement globally
again. Refitting the router's crowding factors on arc_slice-16, alone or together with
arc_slice-15, moved its count by four pairs at most (136 and 132 against 135), and the same
script read 42 on arc_slice-15. A stage-by-stage comparison of the pairs apart found three
nets of bank 3's read-port chain on about 35 of them and the ld_data port nets on 52: the
fresh global route detoured them or moved them to lower layers, and a global route of the
clock-tree database with the route stage's settings did not.

The measurement now reads the guides of the ECO stage's last global route, written from its
database, after checking that the final DEF has the same netlist (36f0998). The guides read
back give the same slacks as the route that wrote them. On arc_slice-16 this reads 69 of 500
pairs apart, up to 62.8 ps, +7.2 ps on average. The estimate is pessimistic in every pair
left; 26 end at the ld_data ports, where the estimate puts the port's launch clock 15 ps
later than extraction and the delay cells' nets 0.9 fF higher. On the signed-off slice of
arc_slice-18 the same measurement reads 87 of 500 apart, up to 39.1 ps (run measure-11), and on
arc_slice-17 it read 90 (run measure-10). The target of 44 is missed.

=====================  ==================  ==========  ==========
Slice                  Estimate            Apart       Largest
=====================  ==================  ==========  ==========
arc_slice-16           fresh global route  135         55.5 ps
arc_slice-16           ECO stage's guides  69          62.8 ps
arc_slice-17           ECO stage's guides  90          39.4 ps
arc_slice-18           ECO stage's guides  87          39.1 ps
=====================  ==================  ==========  ==========

5 Layout and sign-off
=====================

The slice of 22b5853 was laid out as run arc_slice-17 (final DEF e10235bc8112, flow +12.5 ps
of setup and +13.3 ps of hold), 275.1 x 126.6 um against 274.6 x 126.4 um before, so the top
was laid out again (arc_top-24, 72d420bc0a99) and its bump map written again. The slice's
whole sign-off run on arc_slice-17 read SIGNOFF OPEN with 27 checks passed, but its bench
figure bench_parallel_first_cycles read 97,906 cycles against 29,816 before. The parallel run
sends four copies of a dense tile, 512 and 2,048 points in a box of 40 units at cell shift 3,
whose forward ring levels stream up to 211 cycles of candidates. The budget of at most 127
cycles cut them, the cuts counted as escalations to a scan, and the vote count turned the rest
of each tile to scans. Commit 97a9523 makes the budget the cycles of a scan of the list, at
most 508, kept in seven bits of steps of four cycles, and two such tiles take 29,531 and
29,101 cycles again with three lanes. No other tile of section 3 changed by a cycle.

The slice of 97a9523 is arc_slice-18 (final DEF 597ec77ce70f, 15,999 flops in chains of 1,999
and 2,000, flow +14.8 ps of setup and +14.2 ps of hold). The first top on it, arc_top-25,
failed its layout checks on electrical: four pins of one net read up to 0.362 ns of slew
against 0.32 ns in both modes. The net is driven by an INVx1 under the test ports' constants,
and the layout tool's timer, holding scan_en and test_mode at 0, gave it no slew at all, so
no repair touched it. Commit fa1f65f lifts the two constants for the route stage's repair of
limits, and arc_top-26 (final DEF 08b971281a01) passes 13 of 13 electrical items.

The slice's whole sign-off run on arc_slice-18, started at 97a9523, reads SIGNOFF OPEN with 27
checks passed, faults (10 of 10) and ir (0.33% on VDD and VSS) among them. Setup is +17.8 ps,
hold +13.0 ps, power 109.78 mW, and bench_parallel_first_cycles 29,816 again. Mutants (25 of
30 over all modules, 16 of 20 in control) and goals are open. CI run ci-15 on a0ee47d passed
all 23 steps in 29.4 minutes and rebuilt both final DEFs and netlists unchanged.

6 Open and weak
===============

The following stay open or were found weak.

- The batch bound is 467 cycles backward and 1,079 forward with three lanes and full lists,
  0.9 and 2.1 scans of the original points, not about one scan forward. A budget of 127
  cycles kept the forward bound at 1.4 scans but made dense tiles at a cell edge of 8 3.3
  times slower, and a budget between the two was not tried on tiles at larger cell edges.
- The slack correlation reads 87 of 500 apart on the signed-off slice. The pairs left on
  arc_slice-18 were not analysed; those of arc_slice-16 pointed at the port nets' clock and
  delay cells.
- The top fails the sign-off's drc on 22 markers of M4.S.2 (section 5): a signal wire on M4 36
  nm from the M4 pad of a VIA45 of the slice's supply grid, at 141.83 to 141.87 um from the
  slice's left edge. The router counted no violation, and the slice's own drc passed in the
  windows that it drew. It was found at the end of this build and is not mended.
- The slice's new control survivor, the retry queue's base loaded with 0 at reset, changes a
  register that is read only after a retry writes it, so no test can catch it. The slice
  catches 16 of 20 control mutants against 17 before.
- The bound case's backward batch is cut about 20 cycles before its ring level would end by
  itself, so a change that stopped that cut might pass unseen.
- The sparse test could in principle turn a tile with few shared cells but a useful table to
  scans. Every original cell of the eight reference tiles is shared at cell shift 2, and at
  least 9.8% of them in the generator's seeds 0 to 299 at cell shift 1; other shapes were not
  probed.
- Batches at the block and ring levels can still be lost when both result entries are taken.
- The cycle model plays a batch's merge alone, so the budget's pauses are not modelled, and
  it has not been checked against the RTL on a tile whose batches are cut.
