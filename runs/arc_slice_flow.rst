==============================================
arc_slice synthesis, placement and clock trial
==============================================

These runs took the slice from RTL to a placed DEF, a clock-tree trial and per-corner views,
with ``make slice-place slice-cts-trial slice-views slice-picture`` on eight threads. Runs
arc_slice-2 to arc_slice-5 were made from clean exports of the repository; arc_slice-4, at
commit 38d77ba, took 1 minute 41 seconds, and arc_slice-5, at 2125042 with hold repair in the
trial, 2 minutes 17 seconds. A second make in the same checkout redid nothing. The macros'
Liberty is a typical view only, so every timing figure here is an estimate. The run table
holds the figures of each stage.

1 Synthesis
===========

Synthesis reads the slow-corner LVT and RVT libraries, maps registers to LVT flops only and
infers ICGx2 clock gates. It keeps every register of the RTL by name. The counts of run
arc_slice-4 are listed below, from the synthesis report.

================================  ==========
Item                              Count
================================  ==========
All cells, macros included        83,768
Macros                            13
Flip-flops                        15,929
Clock gates (one from the RTL)    407
Logic cells                       67,419
Standard-cell area                11,974 um2
================================  ==========

The synthesis estimate missed the clock by 23 ps. High effort took 45 s more than medium and
cut the estimated miss of arc_slice-2's netlist from 378 to 271 ps. The specification's
estimate of 8,500 um2 of cells for 70,000 instances is exceeded by 41% in area and by 20% in
cells.

2 Floorplan
===========

The outline follows from the netlist after the scan swap: 13,135 um2 of cells at 62% of the
core less the macros (11,107 um2) and their 2 um halos (3,751 um2), with the aspect that puts
two slices and the spine into a die of 1.6 to 1. In arc_slice-4 the core is
279.990 x 128.790 um and the starting utilization 62.0%. The specification's first estimate
was 254 x 112 um.

The bucket and point banks stand in one row of facing pairs along the top edge, the
reconstructed store below the right bucket pair and the accumulator pairs at the right edge
above the port rows. The port registers (184) are held in a region across the 60 um signal
pin span, which took their mean distance to the pin from 84 um to under 20 um. The root
clock gate stands at the clock pin in the middle of the bottom edge. The picture
arc_slice_placed.png beside this record first showed the placed run arc_slice-5. It now
shows the placed stage of run arc_slice-13, and arc_slice_routed.png its final DEF
(5059ba67be11), both made again by ``make slice-picture slice-routed-picture`` in run
shared-1 at b6b8b58 (Shared scripts of both levels, rebuild).

A trial on arc_slice-3's netlist with the bucket pairs in the middle and the point pairs at
the ends gave -305 ps of WNS and -1.08 us of TNS against -229 ps and -0.82 us, so the first
order stays.

3 Placement
===========

Placement is timing driven at the slow corner with scan flops, clock gates, 5% derates
(10% on the macros) and the setup uncertainty of 20 ps, under ideal clocks. The results of
the runs are compared below.

==============  =========  ==========  ==========  =========  ==========  =====
Run             Commit     WNS (ps)    TNS (ns)    Hold (ps)  Cells       SLVT
==============  =========  ==========  ==========  =========  ==========  =====
arc_slice-1     087fdcb    -820.5      -3,777      15.8       94,884      27.0%
arc_slice-2     85794aa    -388.4      -1,640      22.7       96,363      14.7%
arc_slice-3     f1cba3d    -228.7      -823        22.8       90,942      15.2%
arc_slice-3a    184caeb    -200.5      -845        21.4       92,562      23.6%
arc_slice-3b    184caeb*   14.0        0           18.1       91,565      16.4%
arc_slice-4     38d77ba    16.1        0           15.3       87,876      18.8%
arc_slice-5     2125042    12.4        0           20.3       89,087      15.2%
==============  =========  ==========  ==========  =========  ==========  =====

Run arc_slice-3b took the RTL and flow of 184caeb with the technology set-up and constraints
of a388288, marked with a star. Between runs 1 and 3 the RTL was pipelined further, the port
register region was added, synthesis went to high effort, and repair was given a higher
price of period against area (tools/layout_repair.tcl), which alone took arc_slice-2's
netlist from -355 to -244 ps. That price let repair take SLVT cells up to 34% of all cells,
over the specification's 32%, so the place stage returns the SLVT cells with the most slack
to their LVT twins until the share is 30%. It returned none in arc_slice-4.

