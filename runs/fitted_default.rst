==================================================
Scan chain ends and the fitted layer RC by default
==================================================

Until these runs the flow kept the platform's layer RC by default, because a slice built with
the values fitted to extraction missed the sign-off's setup by 4.3 ps on a scan input path
(Measurements across levels and stages, sections 9.5 and 9.6). The chains started 35 to
260 um from their scan_in pins, while the port budget assumes a register within 20 um. These
runs move each chain's ends to the flops nearest its scan ports, repair slew once more after
hold repair on the routed database, take the margins that cover the losses of the fitted
builds, and fit the layer RC again to layouts of the current RTL. The slice RTL is that of
86c7644 in every run.

1 Trial builds
==============

Six trial slices were built from the same synthesized netlist, each in a build folder of its
own at 4 threads, with the stitching of commit aba85cd. Runs arc_slice-9e and 9f also had the
routed repair of commit 3ee6f2a. They differ in layer RC and margins, as listed below. The
fitted values of these trials are those of the earlier fit to the layouts of measure-2 and
measure-3a.

========  ==========  ==============  ================  ================  ==================
Run       Layer RC    Placement       Clock-tree        Routing           Final DEF
                      setup (ps)      setup, hold (ps)  setup, hold (ps)  sha256
========  ==========  ==============  ================  ================  ==================
9a        platform    0               15, 5             10, 5             27a125e1fdc7
9b        fitted      0               80, 10            10, 10            8862f599ffa3
9c        fitted      110             80, 15            10, 10            35881ceb7af0
9d        fitted      130             80, 25            10, 10            092d0655ad9a
9e        fitted      130             80, 15            10, 10            3536a7133e64
9f        fitted      130             80, 20            10, 10            not routed
========  ==========  ==============  ================  ================  ==================

At stitching, each chain's first flop lay 13.4 to 27.1 um from its scan_in pin and its last
flop 2.6 to 4.9 um from its scan_out pin in every run (scan_chains.txt of the place stage).

The stage summaries are listed below, with setup at SS and hold at FF in ps.

=========================  ========  ========  ========  ========  ========  ========
Item                       9a        9b        9c        9d        9e        9f
=========================  ========  ========  ========  ========  ========  ========
Placed setup WNS           +23.1     +12.1     +42.9     +46.2     +46.2     +46.2
Placed SLVT share          12.14%    10.51%    17.17%    19.48%    19.48%    19.48%
Tree, before repair        -131.5,   -111.0,   -71.9,    -62.0,    -62.0,    -62.0,
(setup, hold)              -32.5     -32.1     -32.2     -28.2     -28.2     -28.2
Hold buffers at the tree   2,221     3,333     4,763     11,982    4,766     7,836
Tree, after repair         +6.4,     +13.6,    +33.7,    +2.2,     +11.5,    +5.9,
(setup, hold)              +6.0      +10.0     +15.0     +25.0     +14.2     +19.7
Global routes, before      -60.9,    -18.4,    +9.2,     -24.5,    -14.7,    -50.8,
repair (setup, hold)       -7.0      +0.3      -2.1      +9.4      +1.0      +1.2
Global routes, after       +0.1,     +1.4,     +2.6,     -24.9,    +1.1,     -50.9,
repair (setup, hold)       +7.4      +10.0     +10.5     +18.5     +10.7     +17.2
Extracted route            -1.3,     -6.1,     +20.9,    -0.4,     +5.3,     stopped
(setup, hold)              +5.6      +3.9      +11.8     +17.7     +11.3
Final (setup, hold)        +1.1,     +15.6,    +5.6,     +6.2,     +14.3,
                           +10.1     +9.7      +11.9     +17.3     +14.2
Slew violations, final     1         0         1         0         0
Router violations          0         0         0         0         0
Cells, final               96,712    97,624    99,010    104,351   99,630
=========================  ========  ========  ========  ========  ========  ========

