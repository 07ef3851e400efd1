=====================================
Crowded and sparse bucket tables
=====================================

After the table was opened to the whole bank (Bucket table over the whole bank), two kinds of
tile were still slow. Reference tiles with a long run of taken slots in a bank took up to 1.6
times their ceiling, and sparse tiles whose table fitted but was nearly full took up to nine
times as long as a scan of the whole tile. This record gives the causes, the change of commit
8ec2281 and the runs on it, the layout and sign-off that followed, and what is still open.

1 Causes
========

The generator's tile of seed 6537 (R = 512, O = 2,048, cell shift 2) has runs of 29 and 27
taken slots in banks 0 and 2 and a cell 23 slots from its home. On the RTL of 41edddb it took
24,855 cycles with three lanes against a ceiling of 19,000, 40,312 with one and 22,088 with
four. In a spilled bank a lookup went on to the next window while its window had no free
slot, even after it had found its cell, and every lookup of an empty cell took an engine
cycle, though most read nothing. Counters in a scratch copy of the unit testbench, on a first
version of the change that only stopped the walks, still showed the banks busy with lookups
for 11,400 to 15,500 of the tile's cycles with three lanes, 8,400 to 11,200 of them reading
slots. The range merge served the first active bank, so banks 2
and 3, which held the longest runs, waited longest for the merge, and the issue waits for the
fullest work queue.

A tile of 512 reconstructed and 400 original points drawn evenly over the tile has 912 cells,
210 to 244 in a bank. Its table fitted, so every batch ran at the block level, the ring level
and then as a scan, and its lookups walked long runs window by window. The lookup budget was
spent at each level before the scan, a forward batch cut short rewound every later forward
batch in flight, and a tile without originals had a forward budget of zero, so every forward
batch was cut at once.

2 Change
========

Commit 8ec2281 changes bucket_bank, bucket_sched and result_collect (duboisia-arc slice
micro-architecture, sections 3 and 4.3):

- A lookup that reads its own cell clears its pending reads the next cycle and walks no
  further. The hit is registered before it stops the walk, so that the table's read data
  reach no engine control.
- A lookup at the head of the work queue whose window shows no matching taken slot before a
  free one leaves the head beside the engine's work, without an engine cycle.
- A lookup goes on only to its second window, in a spilled bank. A cell placed 32 or more
  slots from its home makes the table unusable, and the load then stops walking and reading
  in every bank.
- A search of at most 128 points runs as scans, and the rest of a tile does once its batches
  have gone on to a scan three times more often than they ended exact (a two-bit count).
- The merge serves first an active bank whose work queue holds back the issue.

The slice grows by 6 flops to 15,990, in chains of 1,998 and 1,999. Each step was measured on
the unit testbench in a scratch copy. With three lanes, seed 6537 took 20,461 cycles with the
first two changes, 19,827 once a hit cleared the pending reads at once, 19,381 with the head
skip and 18,825 with the merge's order. Three random hash matrices of full rank, counted by
the reads of every lookup of 60 generator tiles outside the seeds above, gave 2.5 to 10% more
reads than the current one, so the hash was kept.

3 Runs
======

Tile times, in cycles from the first load word to res_last, on the unit testbench (run
slice-tb-5 on the RTL of 8ec2281 with the testbench of 2234f95), against the RTL of 41edddb,
are listed below. The spread tiles are those of the unit testbench's spread case; on the
RTL of 8b95018, before the table was opened, they took 35,291 and 6,994 cycles.

============================  =======  ========  ========  ========  ========
Tile                          Lanes    41edddb   8ec2281   Ceiling   Check
============================  =======  ========  ========  ========  ========
Seed 6537                     3        24,854    18,824    19,000    pass
Seed 6537                     4        22,088    16,820    17,000    pass
Seed 6537                     1        40,312    30,922    33,000    pass
Seed 7655                     3        22,048    17,098    19,000    pass
Seed 6537, top                3        25,123    19,094    21,000    pass
Seed 7655, top                3        24,603    18,574    21,000    pass
Spread, 400 originals         3        231,163   35,129    35,291    pass
Spread, no originals          3        40,184    4,128     6,994     pass
Spread, no originals          1        53,904    9,572     8,124     miss
First reference tile          3        15,239    14,123
============================  =======  ========  ========  ========  ========

