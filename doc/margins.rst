======================================
duboisia-arc stage margins
======================================

Each stage of the flow repairs setup and hold with a margin, so that the slack lost when the
next stage brings its own clocks or wires still leaves the design met. The specification asks
for one table of these margins for placement, clock tree and routing, each covering the loss
measured on this block between that stage and the next. This document gives the measured
losses on arc_slice, the margins that cover them, and the margins the flow sets today; section
4 does the same for arc_top. The
flow reads the layer RC fitted to extraction and the margins measured with it by default.
``LAYER_RC=platform`` keeps the platform's layer RC and the earlier margins, which section 2
compares with measure-2.

1 Method
========

The loss of a stage is the worst slack at the end of the stage, after its repair, less the
worst slack at the start of the next stage, before that one repairs anything. The figures are
read from the slice flow's stage summaries by ``make measure-margins``, which runs
scripts/checks/stage_margins.py on the table scripts/checks/stage_margins.tsv. The
transitions are listed below.

==============  =====================================  =====================================
Stage           End of stage                           Start of next stage
==============  =====================================  =====================================
Placement       SS, ideal clocks, placement estimate   SS and FF, built tree, placement
                                                       estimate
Clock tree      SS and FF after repair, propagated     global routes, before repair
Routing         global routes after repair             extracted detailed routes, before the
                                                       routed repair rounds
==============  =====================================  =====================================

Setup is taken at SS and hold at FF, except at placement, where hold is only timed at SS with
ideal clocks. Placement repairs no hold, so its hold loss is listed and needs no margin. The
clock-tree stage repairs it in full.

A loss is a difference of worst slacks, so it follows the worst path of each stage and not a
fixed set of paths. It can understate the loss of a path that was not the worst before.

2 Measured losses and margins
=============================

The losses were measured in two runs of the slice flow, measure-1 and measure-2 (Measurements
across levels and stages, section 6), each on the stage summaries of the run that built the
final slice it measured. The covering margin is the larger of the two losses, rounded up to
a multiple of 5 ps. The losses are listed below.

==========  =====  ==============================  ==============================  =========
Stage       Check  measure-1: end to start (ps),   measure-2: end to start (ps),   Covering
                   loss                            loss                            margin
==========  =====  ==============================  ==============================  =========
Placement   setup  +14.1 to -88.3, 102.4           +14.4 to -74.1, 88.5            105 ps
Placement   hold   +20.3 to -27.3, 47.6            +5.7 to -34.5, 40.2             none
Clock tree  setup  +7.6 to -81.6, 89.2             +9.4 to -36.1, 45.5             90 ps
Clock tree  hold   +5.4 to -13.1, 18.5             +5.7 to -12.1, 17.8             20 ps
Routing     setup  -0.4 to +10.2, -10.6            0.0 to -0.2, 0.2                5 ps
Routing     hold   +7.5 to -6.2, 13.7              +6.6 to +6.3, 0.3               15 ps
==========  =====  ==============================  ==============================  =========

These losses were measured with the platform's layer RC, which lies up to 56% above extraction
on M2 to M4. Values fitted to extraction (Measurements across levels and stages, section 9)
change every estimate, so the losses were measured again in three trial builds of the slice
with the fitted values. Measure-3a and measure-3b ran with the flow's default
margins (0 ps of placement setup, 15 and 5 ps of clock-tree setup and hold, 10 and 5 ps of
routing setup and hold), and measure-3c with the margins that cover those two builds. The
losses are listed below.

==========  =====  ==============  ==============  ==============  ==========  ==========
Stage       Check  measure-3a      measure-3b      measure-3c      Covering,   Covering,
                   loss (ps)       loss (ps)       loss (ps)       3a and 3b   all three
==========  =====  ==============  ==============  ==============  ==========  ==========
Placement   setup  106.4           83.9            83.9            110 ps      110 ps
Placement   hold   36.9            34.3            34.3            none        none
Clock tree  setup  42.0            76.2            51.6            80 ps       80 ps
Clock tree  hold   4.4             8.2             14.5            10 ps       15 ps
Routing     setup  -5.6            -9.5            -4.5            0 ps        0 ps
Routing     hold   2.5             9.2             2.1             10 ps       10 ps
==========  =====  ==============  ==============  ==============  ==========  ==========

The margins of ``LAYER_RC=platform`` are compared with the losses of measure-2 below.

