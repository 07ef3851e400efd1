=====================================================
Hold repair within the setup margin, crowding factors
=====================================================

On the default build of fcdb6e1 (arc_slice-10) the clock-tree stage's hold margin fell 1.3 ps
short of its loss, and 407 of the 500 worst setup paths lay more than 15 ps apart between
global-route and extracted slack. The stage summaries of that build show a second effect:
each hold repair spent setup slack that the setup repair before it had just bought. In the
clock-tree stage the setup repair reached +88.2 ps against its 80 ps margin, and the hold
repair that followed left +22.8 ps, which the global routes then read as -25.9 ps. These runs
have every hold repair of the slice keep its stage's setup margin, and have the slice read
the router's crowding factors fitted to extraction by default. The slice RTL is that of
86c7644 in every run, and every slice was built from the same synthesized netlist.

1 Trial builds
==============

Four trial slices were built at 4 threads, each in a build folder of its own, from the flow of
7b4f0dd with the changes listed below. A hold repair given ``-setup_margin`` inserts no delay
cell that would take an end's setup slack below that margin.

======  ===============================================  ==================================
Run     Hold repair keeps setup margin in                Crowding factors (slice)
======  ===============================================  ==================================
12a     routing (10 ps) and routed repair (10 ps)        read
12b     routing and routed repair                        not read
12c     clock tree (80 ps), routing and routed repair    not read
12d     clock tree, routing and routed repair            read
======  ===============================================  ==================================

The stage summaries are listed below against the default build arc_slice-10, with setup at SS
and hold at FF in ps.

=========================  ==============  ==============  ==============  ==============  ==============
Item                       10              12a             12b             12c             12d
=========================  ==============  ==============  ==============  ==============  ==============
Tree, after repair         +22.8, +15.0    +22.8, +15.0    +22.8, +15.0    +78.5, +10.7    +78.5, +10.7
Hold buffers at the tree   5,357           5,357           5,357           5,402           5,402
Global routes, before      -25.9, -1.3     +6.1, -1.9      -25.9, -1.3     +14.1, 0.0      +37.8, +2.9
repair
Global routes, after       +0.3, +11.6     +11.2, +11.1    +11.1, +11.6    +10.1, +12.1    +11.8, +10.2
repair
Extracted route            +12.8, +7.5     +8.1, +11.0     +25.6, +11.1    +21.0, +10.4    +15.0, +12.1
Final (setup, hold)        +13.6, +12.0    +10.1, +13.0    +14.2, +11.6    +10.3, +13.9    +15.0, +13.7
Routed repair rounds       1               2               1               1               1
Cells, final               100,195         100,234         100,174         100,037         100,015
Cell area, final (um2)     14,546.1        14,579.4        14,544.4        14,538.7        14,533.7
=========================  ==============  ==============  ==============  ==============  ==============

No final slice has a router, slew or capacitance violation. With the routing stage's hold
repair kept above 10 ps of setup, the global routes after repair read +10.1 to +11.8 ps
instead of +0.3 ps. Run 12a was first built with the routing stage changed alone, and its
routed repair round then took setup from +8.1 to +1.4 ps, which led to the same change in the
routed repair. Each round's setup repair still gives the slack above its own 15 ps margin
back for area, so run 12b ends at +14.2 ps after reading +25.6 ps on its extracted routes.

The clock-tree stage's hold repair, kept above its 80 ps setup margin (12c and 12d), leaves
the stage at +78.5 ps of setup, where it left +22.8 ps, and repairs hold to +10.7 ps at FF
instead of +15.0 ps, with 45 hold buffers more. The ends that stay under the hold margin are
those whose setup slack the margin protects.

2 Losses against margins
========================

The losses, measured as in duboisia-arc stage margins, section 1 (``make measure-margins``),
are listed below in ps against the default margins.

==========  =====  ======  ======  ======  ======  ======  ======
Stage       Check  Margin  10      12a     12b     12c     12d
==========  =====  ======  ======  ======  ======  ======  ======
Placement   setup  130     65.4    65.4    65.4    65.4    65.4
Clock tree  setup  80      48.7    16.7    48.7    64.4    40.7
Clock tree  hold   15      16.3    16.9    16.3    10.7    7.8
Routing     setup  10      -12.5   3.1     -14.5   -10.9   -3.2
Routing     hold   10      4.1     0.1     0.5     1.7     -1.9
==========  =====  ======  ======  ======  ======  ======  ======