Run 9f stopped at the route stage, since its global routes after repair read -50.9 ps, below
the stage's floor of -30 ps. Its 7,836 hold buffers at the tree, against 4,766 with the 15 ps
margin of 9e, left too little room for the setup repair. Run 9d's 25 ps margin took 11,982.

2 Losses against margins
========================

The losses, measured as in duboisia-arc stage margins, section 1, are listed below in ps,
each against its build's own margin.

==========  =====  ===========  ===========  ===========  ===========  ===========  ===========
Stage       Check  9a           9b           9c           9d           9e           9f
==========  =====  ===========  ===========  ===========  ===========  ===========  ===========
Placement   setup  154.6 / 0    123.1 / 0    114.8 / 110  108.2 / 130  108.2 / 130  108.2 / 130
Clock tree  setup  67.3 / 15    32.0 / 80    24.5 / 80    26.7 / 80    26.2 / 80    56.7 / 80
Clock tree  hold   13.0 / 5     9.7 / 10     17.1 / 15    15.6 / 25    13.2 / 15    18.5 / 20
Routing     setup  1.4 / 10     7.5 / 10     -18.3 / 10   -24.5 / 10   -4.2 / 10    not routed
Routing     hold   1.8 / 5      6.1 / 10     -1.3 / 10    0.8 / 10     -0.6 / 10    not routed
==========  =====  ===========  ===========  ===========  ===========  ===========  ===========

Run 9e is the first build in which every judged margin covers its loss. A placement margin of
130 ps left the placed setup at +46.2 ps, and the tree then read -62.0 ps, so the loss of
108.2 ps lies within the margin. With 110 ps (9c) the loss was 114.8 ps. The clock-tree hold
loss does not shrink as the margin grows. With margins of 10, 15, 20 and 25 ps the global
routes' worst hold stayed between -2.1 and +9.4 ps, because the worst paths at global route
are not those that the tree stage repaired. On 9e they end at the original-point SRAMs'
write data pins, clocked about 90 ps after the load FIFO registers that drive them. With the
15 ps margin the loss was 17.1 ps in 9c and 13.2 ps in 9e, so this margin covers one build of
two, and the larger margins cost hold buffers and setup (9d, 9f).

3 Sign-off slack
================

``signoff run signoff/arc_slice.toml --only slack,electrical`` was run on four of the trial
slices. Its figures are listed below.

=====  ================  ================  ==========================================
Run    Setup (ps)        Hold (ps)         Electrical
=====  ================  ================  ==========================================
9a     +5.5              +9.7              fail, slew at a delay cell's output in shift
                                           mode (0.373 ns against 0.32 ns)
9b     +5.1              +9.0              pass
9c     +3.9              +10.8             fail, slew at a delay cell's output in shift
                                           mode (0.336 ns against 0.32 ns)
9e     +20.0             +11.9             pass
=====  ================  ================  ==========================================

No scan input path is among the worst setup paths of any run. On 9b the worst path runs from
a bucket bank's stage_pending register to its table SRAM's address. Both slew misses are
delay cells of the last hold repair driving macro data pins, which led to the repair of commit
3ee6f2a.

4 Layer RC
==========

The table of ``make measure-rc MEASURE_STAGE=routed`` on 9b and 9e, against the values then
fitted to the layouts of an earlier RTL, missed on two layers each, as listed below.

=====  ==================  ==================
Layer  9b, C (%)           9e, C (%)
=====  ==================  ==================
M2     -6.5                -5.0
M3     +2.2                +0.8
M4     +2.9                +2.2
M5     -0.7                +0.9
M6     -6.2                -6.0
=====  ==================  ==================

Resistance was within 0.1% on every layer. The extracted capacitance per um of M2 and M6 is
higher on the layouts of the current RTL, which parks result words in the accumulators. The
values were therefore fitted again (``make layer-rc-fit MEASURE_STAGE=routed`` with
``MEASURE_RC_FIT_ALSO``) to three layouts of the current RTL together: the slice of 86c7644
behind the whole sign-off runs (40754292ec64), 9b and 9e. The joint fit gave M2
0.1945 fF/um and M6 0.1987 fF/um, and the flow's values are flow/common/layer_rc.tcl as so
generated.