==========  ================  ==========================  ================  ======================
Stage       Setup, flow       Setup loss, verdict         Hold, flow        Hold loss, verdict
==========  ================  ==========================  ================  ======================
Placement   0 ps              88.5 ps, short              none              40.2 ps, not judged
Clock tree  15 ps             45.5 ps, short              5 ps              17.8 ps, short
Routing     10 ps             0.2 ps, covers              5 ps              0.3 ps, covers
==========  ================  ==========================  ================  ======================

The fitted margins were then tried on six trial slices of the current RTL, whose scan chains
start and end at their ports (Scan chain ends and the fitted layer RC by default, sections 1
and 2). Their losses against each build's own margins are listed below in ps, with those of
the default build arc_slice-10, which took the layer RC fitted again to the current RTL.

==========  =====  ===========  ===========  ===========  ===========  ===========  ============
Stage       Check  9b           9c           9d           9e           9f           10
==========  =====  ===========  ===========  ===========  ===========  ===========  ============
Placement   setup  123.1 / 0    114.8 / 110  108.2 / 130  108.2 / 130  108.2 / 130  65.4 / 130
Clock tree  setup  32.0 / 80    24.5 / 80    26.7 / 80    26.2 / 80    56.7 / 80    48.7 / 80
Clock tree  hold   9.7 / 10     17.1 / 15    15.6 / 25    13.2 / 15    18.5 / 20    16.3 / 15
Routing     setup  7.5 / 10     -18.3 / 10   -24.5 / 10   -4.2 / 10    not routed   -12.5 / 10
Routing     hold   6.1 / 10     -1.3 / 10    0.8 / 10     -0.6 / 10    not routed   4.1 / 10
==========  =====  ===========  ===========  ===========  ===========  ===========  ============

The flow's default margins are 130 ps of placement setup, 80 and 15 ps of clock-tree setup
and hold, and 10 and 10 ps of routing setup and hold. They were first compared with the losses
of arc_slice-10, as listed below.

==========  ================  ==========================  ================  ======================
Stage       Setup, flow       Setup loss, verdict         Hold, flow        Hold loss, verdict
==========  ================  ==========================  ================  ======================
Placement   130 ps            65.4 ps, covers             none              36.2 ps, not judged
Clock tree  80 ps             48.7 ps, covers             15 ps             16.3 ps, short
Routing     10 ps             -12.5 ps, covers            10 ps             4.1 ps, covers
==========  ================  ==========================  ================  ======================

Four of the five judged margins covered their loss there. Clock-tree hold was 1.3 ps short.
With a 15 ps margin the loss was 17.1, 13.2 and 16.3 ps on three builds, and a larger margin
did not shrink it (section 3). A margin of 20 ps took 7,836 hold buffers on trial 9f, whose
global routes then missed setup by 50.9 ps after repair, below the route stage's floor, and
25 ps took 11,982 on trial 9d.

Since commit 98460be every hold repair of the slice keeps its stage's setup margin, and the
slice's global-route estimate reads the router's crowding factors fitted to extraction (Tools
of the flow, section 5). The same margins are compared with the losses of the default build
arc_slice-13 below, as measured on trial 12d, whose final DEF it equals.

==========  ================  ==========================  ================  ======================
Stage       Setup, flow       Setup loss, verdict         Hold, flow        Hold loss, verdict
==========  ================  ==========================  ================  ======================
Placement   130 ps            65.4 ps, covers             none              36.2 ps, not judged
Clock tree  80 ps             40.7 ps, covers             15 ps             7.8 ps, covers
Routing     10 ps             -3.2 ps, covers             10 ps             -1.9 ps, covers
==========  ================  ==========================  ================  ======================

Every judged margin covers its loss. The trial builds behind the change, arc_slice-12a to
12d, are recorded in the run record 'Hold repair within the setup margin, crowding factors', whose losses are listed below in ps.

==========  =====  ======  ======  ======  ======
Stage       Check  12a     12b     12c     12d
==========  =====  ======  ======  ======  ======
Placement   setup  65.4    65.4    65.4    65.4
Clock tree  setup  16.7    48.7    64.4    40.7
Clock tree  hold   16.9    16.3    10.7    7.8
Routing     setup  3.1     -14.5   -10.9   -3.2
Routing     hold   0.1     0.5     1.7     -1.9
==========  =====  ======  ======  ======  ======

3 Causes
========