Runs 12c and 12d cover every judged loss. The clock-tree hold loss is the worst FF hold at
the end of the stage less the worst at the start of global routes. With the setup margin kept,
the stage ends at +10.7 ps on ends that its hold repair could not reach without setup, and
the global routes start at 0.0 ps (12c) and +2.9 ps (12d), where arc_slice-10 went from
+15.0 to -1.3 ps.

3 Slack correlation
===================

``make measure-correlation MEASURE_STAGE=routed`` on each final slice gave the figures below:
the pairs of the 500 worst setup paths more than 15 ps apart, the mean of extracted less
global-route slack and the largest difference.

======  ==============================
Run     Pairs apart, mean, largest
======  ==============================
10      407, +29.5, 109.4 ps
12a     64, +7.0, 49.3 ps
12b     374, +25.6, 107.1 ps
12c     360, +21.8, 77.9 ps
12d     95, +7.6, 81.8 ps
======  ==============================

The crowding factors bring the estimate within reach, and the hold repair's change alone
does not. On 12d the 95 pairs apart end at bucket bank registers (32), ports (27), SRAM pins
(17) and the candidate store (13). The largest, at a bucket bank's queue_start register,
reads +73.5 ps on global routes and +155.3 ps extracted. On global routes it runs through a
two-pin net from an AO32x1 at (105, 124) um to a buffer at (153, 124) um, whose 48 um the
global router turns into 21.2 fF of wire, against 9.1 fF extracted from the detailed route.
That net's delay and slew (143 ps, 282 ps) take the path, and a detour of the global route
that the detailed router does not take is a cause that crowding factors cannot reach.

Two more trials took 12d's flow with the routing stage's layer adjustment lowered from 0.25 to
0.15 (12e) and 0.10 (12f), so that the global router sees more of each layer and detours
less. Both routed without violations and covered every margin. They read 106 of 500 pairs
apart (up to 43.3 ps) and 52 of 500 (up to 56.3 ps), so the count moves by tens of pairs from
build to build and follows no trend in the setting, and the adjustment stays at 0.25.

4 The default build
===================

Commit 98460be takes the changes of run 12d into the flow: every hold repair of the slice
keeps its stage's setup margin (flow/arc_slice/cts.tcl, route.tcl and eco.tcl), and the
slice's stages read the crowding factors unless make gets ``ESTIMATE_CROWDING=0``. The top's
stages never read them, since the top of arc_slice-11 built with them ended its detailed route
with 5 router violations. Both levels were rebuilt at 8 threads (``make slice-final
slice-views top-final``) as runs arc_slice-13 and arc_top-13. The slice's stage summaries and
final DEF equal those of 12d at 4 threads.

The top's route and routed repair summaries read +36.1 ps of setup at SS, +24.3 ps of hold at
SS and +8.4 ps at FF, with no router violation, where arc_top-10 read +6.3 and +7.7 ps.

5 Sign-off
==========

The slice's whole sign-off run on arc_slice-13 (``signoff run signoff/arc_slice.toml -j 4``,
started at 98460be, final DEF 5059ba67be11) ended SIGNOFF OPEN with 27 checks passed and only
mutants and goals open, both listed in signoff/pending. Its excerpt was committed at 902be02
and has since been replaced by that of the run of bc4d772. Its figures are listed below
against the run on arc_slice-10.

====================  ==============  ==============
Figure                arc_slice-10    arc_slice-13
====================  ==============  ==============
Setup slack           +19.4 ps        +17.2 ps
Hold slack            +9.1 ps         +12.6 ps
Power                 110.42 mW       110.67 mW
Static drop           0.40%           0.40%
Cell area             14,546 um2      14,534 um2
Router violations     0               0
====================  ==============  ==============