The top's figures come from the top's bench, workload run, in the simulator the sign-off
uses, outside the sign-off. Over LANES 1 to 4 the spread tiles' longest batches took up to
3,146 cycles backward and 11,512 forward on 41edddb, against the bound of 1,376 and 1,764
with three lanes, and 1,038 and 811 with three lanes on 8ec2281. Run slice-tb-6 (tb/unit/sweep_slice.py) sent the 124 generator tiles among seeds 0 to
7,999 with a cell 16 or more slots from its home: 13,530 to 18,824 cycles with three lanes,
12,194 to 16,820 with four, every result exact, none over its ceiling. The cycle model
(run model-2) finds no cell farther than 24 slots from its home in those seeds, so none of
them loses its table to the new rule.

A tile of 512 and 2,048 points drawn evenly (numpy default_rng(78)), whose table is unusable,
took 176,981 cycles with three lanes, searched wholly by scan. That tile was run in a scratch
copy and is not among the repository's cases. Spread tiles with 100 and 200 originals, also
run in a scratch copy (numpy default_rng(77)), took 9,654 and 18,836 cycles against 73,802 and
17,820 on the RTL of 8b95018: the tile with 200 originals keeps its table, and its batches run
at the block and ring levels until the vote count turns it to scans, 5.7% over a scan of the
whole tile.

The full-bank tile of the unit testbench and the top's limits run now gives up its table at
a cell 44 slots from its home and is searched by scan. A second tile of the full-bank case
fills one bank with 256 cells, each within 31 slots of its home, so that lookups walk a full
first window into the second; it passes at LANES 1 to 4.

4 Layout
========

The slice was built again on the RTL of 8ec2281 (run arc_slice-15, final DEF c559b9eb5e5b)
with its M6 supply pairs centred on the core's height and the layer RC fitted to the slice
of arc_slice-14. It closed at +18.1 ps of setup and +11.8 ps of FF hold with no router
violation, 15,990 flops in chains of 1,998 and 1,999. Three results of the earlier layout
were checked on it and on the tops built on it:

- The sign-off's ir check, run alone, read 0.570% on VDD at the clock leaf buffer
  clkbuf_leaf_94 (253.64, 48.87), beside the accumulators, against 0.5%; VSS passed. Only
  four nodes lay below the limit. The router's own analysis of the same layout, with the grid
  rebuilt in a scratch session, read 0.52% with M5 pairs every 2.7 um, 0.36% every 2.16 um
  and 0.32% every 1.8 um. Commit e4ab2a3 takes 2.16 um.
- The layer RC fitted to arc_slice-14 lay within 5% on arc_slice-15 except M5 capacitance,
  6.7% above extraction, where it had been M6's on arc_slice-14. Capacitance a um follows
  each layout's wiring (Measurements across levels and stages, section 9.1), so the values
  were fitted to arc_slice-15 and the slice built again with them.
- The top's stage margins: on arc_top-17 the routing setup loss was 2.8 ps against 0 ps, and
  on the tops built since, the routing hold and the tree's setup losses exceeded their
  margins in turn (duboisia-arc stage margins, section 4). The top now takes 45 ps of tree
  setup and 5 and 10 ps of routing setup and hold.

The slice of run arc_slice-16 (RTL of a4cb924, final DEF b07632fa8e7c) closes at +13.4 ps
of setup and +12.9 ps of FF hold after one ECO round, with 94,077 cells on 13,767.0 um2 and
no router violation. Every layer of it lies within 2.2% of the fitted values (run measure-9).
The top of run arc_top-23 on it (final DEF 4edef3bcb28d) closes at +77.3 ps of setup and
+9.2 ps of FF hold, and every judged stage margin of both levels covers its loss.