The placement loss is the step from ideal clocks to the built tree. With the fitted values,
the worst path after the tree in measure-3b runs from a bucket bank's stage_pending register
to its queue_level register, whose clock arrives 48 ps before the launching register's, less
18 ps of common path. The next paths end on clock-gate enables, whose gate clock pin arrives
83 to 115 ps before the registers that launch the enable, because the gate stands above its
leaf buffers. Ideal clocks see neither. The tree stage's own repair recovered the loss in
every build. The placement margin of 130 ps, 19% of the core period, spreads repair over
every path to cover these few. On arc_slice-10 it took the placed SLVT share from 10 to 12%
in the earlier builds to 21.4%, and the final slice holds 26.1% SLVT cells, under the
specification's 32%.

The clock-tree loss is the step from the placement estimate to global routes. With the fitted
values the placement estimate's capacitance sums to 1.01 times the extracted one over all
nets and 1.09 times on the nets of the 500 worst paths, but the global-route estimate's sums to
1.17 and 1.31 times, while its resistance lies within 2% and 7%. The excess lies in the global
routes' lengths and layers, since the fitted values times the detailed wire give the
extracted capacitance within 3%. On
measure-3b the worst end on global routes read +49.5 ps on the placement estimate and -60.3 ps
on global routes, with 112 ps more data delay and both clocks 15 ps later. The routed stage
then reads setup 4.5 to 9.5 ps better than global routes, so part of this loss belongs to the
estimate and not to the layout.

With the platform's values the routing losses moved between 0.2 and 13.7 ps of hold, and with
the fitted values between -1.3 and 9.2 ps. The clock-tree hold loss ranged from 4.4 to 18.5 ps
over nine builds with the fitted values. It does not follow the margin. With margins of 10 to
25 ps the worst hold on global routes stayed between -2.1 and +9.4 ps, because the paths that
fail there are not those that the tree stage left at its margin. On arc_slice-10 they are
shift paths from a flop's QN straight to the next flop's SI. Of its twelve worst ends on
global routes, the placement estimate put each at +15.2 to +23.1 ps of hold, with capture and
launch clocks within 8 ps of each other. The global routes added 15 to 31 ps to the capture
clocks and 7 to 11 ps to the launch clocks, which left -1.3 to +3.7 ps. On trial 9e the worst
ends were the original-point SRAMs' write data pins, clocked about 90 ps after the load FIFO
registers that drive them. The loss is thus the clock nets' estimate, which changes from the
placement estimate to global routes, and not the data paths that the margin repairs.

The hold repair also spent setup slack. On arc_slice-10 the clock-tree stage's setup repair
reached +88.2 ps against its 80 ps margin, and its hold repair then left +22.8 ps, of which
the global routes took 48.7 ps. The routing stage's hold repair likewise left +0.3 ps after its
setup repair. Kept above the setup margin, the clock-tree stage ends at +78.5 ps of setup and
+10.7 ps of hold, the global routes start at +37.8 and +2.9 ps, and the hold loss falls to
7.8 ps. The ends that stay under the hold margin at the end of the stage are those whose
setup slack the margin protects, and the routing stage's repair takes them to +10.2 ps.

4 The top
=========

Until commit cc0767c the top's stages repaired with margins of their own: 0 ps of placement
setup, 0 and 5 ps of clock-tree setup and hold, and 0 and 2 ps of routing setup and hold.
Since commit e84e410 its stage summaries also hold the worst slack before each stage's
repair, so ``make measure-margins`` measures its losses as it does the slice's. The top's
routing figures after repair are taken before the changed nets are routed again, where the
slice's are taken after. The losses of the top arc_top-13, built with those margins, are
listed below.

==========  =====  ============  ===========  =========
Stage       Check  Loss (ps)     Top margin   Verdict
==========  =====  ============  ===========  =========
Placement   setup  87.1          0 ps         short
Placement   hold   62.2          none         not judged
Clock tree  setup  -4.6          0 ps         covers
Clock tree  hold   7.7           5 ps         short
Routing     setup  -11.3         0 ps         covers
Routing     hold   0.9           2 ps         covers
==========  =====  ============  ===========  =========

The margins fell short at placement setup and clock-tree hold. The top's placed setup slack
of +61.2 ps on ideal clocks read -25.9 ps with the built tree, which its tree stage's repair
then recovered, and its clock-tree stage ended at +6.1 ps of FF hold, which global routes
read as -1.6 ps.

A first trial top, arc_top-14a, took the slice's margins at every stage (130 ps of placement
setup, 80 and 15 ps at the tree, 10 and 10 ps at routing) and kept its hold repairs above the
setup margins as in the slice. Every loss was covered (15.4, 18.9, 9.8, -20.0 and 0.6 ps),
but its detailed route ended with 2 router violations (an end-of-line keep-out on M5 at
(32.35, 208.0) um between the tie-high nets of write-mask pins 52 and 54 of the input FIFO's
low register file, which the router reported as more nets than tracks). They stayed after
the two nets were routed again and after the 93 nets of the cells within 10 um were routed
again, and the trial was not adopted.

