======================================
duboisia-arc stage margins
======================================

Each stage of the flow repairs setup and hold with a margin, so that the slack lost when the
next stage brings its own clocks or wires still leaves the design met. The specification asks
for one table of these margins for placement, clock tree and routing, each covering the loss
measured on this block between that stage and the next. This document gives the measured
losses on arc_slice, the margins that cover them, and the margins the flow sets today. The
flow's default keeps the platform's layer RC and the margins that section 2 compares with
measure-2.
With ``LAYER_RC=fitted`` it reads the layer RC fitted to extraction and the margins measured
with it.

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
across levels and stages, section 1), each on the stage summaries of the run that built the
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

The flow's default margins are compared with the losses of measure-2 below. They are the
margins of every layout that the flow builds by default.

==========  ================  ==========================  ================  ======================
Stage       Setup, flow       Setup loss, verdict         Hold, flow        Hold loss, verdict
==========  ================  ==========================  ================  ======================
Placement   0 ps              88.5 ps, short              none              40.2 ps, not judged
Clock tree  15 ps             45.5 ps, short              5 ps              17.8 ps, short
Routing     10 ps             0.2 ps, covers              5 ps              0.3 ps, covers
==========  ================  ==========================  ================  ======================

The margins that ``LAYER_RC=fitted`` takes, first set at commit ac91a4d, are compared with the
losses of measure-3c below.

==========  ================  ==========================  ================  ======================
Stage       Setup, flow       Setup loss, verdict         Hold, flow        Hold loss, verdict
==========  ================  ==========================  ================  ======================
Placement   0 ps              83.9 ps, short              none              34.3 ps, not judged
Clock tree  80 ps             51.6 ps, covers             10 ps             14.5 ps, short
Routing     10 ps             -4.5 ps, covers             10 ps             2.1 ps, covers
==========  ================  ==========================  ================  ======================

The clock-tree stage of measure-3c reached +2.0 ps of setup, not its margin of 80 ps, so the
margin covers the loss only because the stage ended short of it. Against measure-3b the
margins cost 882 cells and 1.6 points of SLVT share, and the routed setup slack was 0.8 ps
lower.

3 Causes
========

The placement loss is the step from ideal clocks to the built tree. With the fitted values,
the worst path after the tree in measure-3b runs from a bucket bank's stage_pending register
to its queue_level register, whose clock arrives 48 ps before the launching register's, less
18 ps of common path. The next paths end on clock-gate enables, whose gate clock pin arrives
83 to 115 ps before the registers that launch the enable, because the gate stands above its
leaf buffers. Ideal clocks see neither, and a placement margin would spread repair over every
path to reach these few. The tree stage's own repair recovered the loss in every build, to
between +2.0 and +15.9 ps. A margin of 110 ps is 16% of the core period, so a margin alone is
not a practical cure.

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
the fitted values between 2.1 and 9.2 ps. The clock-tree hold loss ranged from 4.4 to 14.5 ps
over three builds with the fitted values, so three builds do not bound it.

4 Open points
=============

The table covers arc_slice only. The top's stage summaries hold figures after each stage's
repair but none before it, so its losses are not measured and its margins are not judged.
With the default flow, the requirement that each margin covers its loss is missed on
placement setup, clock-tree setup and clock-tree hold in measure-2. With the fitted layer
RC it is missed on placement setup (0 against 83.9 ps) and on clock-tree hold (10 against
14.5 ps) in measure-3c. A clock-tree hold margin of 15 ps, which would cover all three builds, has not
been measured.

The table ends at the flow's own extraction. The sign-off extracts again, and on measure-3b
and measure-3c it read setup 11.3 and 16.9 ps worse than the flow on the scan input path that
it failed, and the slice missed setup by 8.3 and 4.3 ps (Measurements across levels and
stages, section 9.5). With the platform's values the sign-off had read the routed slice
12.7 ps better than the flow. No margin covers the step from the flow's extraction to the
sign-off's yet, and for that reason the fitted values and their margins are not the flow's
default. The missed paths run from scan ports to chains' first flops up to 260 um away
(Measurements across levels and stages, section 9.6).
