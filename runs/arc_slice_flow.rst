==============================================
arc_slice synthesis, placement and clock trial
==============================================

The runs below took the slice from RTL to a placed DEF, a clock-tree trial and per-corner
views, with ``make slice-place slice-cts-trial slice-views slice-picture`` on eight threads.
Run arc_slice-2 was made from a clean export of commit 85794aa and took 1 minute 55 seconds.
The macros' Liberty is a typical view only, so every timing figure here is an estimate.

1 Synthesis
===========

Synthesis reads the slow-corner LVT and RVT libraries, maps registers to LVT flops only and
infers ICGx2 clock gates. It keeps every register of the RTL by name. The counts of run
arc_slice-2 are listed below, from the synthesis report.

================================  ==========
Item                              Count
================================  ==========
All cells, macros included        85,053
Macros                            13
Flip-flops                        21,742
Clock gates (one from the RTL)    524
Logic cells                       62,774
Standard-cell area                13,265 um2
================================  ==========

The synthesis estimate missed the clock by 378 ps on paths inside result_collect
(``u_collect.read_pointer`` to ``u_collect.margin_q``). The plan's estimate of 8,500 um2 of
cells for 70,000 instances is exceeded by 56% in area and by 22% in cells.

2 Floorplan
===========

The outline follows from the netlist after the scan swap: 14,850 um2 of cells at 62% of the
core less the macros (11,107 um2) and their 2 um halos (3,751 um2), with the aspect that
puts two slices and the spine into a die of 1.6 to 1. The core is 288.954 x 134.460 um and
the starting utilization 61.9%. The plan's first estimate was 254 x 112 um.

The bucket and point banks stand in one row of facing pairs along the top edge, the
reconstructed store below the right bucket pair and the accumulator pairs at the right edge
above the port rows. The 198 port registers are held in a region across the 60 um signal pin
span, and the root clock gate stands at the clock pin in the middle of the bottom edge. The
picture arc_slice_placed.png beside this record shows the placed run arc_slice-2 and was made
by ``make slice-picture``.

3 Placement
===========

Placement is timing driven at the slow corner with scan flops, clock gates, 5% derates
(10% on the macros) and the setup uncertainty of 20 ps, under ideal clocks. The results of
both runs are compared below.

============================  ============  ============
Figure                        arc_slice-1   arc_slice-2
============================  ============  ============
WNS (ps)                      -820.5        -388.4
TNS (ps)                      -3,776,654    -1,639,705
Hold WNS, ideal clocks (ps)   15.8          22.7
Cells                         94,884        96,363
Standard-cell area (um2)      15,215        15,618
SLVT share of cells           27.0%         14.7%
============================  ============  ============

Run arc_slice-1 used the working tree of commit 087fdcb. Its worst paths, 41 to 57 gates
deep, ran from ``u_collect.read_pointer`` and ``u_store.batch_coords`` into
``u_sched.again_*`` and ``u_sched.issue_box``. Between the runs the RTL was pipelined
further, and the port register region was added.

In run arc_slice-2 the worst paths run inside result_collect, from ``u_collect.block_high_q``
to ``u_collect.margin_q`` (-388 ps), and inside bucket_sched, from
``u_sched.block_low_q`` and ``u_sched.g_bank[*].u_bank.ranges_read`` to
``u_sched.issue_box``, ``u_sched.merge_slot`` and ``u_sched.bank_done`` (-250 to -280 ps).
These are logic depth of the RTL, not placement: a timing target of -34 ps is out of reach
until those stages are cut. Four repair passes were allowed; thirty passes on the same
database gained 44 ps only.

4 Scan
======

Every flop was swapped to the SDFH of the same drive after the floorplan, and eight chains
were stitched by location after the first global placement, each climbing one vertical strip
and coming down again. The chains hold 2,717 or 2,718 flops, over the plan's limit of 2,000
a chain, because the slice has 21,742 flops for its 8 chains.

5 Clock-tree trial
==================

The trial builds the tree on the placed database from LVT buffers (BUFx4 to BUFx24) with
clock wires estimated on M5. The insertion delays below are the mean arrival at the
registers' clock pins, macros and clock gates left out, and the latest arrival at a register
from the skew report.

========  ===================  ======================
Corner    Mean insertion (ps)  Latest register (ps)
========  ===================  ======================
SS        325.3                354.2
FF        199.1                203.1
========  ===================  ======================

After the tree, setup WNS at SS was -432.9 ps and hold WNS at FF -29.6 ps, before any hold
repair. The plan's range of 200 to 300 ps for the slice's insertion delay is exceeded at SS
by 25 ps.

6 Not run or not met
====================

- Placed WNS of -34 ps is not met (-388.4 ps), see section 3.
- Hold repair, routing and extraction were not run. Hold figures are from estimated
  parasitics.
- Chains exceed 2,000 flops, see section 4.
