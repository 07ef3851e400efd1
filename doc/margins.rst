======================================
duboisia-arc stage margins
======================================

Each stage of the flow repairs setup and hold with a margin, so that the slack lost when the
next stage brings its own clocks or wires still leaves the design met. The specification asks
for one table of these margins for placement, clock tree and routing, each covering the loss
measured on this block between that stage and the next. This document gives the measured
losses on arc_slice, the margins that cover them, and the margins the flow sets today.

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

The margins that the flow sets today are compared with the covering margins below.

==========  ================  ================  ===================  ===================
Stage       Setup, covering   Setup, flow       Hold, covering       Hold, flow
==========  ================  ================  ===================  ===================
Placement   105 ps            0 ps, short       none                 none
Clock tree  90 ps             15 ps, short      20 ps                5 ps, short
Routing     5 ps              10 ps, covers     15 ps                5 ps, short
==========  ================  ================  ===================  ===================

3 Causes
========

The placement loss is the step from ideal clocks to the built tree, whose mean insertion at SS
was 311 ps in measure-1 and 354 ps in measure-2. A margin of 105 ps is 15% of the core period,
so a margin alone is not a practical cure, and in both runs the clock-tree stage's own repair
recovered the loss (+7.6 and +9.4 ps after it). The paths that set the two worst slacks were
not compared.

The clock-tree loss is the step from the placement estimate, with the platform's mean wire
values, to global routes with its per-layer values. The flow's layer resistance is 13% to 56%
above extraction on M2 to M4 (Measurements across levels and stages, section 5), so global
routes read slower wires than the extracted design has.

The routing losses moved most between the runs: setup gained 10.6 ps and lost 0.2 ps, hold
lost 13.7 ps and 0.3 ps. Two runs are too few to bound them, and the paths behind them were
not analysed.

4 Open points
=============

The table covers arc_slice only. The top's stage summaries hold figures after each stage's
repair but none before it, so its losses are not measured and its margins are not judged.
The covering margins are not yet the flow's settings, and the requirement that each margin
covers its loss is missed on placement setup, clock-tree setup and hold, and routing hold.