Two further trials changed only the two margins that fell short, at 4 threads: arc_top-14b
took 130 ps of placement setup and 15 ps of clock-tree hold, and arc_top-14c 130 and 10 ps.
Both routed without violations and covered every loss. Commit cc0767c takes the margins of
14b, which are the slice's for these two stages and leave the larger hold headroom; the top
built with it at 8 threads, arc_top-15, has the final DEF of 14b (11a6d09880eb). Its losses
are listed below.

==========  =====  ============  ===========  ==========  ==============
Stage       Check  Loss (ps)     Top margin   Verdict     14c (10 ps)
==========  =====  ============  ===========  ==========  ==============
Placement   setup  15.4          130 ps       covers      15.4
Placement   hold   59.6          none         not judged  59.6
Clock tree  setup  -1.6          0 ps         covers      -2.3
Clock tree  hold   9.5           15 ps        covers      6.1
Routing     setup  -11.3         0 ps         covers      -10.6
Routing     hold   0.2           2 ps         covers      0.1
==========  =====  ============  ===========  ==========  ==============

The clock-tree stage's hold repair inserted 1,596 delay cells with the 15 ps margin and 971
with 10 ps. Since the top's hold repairs do not keep a setup margin, the larger hold margin
took the stage's setup from +27.7 to +10.6 ps, and arc_top-15 ends its routed stage at
+22.6 ps of setup and +8.3 ps of FF hold, where 14c ends at +38.9 and +8.3 ps and arc_top-13
ended at +36.1 and +8.4 ps. The whole sign-off runs on arc_top-15, started at 56aaae6 and
again at bc4d772, read +14.0 ps of setup and +5.5 ps of hold.

On the slice of the crowded-table change (arc_slice-16) the top's losses moved, and three of
its margins changed, as listed below. The tree stage's setup loss grew with its margin at
first, since the repair that the margin asks for is partly undone on global routes, and
fell to 3.9 ps at 45 ps. The routing stage's FF hold loss ranged from 2.1 to 6.1 ps over five
builds, so it takes the slice's 10 ps.

==========  =====  ===========  ============  =============  ================
Stage       Check  Margin (ps)  Loss (ps)     Build          Verdict
==========  =====  ===========  ============  =============  ================
Routing     setup  0            2.8           arc_top-17     short
Routing     hold   2            2.2           arc_top-18     short
Clock tree  setup  0            19.7          arc_top-20     short
Clock tree  setup  25           26.6          arc_top-21     short
Routing     hold   5            6.1           arc_top-22     short
Clock tree  setup  45           3.9           arc_top-23     covers
Routing     setup  5            -27.7         arc_top-23     covers
Routing     hold   10           3.6           arc_top-23     covers
==========  =====  ===========  ============  =============  ================

5 Open points
=============

With the flow's default margins every judged loss of arc_slice-16 and arc_top-23 is covered,
and so is every judged loss of arc_slice-18 and arc_top-26 (run measure-11), where the slice's
tree setup loss is 40.2 ps against 80 ps and the top's tree hold loss 12.5 ps against 15 ps.
The slice's clock-tree hold loss ranged from 4.4 to 18.5 ps over the builds before the hold
repair kept its setup margin and measured 7.8 and 10.7 ps on the two builds after it (12c
and 12d), so two builds are all that back its margin. The top's margins at placement setup
and clock-tree hold rest on two trial builds and the default build (section 4).

The table ends at the flow's own extraction. The sign-off extracts again, and on measure-3b
and measure-3c it read setup 11.3 and 16.9 ps worse than the flow on scan input paths whose
chains started up to 260 um from their ports, so that the slice missed setup by 8.3 and
4.3 ps (Measurements across levels and stages, sections 9.5 and 9.6). The chains now start
and end at the flops nearest their ports, and on arc_slice-10 the sign-off read setup at
+19.4 ps and hold at +9.1 ps, against +13.6 and +12.0 ps in the flow. Over the trial builds
arc_slice-9a, 9b, 9c and 9e and the builds arc_slice-10 and 11, the sign-off's setup lay
from 10.5 ps below to 5.8 ps above the flow's, and every build passed the sign-off's slack
check. Trials 9a and 9c failed its electrical check on one delay cell's slew, and trial 9d
was not run through the sign-off. No margin is set for that step.