The sign-off reads setup 2.2 ps above the flow's +15.0 ps and hold 1.1 ps below its +13.7 ps.
That run was made without ``--record``. On a new machine the slice was rebuilt from the
committed files at 14737fa with the same final DEF, and its whole run with ``--record``
(``--out build/signoff/arc_slice``) gave the same figures, SIGNOFF OPEN with 26 checks passed
and record not applicable, and wrote them to runs/signoff.csv. Its excerpt was committed at
2d7da17 and has since been replaced by that of the run of bc4d772. The top's configuration
takes the new power of each slice, 110.7 mW (commit 71b13e4).

6 The top's margins
===================

Commit e84e410 writes the top's worst slack before each stage's repair into its stage
summaries. A build of the top with it, from the same slice views, gave the final DEF of
arc_top-13 (063a05c741e1) and the losses below, against the top's own margins.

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

Trial arc_top-14a then gave the top the slice's margins (130 ps of placement setup, 80 and
15 ps at the tree, 10 and 10 ps at routing) and kept its hold repairs above the setup margin.
Its summaries read +71.9 ps at the end of placement, +56.5 ps with the tree, +83.0 and
+15.0 ps after the tree's repair (1,418 hold buffers), +64.1 and +5.2 ps on global routes,
+62.6 and +13.3 ps after their repair, and +82.6 ps of setup and +12.7 ps of hold at FF once
extracted. Every loss lay within the slice's margins (15.4, 18.9, 9.8, -20.0 and 0.6 ps). Its
detailed route ended with 2 violations, both Lef58EolKeepOut on M5 at (32.35, 208.0) um
between net3160 and net3162, the tie-high nets of write-mask pins 52 and 54 of the input
FIFO's low register file, which the router reported as more nets than tracks. A third routing
pass with those two nets' wires removed, and in a second try with the wires of the 93 nets of
every cell within 10 um removed, ended with the same 2 violations. The flow stops on a router
violation, so the trial was not adopted. Its scripts were not kept.

Two more trial tops, built at 4 threads on the same slice views, changed only the two margins
that fell short and kept the rest of the top's flow: arc_top-14b with 130 ps of placement
setup and 15 ps of clock-tree hold, arc_top-14c with 130 and 10 ps. Their stage summaries
are listed below in ps, setup at SS and hold at FF.

==============================  ==============  ==============  ==============
Item                            13              14b             14c
==============================  ==============  ==============  ==============
Placement, ideal clocks         +61.2           +71.9           +71.9
Tree, before repair             -25.9, -34.7    +56.5, -33.4    +56.5, -33.4
Tree, after repair              +11.7, +6.1     +10.6, +15.0    +27.7, +10.0
Hold buffers at the tree        not kept        1,596           971
Global routes, before repair    +16.3, -1.6     +12.2, +5.5     +30.0, +3.9
Global routes, after repair     +24.8, +9.3     +11.3, +8.5     +28.3, +8.4
Extracted route                 +36.1, +8.4     +22.6, +8.3     +38.9, +8.3
Router violations               0               0               0
==============================  ==============  ==============  ==============

Both covered every loss, with clock-tree hold losses of 9.5 ps (14b) and 6.1 ps (14c).
Commit cc0767c takes the margins of 14b, the slice's for these two stages, which leave 5.5 ps
of headroom on the clock-tree hold loss against 3.9 ps. The top built with it at 8 threads,
arc_top-15, has 14b's final DEF (11a6d09880eb). Its tree stage's hold repair, which keeps no
setup margin at the top, took the stage's setup from the +27.7 ps of 14c to +10.6 ps, so
the top ends at +22.6 ps of setup where 14c ends at +38.9 ps.

The top's whole sign-off run on arc_top-15
(``signoff run signoff/arc_top.toml -j 4 --record``, started at 56aaae6, each slice at 110.7
mW) ended SIGNOFF OPEN with 25 checks passed and mutants, ir (a tool row), levels and goals
open, each listed in signoff/pending. Its excerpt was committed at 491bbba and has since been
replaced by that of the run of bc4d772. It read setup at +14.0 ps and hold at +5.5 ps,
against +4.2 and +5.1 ps on arc_top-10 and the flow's +22.6 and +8.3 ps, and 521.4 mW.