5 Slack correlation
===================

``make measure-correlation MEASURE_STAGE=routed`` on 9b read 310 of 500 pairs more than 15 ps
apart, with the extracted slack 19.5 ps above the global-route slack on average, from -2.1 to
+61.6 ps. That is closer than measure-4 (332 of 500, up to 121.3 ps), since the scan input
paths no longer lead the list, but it still misses.

6 The default build
===================

Commit fcdb6e1 makes the fitted layer RC and its margins the flow's default, with the values
fitted again to the three layouts of the current RTL (section 4). Both levels were rebuilt
from it at 8 threads (``make slice-final slice-views top-final``), as runs arc_slice-10 and
arc_top-10. The slice's stage summaries are listed below against trial 9e, in ps.

=========================  ==============  ==============
Item                       9e              10
=========================  ==============  ==============
Placed setup WNS           +46.2           +84.5
Placed SLVT share          19.48%          21.36%
Tree, before repair        -62.0, -28.2    +19.1, -32.4
Hold buffers at the tree   4,766           5,357
Tree, after repair         +11.5, +14.2    +22.8, +15.0
Global routes, before      -14.7, +1.0     -25.9, -1.3
repair
Global routes, after       +1.1, +10.7     +0.3, +11.6
repair
Extracted route            +5.3, +11.3     +12.8, +7.5
Final (setup, hold)        +14.3, +14.2    +13.6, +12.0
Cells, final               99,630          100,195
Cell area, final (um2)     14,386.4        14,546.1
=========================  ==============  ==============

The final slice has no router, slew or capacitance violation, and 26.1% of its standard
cells are SLVT. At stitching its scan chains' first flops lay 16.7 to 25.0 um from their
scan_in pins.

The losses of arc_slice-10 against the default margins (``make measure-margins``) are listed
below in ps.

==========  =====  ======  ======  =======
Stage       Check  Margin  Loss    Verdict
==========  =====  ======  ======  =======
Placement   setup  130     65.4    covers
Clock tree  setup  80      48.7    covers
Clock tree  hold   15      16.3    short
Routing     setup  10      -12.5   covers
Routing     hold   10      4.1     covers
==========  =====  ======  ======  =======

The clock-tree hold loss comes from the clock nets' estimate. The twelve worst hold ends on
global routes are shift paths from a flop's QN to the next flop's SI, which the placement
estimate put at +15.2 to +23.1 ps. The global routes added 15 to 31 ps to their capture clocks
and 7 to 11 ps to their launch clocks, which left -1.3 to +3.7 ps. A larger margin repairs
other paths and does not reach these (section 2).

The layer RC table of the final slice against OpenRCX, from scripts/checks/layer_rc.py as
``make measure-rc`` runs it, is listed below. Every layer lies within 5% on both values.

=====  ==========  =========  =========  ======  =========  =========  ======
Layer  Wire (um)   Flow R     OpenRCX R  R (%)   Flow C     OpenRCX C  C (%)
                   (ohm/um)   (ohm/um)           (fF/um)    (fF/um)
=====  ==========  =========  =========  ======  =========  =========  ======
M2     111,512     29.722     29.719     +0.0    0.1945     0.1975     -1.5
M3     172,432     31.282     31.279     +0.0    0.1628     0.1601     +1.7
M4     147,216     18.014     18.011     +0.0    0.1952     0.1925     +1.4
M5     107,058     18.988     18.987     +0.0    0.1532     0.1532     +0.1
M6     137,642     11.880     11.880     -0.0    0.1987     0.1991     -0.2
=====  ==========  =========  =========  ======  =========  =========  ======

The values were fitted to three layouts, none of them this one, and the fit explains the
capacitance to R2 0.973 on it.