5 Sign-off and CI
=================

The slice's first whole sign-off run on arc_slice-16, at a4cb924, failed its faults check: the
planted fault backward_bound_skipped failed only the backpressure run and no item of the limits
run. The limits run's tiles with a nearer point just outside the first cells held 49 or 50
reconstructed points, so their backward searches now ran as scans of a short list and never
reached the bound test. Commit 4289c11 gives those tiles 144 far reconstructed points, and make
faults-slice then caught all ten faults. The whole run again at f714835 (excerpts in
runs/arc_slice_signoff.txt) reads SIGNOFF OPEN, 27 checks passed, with mutants (25 of 30 over
all modules, 17 of 20 in control) and goals (FIGURE tile_cycles 19,094) open and listed. Its
ir check reads 0.33% on VDD and 0.40% on VSS, setup +17.7 ps and hold +10.8 ps, and 107.99 mW,
against 119.62 mW before, which the top's configuration now gives each slice.

The top's whole run on arc_top-23, at 619dac8, with each slice at 108.0 mW and the supply
points written from its final DEF (excerpts in runs/arc_top_signoff.txt), reads SIGNOFF OPEN,
27 checks passed, mutants among them at 26 of 30 over all modules and 19 of 20 in control.
Its ir check reads 4.26% on VDD and 4.27% on VSS, the 'tool:' row, where the own check reads
1.30% and 1.46% (run top-ir-23), and levels (the slice's run says OPEN) and goals are open.
It reads setup +66.7 ps, hold +5.4 ps and 510.98 mW.

CI run ci-12 at c56545a failed two steps. cases-check failed because the sparse bump case had
been written under Python 3.11, and the system Python 3.13 of the clean clone breaks a tie
between bumps the other way, since its sum() rounds differently; commit 827df6d takes the
centre from math.fsum and breaks ties by position. bench-top failed only because the top's
mutant row in signoff/pending no longer covered a failure: the top now catches 26 of 30
mutants over all modules and 19 of 20 in control, and commit 619dac8 removes the row. CI run
ci-13 at 619dac8 passed all 23 steps in 33.1 minutes and rebuilt the final DEFs b07632fa8e7c
and 4edef3bcb28d and the netlists a165f509dd68 and cddad1ad4393.

6 Open and weak
===============

- The bound of a lone batch is still 1,376 cycles backward and 1,764 forward with three
  lanes, 3.4 scans of the originals forward, against the one scan that the specification
  once stated. Reaching one scan would need a budget shared by the four banks and a cap on a
  level's candidate stream; neither was built. The bound was derived before this change and
  was not measured again on it, apart from the spread tiles.
- With one lane the spread tile without originals takes 9,572 cycles against 8,124: its
  scans of an empty list end faster than the collector takes their results, so about every
  second forward batch is lost and fetched again.
- A sparse tile whose table holds, such as the tile with 200 originals, runs its first
  batches at the block and ring levels before the vote count turns it to scans, and up to
  eight batches in flight then still run their levels. It takes about 6% longer than a scan
  of the whole tile.
- The reach ceilings leave 176 cycles at three lanes and 180 at four on seed 6537.
- The vote count could in principle turn a dense tile to scans after three net escalations.
  In a probe of the first reference tile and five reach tiles it stayed at zero; the tiles of
  run slice-tb-6 were not probed.
- A mutant of the sign-off's draw that holds bank 0's registered own hit at 0 survives: a
  lookup that finds its cell with its window's last read then reads its second window too,
  which costs cycles and changes no result, so no check of results catches it, and the
  sign-off's bench does not time the slice's banks.
- The full-bank case does not check that its second tile keeps its table; a fault that gave
  the table up would still pass by scan, and only the trace shows it.
- The cycle model's study figures ('Slice cycle model on the reference tiles') describe the
  model before this change; the model now gives other figures for them.
