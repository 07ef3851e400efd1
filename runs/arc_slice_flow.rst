==============================================
arc_slice synthesis, placement and clock trial
==============================================

These runs took the slice from RTL to a placed DEF, a clock-tree trial and per-corner views,
with ``make slice-place slice-cts-trial slice-views slice-picture`` on eight threads. Runs
arc_slice-2 and arc_slice-3 were made from clean exports of the repository; arc_slice-3 took
2 minutes 44 seconds. The macros' Liberty is a typical view only, so every timing figure here
is an estimate. The run table runs.csv holds the figures of each stage.

1 Synthesis
===========

Synthesis reads the slow-corner LVT and RVT libraries, maps registers to LVT flops only and
infers ICGx2 clock gates. It keeps every register of the RTL by name. The counts of run
arc_slice-3 (flow f1cba3d, RTL of 7e29fc7) are listed below, from the synthesis report.

================================  ==========
Item                              Count
================================  ==========
All cells, macros included        82,337
Macros                            13
Flip-flops                        17,158
Clock gates (one from the RTL)    411
Logic cells                       64,755
Standard-cell area                12,226 um2
================================  ==========

The synthesis estimate missed the clock by 204 ps, on the distance units
(``g_lane[*].u_lane.g_dist[*].u_dist``). High effort took 45 s more than medium and cut the
estimated miss of arc_slice-2's netlist from 378 to 271 ps. The plan's estimate of 8,500 um2
of cells for 70,000 instances is exceeded by 44% in area and by 18% in cells.

2 Floorplan
===========

The outline follows from the netlist after the scan swap: 13,476 um2 of cells at 62% of the
core less the macros (11,107 um2) and their 2 um halos (3,751 um2), with the aspect that
puts two slices and the spine into a die of 1.6 to 1. In arc_slice-3 the core is
281.826 x 129.870 um and the starting utilization 62.0%. The plan's first estimate was
254 x 112 um.

The bucket and point banks stand in one row of facing pairs along the top edge, the
reconstructed store below the right bucket pair and the accumulator pairs at the right edge
above the port rows. The port registers (184 in arc_slice-3) are held in a region across the
60 um signal pin span, which took their mean distance to the pin from 84 um to under 20 um.
The root clock gate stands at the clock pin in the middle of the bottom edge. The picture
arc_slice_placed.png beside this record shows the placed run arc_slice-3 and was made by
``make slice-picture``.

A trial with the bucket pairs in the middle and the point pairs at the ends gave -305 ps of
WNS and -1.08 ns of TNS against -229 ps and -0.82 ns, so the first order stays.

3 Placement
===========

Placement is timing driven at the slow corner with scan flops, clock gates, 5% derates
(10% on the macros) and the setup uncertainty of 20 ps, under ideal clocks. The results of
the three runs are compared below.

============================  ============  ============  ============
Figure                        arc_slice-1   arc_slice-2   arc_slice-3
============================  ============  ============  ============
WNS (ps)                      -820.5        -388.4        -228.7
TNS (ns)                      -3,777        -1,640        -823
Hold WNS, ideal clocks (ps)   15.8          22.7          22.8
Cells                         94,884        96,363        90,942
Standard-cell area (um2)      15,215        15,618        14,087
SLVT share of cells           27.0%         14.7%         15.2%
============================  ============  ============  ============

Run arc_slice-1 used the working tree of commit 087fdcb, and its worst paths, 41 to 57 gates
deep, ran from ``u_collect.read_pointer`` and ``u_store.batch_coords`` into
``u_sched.again_*`` and ``u_sched.issue_box``. Between the runs the RTL was pipelined
further, the port register region was added, synthesis went to high effort, and repair was
given a higher price of period against area (tools/layout_repair.tcl), which alone took the
same netlist from -355 to -244 ps.

That price let repair take SLVT cells up to 34% of all cells, over the specification's 32%.
The place stage now returns the SLVT cells with the most slack to their LVT twins until the
share is 30%, which cost 3 ps of WNS there. In arc_slice-3 the share stayed at 15.2%.

In arc_slice-3 the worst paths all lie in bucket_sched: from
``u_sched.g_bank[*].u_bank.ranges_read`` to ``u_sched.range_index``, ``u_sched.merge_slot``
and ``u_sched.g_bank[*].u_bank.ranges_read`` (-216 to -229 ps), and from
``u_sched.box_high_q`` to ``u_sched.issue_box`` (-224 ps). These are logic depth of the RTL:
the target of -34 ps is out of reach until those stages are cut.

A global route of the placed database left every gcell edge with free tracks (68 edges over
the capacity after the 25% layer adjustment).

4 Scan
======

Every flop was swapped to the SDFH of the same drive after the floorplan, and eight chains
were stitched by location after the first global placement, each climbing one vertical strip
and coming down again. In arc_slice-3 the chains hold 2,144 or 2,145 flops, over the plan's
limit of 2,000 a chain, because the slice has 17,158 flops for its 8 chains.

5 Clock-tree trial
==================

The trial builds the tree on the placed database from LVT buffers (BUFx4 to BUFx24) with
clock wires estimated on M5. The insertion delays below are the mean arrival at the
registers' clock pins, macros and clock gates left out, and the latest arrival at a register
from the skew report.

==============  ========  =====================  ======================
Run             Corner    Mean insertion (ps)    Latest register (ps)
==============  ========  =====================  ======================
arc_slice-2     SS        325.3                  354.2
arc_slice-2     FF        199.1                  203.1
arc_slice-3     SS        334.9                  370.4
arc_slice-3     FF        206.9                  212.7
==============  ========  =====================  ======================

The plan's range of 200 to 300 ps for the slice's insertion delay is exceeded at SS by about
35 ps. After the tree of arc_slice-3, setup WNS at SS was -321.2 ps and hold WNS at FF
-25.6 ps, before any hold repair. The views in build/arc_slice/views/ are written from this
trial's database, one corner a session.

6 Early sign-off and floorplan check
====================================

``signoff run signoff/arc_slice.toml --early`` on the placed DEF of arc_slice-3 ended in
SIGNOFF PARTIAL with every judged check passed: lock, placement (taps of all 90,942 cells),
exceptions, constrained and sdc (20 of 20 items, both modes). An earlier run on arc_slice-2
had failed sdc because the macros' early check derate shortened their hold, which the
constraints no longer do.

The project's floorplan check, run on the same DEF, passed utilization (64.4% of the free
core after repair, against a starting 62%), keep-outs, pin sides, the inner-corner pin span,
the clock pin, the facing macro pairs and the routing layers. It failed scan_chains on the
chain length of section 4.

7 Not run or not met
====================

- Placed WNS of -34 ps is not met (-228.7 ps), see section 3.
- Hold repair, routing and extraction were not run. Hold figures rest on estimated
  parasitics.
- Chains exceed 2,000 flops, see section 4, and the floorplan check fails on it.
- The slice's insertion delay at SS exceeds the plan's range, see section 5.