Runs 3a and 3b differ in two changes only. Functional mode now holds scan_en and test_mode
low by case analysis, as functional operation does, so the scan enable is no longer timed
at speed into the test enables of the clock gates, which had set the aim of synthesis and
repair. The delay cells (HB1xp67 and up), which setup repair had taken as buffers with
288 ps on one scan enable net, are now barred outside hold repair. Together they took the
same RTL from -200.5 to +14.0 ps.

In arc_slice-4 the worst setup paths run inside the distance units
(``g_lane[0].u_lane.g_dist[3].u_dist.difference_z`` to ``square_z``, +16.1 ps) and the blend
dividers (+19 ps). A global route of the placed database left every gcell edge with free
tracks (68 edges over the capacity after the 25% layer adjustment).

4 Scan
======

Every flop was swapped to the SDFH of the same drive after the floorplan, and eight chains
were stitched by location after the first global placement, each climbing one vertical strip
and coming down again. In arc_slice-4 the chains hold 1,991 or 1,992 flops, under the
specification's limit of 2,000. Runs 1 to 3 had 2,145 to 2,718 flops a chain, over it.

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
arc_slice-4     SS        312.7                  337.6
arc_slice-4     FF        194.2                  195.8
arc_slice-5     SS        324.2                  352.4
arc_slice-5     FF        201.2                  202.4
==============  ========  =====================  ======================

The mean insertion delay lies between 313 and 335 ps at SS and between 194 and 207 ps at FF.
The specification gives no range for it and takes the figure from this trial (duboisia-arc
specification, section 6.2). After the tree of arc_slice-4 the worst setup path runs from the
port rst_n to the enable of the root clock gate (-174.2 ps at SS), and hold WNS at FF is
-26.3 ps before any hold repair. The RTL forms the enable from rst_n without a register
(``slice_ctrl``: ``gate_enable = !rst_n || ...``), while the port's budget counts from the
mean arrival of the tree and the root gate is clocked at about 27 ps. That is the root gate's
enable path, whose budget the specification sets only from this trial.

In arc_slice-5, with later RTL, the mean insertion was 324.2 ps at SS and 201.2 ps at FF,
setup after the tree -180.5 ps on the same rst_n path, and 2,270 hold buffers took hold WNS
at FF from -38.6 to +0.3 ps.

The trial now ends with hold repair at FF, with the delay cells freed for that step only and
the functional case analysis on scan_en and test_mode lifted, so that the chain paths are
repaired too. On the placement of arc_slice-4 it found 1,199 endpoints failing hold (1,153 of
them functional) and inserted 2,547 hold buffers, after which hold WNS was +3.2 ps at FF and
+4.8 ps at SS, and setup at SS was unchanged (-174.2 ps). The first cts_hold row of
arc_slice-4 in the run table, with commit 93c8e1d, was made with the hold repair of c578ee7
on functional paths alone.

The views in build/arc_slice/views/ are written from the repaired database, one corner a
session, from constraints without set_driving_cell and without the functional case analysis
on scan_en and test_mode, so that the scan arcs stay in the model.

6 Early sign-off and floorplan check
====================================

``signoff run signoff/arc_slice.toml --early`` on the placed DEF of arc_slice-4 ended in
SIGNOFF PARTIAL with every judged check passed: lock, placement (taps of all 87,876 cells),
exceptions (3 of 3), constrained (19 of 19) and sdc (20 of 20 items, both modes), with
67,276 timed endpoints. The same held on arc_slice-3. An earlier run on arc_slice-2 had
failed sdc because the macros' early check derate shortened their hold, which the
constraints no longer do.

The project's floorplan check on the placed DEF of arc_slice-4 passed every item:
utilization, keep-outs, pin sides, the inner-corner pin span, the clock pin, the facing
macro pairs, the scan chains and the routing layers.

7 Not run or not met
====================

- Routing and extraction were not run. Hold figures rest on estimated parasitics, and the
  placed WNS of arc_slice-4 holds under ideal clocks only.
- The root gate's enable from rst_n fails by 174 ps after the trial tree, see section 5.
- The slice's insertion delay, 313 to 335 ps at SS, has no specified range and is not
  judged, see section 5.