The slack correlation of the final slice missed by more than on trial 9b: 407 of 500 pairs lie
more than 15 ps apart, the extracted slack 29.5 ps above the global-route slack on average,
from -2.5 to +109.4 ps. The global-route WNS reads -35.5 ps at the address pin of a bucket
table SRAM, where extraction reads +32.1 ps.

The top of arc_top-10, built on the slice's new views, ended its routed repair at +6.3 ps of
setup at SS and +7.7 ps of hold at FF, against +32.9 and +8.3 ps on the build of 86c7644.
The sign-off's slack check of the top (``--only slack,electrical``) passed at +4.2 ps of
setup, on the path from the input m_axis_tready to an output FIFO slot register, and +5.1 ps
of hold.

7 Whole sign-off runs
=====================

The whole sign-off runs of both levels on these layouts were made with ``--record``. Their
excerpts were committed at 4f0ccbb (slice) and b97ffd7 (top) and have since been replaced by
those of the runs of bc4d772, and their figures in runs/signoff.csv by those of the runs with
``--record`` at 14737fa and 56aaae6. The slice's run,
``signoff run signoff/arc_slice.toml -j 4 --record`` started at fcdb6e1, ended SIGNOFF OPEN
with 26 checks passed and only mutants and goals open, at +19.4 ps of setup and +9.1 ps of
hold, and 110.42 mW at full load. The top's configuration then took that power for each slice
(commit 3cfa906), and the top's run, started there, ended SIGNOFF OPEN with 25 checks passed
and mutants, ir (a tool row), levels and goals open, at +4.2 ps of setup, +5.1 ps of hold and
520.2 mW. Its drop reads 5.01% on VDD and 4.57% on VSS with the slice's current at its
straps' midpoints, and the own check with the load spread 1.82% and 1.31% (Static drop of the
top with the slices' load spread, section 9).

8 The global-route estimate's crowding
======================================

The router's global-route estimate weights each layer's capacitance per um by factors for
lone and crowded gcells, on top of the fitted values, which already hold the layout's
density. Tools of the flow, section 5, gives the diagnosis and the estimates tried. Factors
fitted to extraction (``make estimate-crowding-fit``) were read at fcdb6e1 only with
``ESTIMATE_CROWDING=1``. Run arc_slice-11 is arc_slice-10's flow with them, at 8 threads. Its
placed and clock-tree databases equal arc_slice-10's, and the rest is compared below.

===============================  ==============  ==============
Item                             10              11
===============================  ==============  ==============
Global routes, before repair     -25.9, -1.3     +6.1, -1.9
(setup, hold)
Global routes, after repair      +0.3, +11.6     +0.6, +11.1
Extracted route                  +12.8, +7.5     -1.2, +11.3
Final (setup, hold)              +13.6, +12.0    +1.2, +13.3
Sign-off setup, hold             +19.4, +9.1     +1.6, +10.5
Clock-tree setup, hold loss      48.7, 16.3      16.7, 16.9
Routing setup, hold loss         -12.5, 4.1      1.8, -0.2
Correlation, pairs apart         407 of 500      62 of 500
Correlation, mean and largest    +29.5, 109.4    +5.2, 61.6
===============================  ==============  ==============

The factors bring the global-route slack within 15 ps of extraction on 438 of the 500 worst
paths, and the pairs left apart mostly touch SRAM macros. The route stage then no longer
repairs against a pessimistic estimate, so the slice ends with +1.6 ps of setup in the
sign-off instead of +19.4 ps. The top built on arc_slice-11 with the same factors
(arc_top-11) ended its detailed route with 5 router violations, which stops its flow. For
these reasons the factors did not become the default at fcdb6e1, and the correlation target
stayed missed on the default build. Commit 98460be later made them the slice's default, with
every hold repair of the slice kept above its stage's setup margin, while the top's stages
still do not read them ('Hold repair within the setup margin, crowding factors', section 4).
