==========================================
Measurements across levels and stages
==========================================

These runs measure the targets that the sign-off does not: timing of the top flat with its
four slices, the SLVT share, the slices' starting utilization and channels, standard-cell idle
power, the layer RC table with its slack correlation, and the stage margins. They use the
targets of flow/measure.mk with ``MEASURE_STAGE=placed`` and ``MEASURE_STAGE=routed``, on the
layouts that the slice and top flows of the same working tree had built. That tree held flow
changes not yet committed, so the layouts are named by their content below. Run measure-1 is
an earlier pair of layouts, kept for the stage margins and for comparison. Sections 1 to 8
give the figures of measure-2, with the scripts as they stand at commit d63b934. Run
measure-3 (section 9) fits the layer RC to extraction, builds the slice with the fitted values
in trial builds and measures the layer RC table, the slack correlation and the stage margins
again on the slice alone. At commit 391975b the flow read the fitted values only when make
was given ``LAYER_RC=fitted``, so the figures of sections 5 to 7 were those of the default
flow then (section 9.9). Commit fcdb6e1 made the fitted values the default, and runs
measure-5 and measure-6 (sections 11 and 12) measure the default flow with them.

==========  ==========================================  ============
Run         Input                                       sha256
==========  ==========================================  ============
measure-1   slice floorplan DEF                         d416316c5d99
measure-1   slice placed DEF                            98891d3eefcd
measure-1   slice final DEF                             a99e050824f3
measure-1   top placed DEF                              50d270090fa7
measure-1   top final DEF                               3402250ee35b
measure-2   slice floorplan DEF                         e0070934cb20
measure-2   slice placed DEF                            d566627ee9dd
measure-2   slice final DEF                             9089e3f1a6ec
measure-2   top placed DEF                              ac151d2890be
measure-2   top final DEF                               f2cb9eaf8a87
measure-3a  slice final DEF, first fitted RC            9526f44124c4
measure-3b  slice final DEF, RC fitted to two layouts   f9663feadd2d
measure-3c  slice final DEF, margins of section 9.4     0427593cb2c7
==========  ==========================================  ============

The macros' Liberty is a typical view only, so every timing figure is an estimate in that
respect, as in the flows' own records. ``make measure-bad`` ran each script on its bad input
in tests/cases/measure in both runs, and each failed on the expected item.

1 Flat timing
=============

The top's netlist and the slice's netlist are linked with their hierarchy in one session of the
layout tool for each mode and corner, with each slice copy's parasitics read under its
instance. A boundary path is one whose start and end lie on different sides of a slice's edge,
and the worst such path into each endpoint is listed. 844 endpoints have one. On the routed
layouts the parasitics are OpenRCX extractions with the platform's rules and the clocks are
propagated. The results of measure-2 are listed below.

============  ===========  ==========  ================  ===============  ========
Mode, corner  Setup WNS    Hold WNS    Boundary setup    Boundary hold    Verdict
              (ps)         (ps)        worst (ps)        worst (ps)
============  ===========  ==========  ================  ===============  ========
func SS       +23.4        +21.1       +59.0             +133.7           pass
func FF       +179.1       +8.5        +268.1            +51.9            pass
shift SS      +9,055.7     +21.1       +9,227.3          +133.7           pass
shift FF      +9,293.0     +8.5        +9,436.4          +51.9            pass
============  ===========  ==========  ================  ===============  ========

The worst boundary setup path runs from u_slice3's load_word_data[71] register to
scan_out[30], and the worst boundary hold path from the spine register
g_port[3].u_port.ld_data_q[111] into u_slice3's load_word_data[111]. The worst hold path of
the whole design, +8.5 ps at FF, lies inside u_slice1 (u_result.res_data[20] to res_data[14]),
where the slice's own extracted report read +8.9 ps. Measure-1 read +20.3 ps of setup and
+8.7 ps of hold, with all boundary paths met as well.

On the placed layouts, with the placement estimate and ideal clocks, func SS reads -76.6 ps of
setup with 9 boundary endpoints failing, the worst -56.6 ps from scan_in[18] into u_slice2, and
func FF reads -7.9 ps of hold. These are estimates before any tree and are not judged.

2 SLVT share
============

The share is counted on the final DEFs, with taps, fillers and decaps left out and each slice
copy counted in full at the top.

==========  ===========  ==============  =======  ======
Level       SLVT cells   Standard cells  Share    Limit
==========  ===========  ==============  =======  ======
arc_slice   23,124       96,929          23.86%   32%
arc_top     1,962        17,420          11.26%   32%
All levels  94,458       405,136         23.32%   32%
==========  ===========  ==============  =======  ======

Measure-1 read 19.08% over all levels.

3 Utilization and channels
==========================

The slice's starting utilization is its floorplan DEF's standard-cell area, 13,053.0 um2 of
82,733 cells, over its core of 34,881.4 um2 less the union of its 13 macros and their 2 um
halos inside the core (13,798.3 um2): 61.91%, against 62% within 3 points, as the floorplan
check counts it. Both channels between side-by-side slices on the final top measure
11.976 um, against at most 12 um.

4 Idle power
============

The workload's run of the top bench is simulated on the final netlists of both levels, with
cell models from the kit's Liberty functions, a model for each clock-gate size and the SRAM
models of rtl/macros. It writes SAIF for the two windows that the bench prints: busy from the
first input beat to the last output word (31 to 41,482 ns) and idle over the quiet window after
the traffic, with both clocks running (41,582 to 43,582 ns). The netlist run passes the bench
and prints the same windows as the RTL. Power is read by OpenROAD at the typical corner with
the OpenRCX SPEF, and the standard-cell power is the total less the macros.

Every flop output of the slices, and 29.7% of all their pins, come from the netlist trace. The
top's own cells are left out of that trace, which otherwise stops the simulator's build, so
its flops take the activity of their RTL registers of the same name from an RTL run of the same
windows: 4,272 of 4,400 flops, 97.1%. The power tool propagates the rest from the flops'
outputs. The figures are listed below.

==========  ===========  ===========  ========
Part        Idle (mW)    Busy (mW)    Ratio
==========  ===========  ===========  ========
arc_top     4.132        5.689        72.6%
u_slice0    0.649        24.911       2.6%
u_slice1    0.649        26.283       2.5%
u_slice2    0.649        27.783       2.3%
u_slice3    0.649        29.269       2.2%
Block       6.729        113.935      5.9%
==========  ===========  ===========  ========

The block's idle power is 5.9% of full load, against at most 15%. The slices idle at 0.65 mW,
of which 0.45 mW is leakage and 0.18 mW the clock cells that still switch. The top idles at
72.6% of its own busy power: its clock pins and clock gates are propagated from the clock,
which credits no clock gating at the top, so its idle share is overstated.

On one slice's busy window, the layout tool's report_power gave 332 mW of sequential power
where OpenROAD gave 23.4 mW from the same netlist, SPEF and SAIF, about 25 fJ a clock on a
single SDFHx1, so the layout tool is not used for power.

5 Layer RC and slack correlation
================================

The layer RC table compares the per-um values that the flow's estimates use, the set_layer_rc
lines of the platform's RC script that every stage sources, with values fitted to OpenRCX
extraction of the final slice. The fit takes the 99,353 routed signal nets, leaves out the
1,775 clock and non-default-rule nets, and fits each net's extracted capacitance and summed
resistance as per-um values times its length on each layer, with a resistance per via. It
explains the resistance fully (R2 1.000) and the capacitance to R2 0.971. The table is listed
below, with the flow against extraction in the last columns.

=====  ==========  =========  =========  ======  =========  =========  ======
Layer  Wire (um)   Flow R     OpenRCX R  R       Flow C     OpenRCX C  C
                   (ohm/um)   (ohm/um)   (%)     (fF/um)    (fF/um)    (%)
=====  ==========  =========  =========  ======  =========  =========  ======
M2     110,981     46.23      29.72      +55.5   0.1845     0.1856     -0.6
M3     167,707     36.33      31.29      +16.1   0.1540     0.1663     -7.4
M4     141,038     20.31      18.02      +12.7   0.1894     0.2018     -6.1
M5     108,144     19.30      18.99      +1.6    0.1716     0.1564     +9.7
M6     133,507     11.86      11.88      -0.2    0.1761     0.1899     -7.2
=====  ==========  =========  =========  ======  =========  =========  ======

Only the resistance of M5 and M6 and the capacitance of M2 lie within 5%, so every layer
misses the target on one value or both. Measure-1 gave the same resistances, and
capacitances within 5 points of these. M1 and M7 carry no slice wiring to fit, since M1
holds under 0.2% of the wire and the slice routes no signal on M7. The fitted vias read 0.87 to
1.08 ohm a cut, where the RC script sets 11.8 to 17.2 ohm (in its kilohm units, 0.0118 to
0.0172), which the table does not judge.

For the slack correlation, the final slice's wires are taken off in a session of the layout
tool, the same placement is routed globally under the flow's layers and 25% adjustment, and the
500 worst setup endpoints at SS are listed with their global-route slack and their slack once
the OpenRCX SPEF is read on the same netlist. The global-route WNS is -17.3 ps, where the slice
flow's own extraction read +3.1 ps after its routed repair rounds.

The pairs of both runs are compared below.

==================================================  =================  =================
Item                                                measure-1          measure-2
==================================================  =================  =================
Pairs more than 15 ps apart                         325 of 500         330 of 500
Mean of extracted less global-route slack           +30.3 ps           +22.4 ps
Range                                               +0.2 to +222.2 ps  -13.9 to +106.1 ps
==================================================  =================  =================

The estimate is pessimistic on 450 of measure-2's pairs. Its widest pair ends at
u_store.g_orig[1].u_orig.u_macro/ce_in (+5.1 ps on global routes, +111.2 ps extracted).
Measure-1's widest pair ended at u_sched.g_bank[3].u_bank.u_table.u_macro/wd_in[0], and its
path passes four INVx1 repair cells, whose loads read 22.5 fF on global routes against 10.5 fF
extracted, and the path's arrival was 255 ps later on global routes. The excess resistance of
M2 to M4 and global routes longer than the detailed ones are the causes that the reports show,
and their shares were not separated.

6 Stage margins
===============

The margin table and its derivation are in duboisia-arc stage margins, section 2. On measure-2
the flow's margins cover the measured loss for routing setup and hold. Placement setup (88.5 ps
lost against 0 ps), clock-tree setup (45.5 against 15) and clock-tree hold (17.8 against 5) are
missed. Measure-1 missed routing hold as well (13.7 against 5).

7 Targets
=========

The targets that these scripts measure are listed below with their figures from run
measure-2. Each miss belongs in signoff/pending under the key in the last column.

============================  ====================================  =======  ==================
Target                        Figure (measure-2)                    Verdict  Key
============================  ====================================  =======  ==================
Flat timing, all modes and    setup +23.4 ps, hold +8.5 ps,         pass
corners                       boundary paths all met
SLVT at most 32% of cells     23.32% over all levels                pass
Starting utilization 62%      61.91%                                pass
Channels at most 12 um        11.976 um                             pass
Idle at most 15% of full      5.9%, estimated                       pass
load
Layer RC within 5%            M2 R +55.5%, M5 C +9.7%, no layer     miss     rc_table
                              within on both
Slack correlation 15 ps       330 of 500 pairs apart, up to         miss     slack_correlation
                              106.1 ps
Stage margins cover losses    3 of 5 judged margins short, 4 of 5   miss     stage_margins
                              on measure-1
============================  ====================================  =======  ==================

8 Not run or estimated
======================

- The layer RC table and the correlation cover the slice only, as the specification asks, so
  the top's M7 is not fitted.
- Flat timing uses the kit's SS and FF Liberty and a typical-only view of the macros. It reads
  the OpenRCX SPEFs that these runs extracted, not the flows' own.
- The margins are differences of worst slacks from the slice's stage summaries. The top's
  summaries hold no slack before each stage's repair, so the top is not measured.
- Idle power is an estimate. Combinational activity is propagated from the flops without
  glitches, the top's flops take RTL activity and its clock gating is not credited, the
  corner is typical, and a bit that is high when a window opens and then toggles keeps one
  extra toggle from the simulator's count.
- No power figure was taken on the placed layouts, which have no clock tree.

9 Run measure-3: the flow's own layer RC
========================================

The fit of section 5 now writes the values that ``LAYER_RC=fitted`` reads. ``make
layer-rc-fit`` runs scripts/checks/layer_rc.py with ``--write-rc`` on the routed slice and its
OpenRCX SPEF, and writes flow/common/layer_rc.tcl. It holds set_layer_rc with the fitted resistance and
capacitance of M2 to M6, the fitted resistance of vias V1 to V5, and set_wire_rc -signal at
the fitted values weighted by each layer's share of the wire, which the placement estimate
uses. With ``LAYER_RC=fitted``, every stage of both levels sources it right after the
platform's RC script, and so do the measurement scripts that repeat the flow's estimates. M1,
M7, the higher vias and the clock estimate keep the platform's values, except that the
clock-tree stage's clock wires on M5 take M5's fitted values. ``make measure-rc`` then reads
the platform's script and the fitted file in that order, the last value set winning.

The slice was built to GDS with ``make slice-final THREADS=4`` four times in one working
tree, on the slice RTL of commit 34bf557, before the parked result words. The builds ran at
commits of that working tree, which was not kept, and at those commits the fitted file and
the margins were read by every build, with no switch. Each build is listed below with the
commit it ran at and the landed commit that holds the same change (section 9.9). No landed
commit holds the flow of measure-3a, whose fit of measure-2 alone was replaced before the
fitted file landed, so its row gives the nearest one. Their stage figures are the rows
arc_slice-7a to arc_slice-7c of the run table.

==========  =========  ===========  ==========================================================
Build       Built at   Landed as    Flow
==========  =========  ===========  ==========================================================
measure-2   503cd13    5140f88      platform RC, rebuilt as before
measure-3a  4b9e0d7    none         RC fitted to the final slice of measure-2, written by
                       (e67c5c2)    ``make layer-rc-fit`` as landed at e67c5c2
measure-3b  efecbd9    05fa762      RC fitted to the final slices of measure-2 and measure-3a
measure-3c  ac91a4d    391975b      as measure-3b, with the margins of section 9.4
==========  =========  ===========  ==========================================================

At commit 503cd13 (landed as 5140f88) the detailed router's thread count follows THREADS (4
here) instead of being 8 always. The slice built there gave measure-2's final DEF
(9089e3f1a6ec) and every one of its stage figures, so measure-2 stands as the run before.

9.1 Layer RC table
------------------

The first fit, on measure-2's slice alone, brought every resistance within 0.1% on the next
layout, but M5 capacitance read +5.4% and M4 +3.9% against measure-3a's extraction, whose
slice has 4% less M5 wire. Capacitance per um follows each layout's wiring density, so
measure-3b fits the two layouts together (``MEASURE_RC_FIT_ALSO``), 198,210 nets with R2 of
0.971 for capacitance and 1.000 for resistance. The flow's values at efecbd9 (landed as
05fa762) are listed below against the extraction of the two slices built with them, and
measure-2's platform values against its own (section 5).

=====  ========  ========  ======  ======  ======  ======  ==========  ==========
Layer  Flow R    Flow C    3b R    3b C    3c R    3c C    measure-2   measure-2
       (ohm/um)  (fF/um)   (%)     (%)     (%)     (%)     R (%)       C (%)
=====  ========  ========  ======  ======  ======  ======  ==========  ==========
M2     29.72     0.1853    0.0     -0.7    0.0     -1.9    +55.5       -0.6
M3     31.28     0.1658    0.0     -0.2    0.0     +0.2    +16.1       -7.4
M4     18.02     0.1983    0.0     +0.8    0.0     +2.0    +12.7       -6.1
M5     18.99     0.1525    0.0     +4.9    0.0     +3.2    +1.6        +9.7
M6     11.88     0.1885    0.0     +0.3    0.0     -2.8    -0.2        -7.2
=====  ========  ========  ======  ======  ======  ======  ==========  ==========

Resistance is within 0.05% on every layer. The fitted vias are 0.87 to 1.09 ohm a cut in every
layout. The table passes on measure-3b and measure-3c, with M5 capacitance at +4.9% on 3b the
narrowest. The fit is taken from the slice alone, so M7 at the top keeps the platform's value.

9.2 Slack correlation
---------------------

The correlation of section 5 was taken again on each final slice, with the fitted values in
both the global-route estimate and the flow that built the slice. The results are listed
below.

==================================  ============  ============  ============  ============
Item                                measure-2     measure-3a    measure-3b    measure-3c
==================================  ============  ============  ============  ============
Pairs more than 15 ps apart         330 of 500    392 of 500    274 of 500    329 of 500
Mean, extracted less global route   +22.4 ps      +27.5 ps      +19.5 ps      +22.9 ps
Widest pair                         106.1 ps      141.3 ps      112.4 ps      149.0 ps
WNS on global routes                -17.3 ps      -116.4 ps     -55.1 ps      -66.3 ps
WNS extracted                       -2.0 ps       -2.9 ps       -11.3 ps      -2.2 ps
==================================  ============  ============  ============  ============

The estimate stays pessimistic on 499 or 500 of the pairs, so the layer values were not the
main cause. To find it, the final DEF of measure-3b was given the same global route as in
slack_pairs.tcl, its estimate written with ``estimate_parasitics -global_routing -spef_file``
and its placement estimate with ``-placement -spef_file``, and each net's total capacitance
and resistance compared with the OpenRCX SPEF. This was a one-off diagnosis in the build
folder and is not a make target. The sums over the nets are listed below.

===============================  ==============  ==============  ==============  ==============
Estimate against extraction      All nets, C     All nets, R     Path nets, C    Path nets, R
===============================  ==============  ==============  ==============  ==============
Placement, fitted set_wire_rc    1.01            0.97            1.09            0.99
Global route, flow's estimate    1.17            0.98            1.31            1.07
Global route, gcell centres      1.21            1.18            1.35            1.30
===============================  ==============  ==============  ==============  ==============

The path nets are the 3,348 nets on the 500 worst global-route paths. The global-route
estimate's resistance sums within 2% of extraction over all nets, but its capacitance is 17%
above it, and 31% above on the path nets. The fitted per-um values times each net's detailed
wire give the extracted capacitance within 3% over all nets, so the excess lies in the global
routes, their lengths and layers, and not in the per-um values. On the path nets the
estimate's capacitance is 17% above the fitted values times their detailed wire, and
extraction gives these nets 11% less capacitance per um than the layer means, which together
make the 31%. The line "gcell centres" is the layout tool's estimate from gcell centres, which
makes the wires 18% long in resistance as well. The first pair of measure-3a shows the effect:
scan_in[3] to a chain's first SI passes one HB1xp67 delay cell whose load reads 18.6 fF on
global routes and 8.8 fF extracted, and its slack moves from -116.4 to +24.9 ps. With such weak
drivers, 30% more load is 40 to 150 ps. Fitted layer values cannot close this gap.

9.3 Stage results
-----------------

The stage summaries of each build are listed below. WNS and TNS are setup at SS, hold is
the worst at FF (at placement, at SS with ideal clocks), and SLVT is the share of standard
cells. Run time is from floorplan to GDS on four threads. Synthesis, which no change here
touched, took 42 seconds more in measure-2.

========================  ==============  ==============  ==============  ==============
Item                      measure-2       measure-3a      measure-3b      measure-3c
========================  ==============  ==============  ==============  ==============
Placed WNS, TNS (ps)      +14.4, 0        +22.6, 0        +12.0, 0        +12.0, 0
Placed hold (ps)          +5.7            +6.4            +7.5            +7.5
Placed cells              87,616          87,377          87,019          87,019
Placed SLVT share         9.01%           10.40%          9.01%           9.01%
Tree WNS, TNS (ps)        +9.4, 0         +4.6, 0         +15.9, 0        +2.0, 0
Tree hold (ps)            +5.7            +5.5            +5.4            +9.8
Tree cells                91,108          90,947          91,254          92,295
Tree SLVT share           10.54%          12.80%          9.94%           16.89%
Hold buffers at the tree  2,079           2,375           2,829           3,345
Routed WNS, TNS (ps)      +3.1, 0         +4.0, 0         +3.0, 0         +2.2, 0
Routed hold (ps)          +8.9            +8.3            +10.2           +9.4
Routed cells              96,929          96,244          96,922          97,804
Routed cell area (um2)    14,527.8        14,248.5        14,241.0        14,296.7
Routed SLVT share         23.86%          18.09%          14.43%          15.99%
Router violations         0               0               0               0
Run time                  3 min 58 s      3 min 55 s      4 min 11 s      3 min 59 s
========================  ==============  ==============  ==============  ==============

With the fitted values the routed slice meets timing as before with 1.6 to 2.0% less cell
area and an SLVT share of 14 to 18% instead of 24%, because repair no longer works against resistance that
the extracted layout does not have. The run time did not change.

9.4 Stage margins
-----------------

The losses of each build, measured as in duboisia-arc stage margins, section 1, are listed
below with the flow's margin of each build.

==========  =====  ==========  ==========  ==========  ==========  ==================
Stage       Check  measure-2   measure-3a  measure-3b  measure-3c  Margin, 2 to 3b
                                                                   and 3c (ps)
==========  =====  ==========  ==========  ==========  ==========  ==================
Placement   setup  88.5        106.4       83.9        83.9        0, 0
Clock tree  setup  45.5        42.0        76.2        51.6        15, 80
Clock tree  hold   17.8        4.4         8.2         14.5        5, 10
Routing     setup  0.2         -5.6        -9.5        -4.5        10, 10
Routing     hold   0.3         2.5         9.2         2.1         5, 10
==========  =====  ==========  ==========  ==========  ==========  ==================

Measure-3c took the margins that cover measure-3a and 3b by the method of the margins
document: 80 ps of clock-tree setup, 10 ps of clock-tree hold and 10 ps of routing hold. Its
clock-tree repair reached +2.0 ps, not the 80 ps asked, and the global routes then read
-49.6 ps, so the margin covers the loss of 51.6 ps only because the stage ended short of it.
Clock-tree hold lost 14.5 ps against the new 10 ps. Routing setup and hold are covered. The
margins cost 882 cells and 1.6 points of SLVT share against measure-3b, and the routed setup
was 0.8 ps lower.

The placement loss comes from the built tree. On measure-3b, the worst path after the tree
runs from a bucket bank's stage_pending register to its queue_level register, whose clock
arrives 48 ps before the launching register's, less 18 ps of common path. The next paths end
on clock-gate enables, whose gate clock pin arrives 83 to 115 ps before the registers that
launch the enable. Ideal clocks see neither. The tree stage's own repair recovered the loss in
every build (+2.0 to +15.9 ps).

The clock-tree loss comes from the global-route estimate's capacitance (section 9.2). On
measure-3b, the worst end on global routes, u_sched.g_bank[3].u_bank.head_home[4], read
+49.5 ps on the placement estimate and -60.3 ps on global routes. Both clocks moved by about
15 ps together, and its data path grew by 112 ps, mostly at an OA211x2 whose load read 19.5 fF
on the placement estimate and 36.3 fF on global routes, and the INVx2 after it. The routed
stage then reads setup 4.5 to 9.5 ps better than global routes, so part of the loss is the
estimate's and not the layout's.

9.5 Sign-off slack
------------------

The sign-off's slack and electrical checks were run on the final slices of measure-3b and
measure-3c (``signoff run signoff/arc_slice.toml --only slack,electrical``, and on 3c the
layout checks of ``make layout-slice`` as well). The results are listed below with the flow's
own figures. Measure-2's layout is the one on which the whole sign-off run at afe522b ended
SIGNOFF OPEN.

============  ==================  =================  ================  ===============
Build         Flow setup, hold    Sign-off setup     Sign-off hold     Other checks
              (ps)                (ps)               (ps)
============  ==================  =================  ================  ===============
measure-2     +3.1, +8.9          +15.8              +8.7              pass
measure-3b    +3.0, +10.2         -8.3, 2 ends       +8.6              electrical pass
measure-3c    +2.2, +9.4          -4.3, 1 end        +8.4              5 of 5 pass
============  ==================  =================  ================  ===============

Both misses lie on scan input ports into a chain's first SI, as in run arc_slice-6d::

    fail setup/func/SS: -0.008333 ns (at least 0), scan_in[4] to
      g_lane[2].u_lane.u_best3.best_key[62]$_DFFE_PP_/SI
    fail setup/func/SS: -0.004339 ns (at least 0), scan_in[3] to
      g_lane[1].u_lane.u_best3.best_key[24]$_DFFE_PP_/SI

The flow read +3.0 ps on the first, its worst end, and +12.6 ps on the second. Each path
passes a buffer and an HB2xp67 delay cell from hold repair, and its capture register's clock
arrives 48 and 47 ps before the mean arrival that the input delay counts from. Against the
flow's own extraction, the sign-off's reads 10 and 14 ps more data delay on these paths, from
about 10% more capacitance on the port net and the buffer's net (14.5 against 13.2 fF and
15.1 against 13.7 fF). On the second path its mean arrival and capture clock lie 12 and 9 ps
later than the flow's, which adds 3 ps more. With
the platform's values the flow read its routed slack 12.7 ps below the sign-off's. The fitted
values take that pessimism out of the flow, so the gap between the flow's extraction and the
sign-off's, up to 17 ps on these paths, is no longer covered. Measure-3c's margins narrowed
the miss but did not close it.

9.6 The scan input miss
-----------------------

The floorplan puts every signal pin in the 60 um span at the right end of the slice's bottom
edge, and fences each functional port's register within 20 um of its pin, as the port budget
of the slice's constraints assumes. The scan ports are left out of that fence, and the
stitching starts each chain at the bottom of the left half of its own strip. On measure-3c's
layout the eight scan_in pins lie together at x = 276.7 to 277.4 um, and the chains' first
flops lie 35 to 260 um from them. Chain 3 starts at g_lane[1].u_lane.u_best3.best_key[24],
at (107.4, 1.1) um, 170 um left of scan_in[3] at (277.0, 0.0) um. The path runs over 65 um of
port net, 63 um of it on M6, to rebuffer6753 (BUFx2), and over 106 um of M6 from there to
hold18012, which stands beside the flop's SI. The route stage's hold repair put hold18012 in
as a BUFx2, and a routed repair round turned it into an HB2xp67 delay cell. Its delay holds
the path's hold at FF, +35.4 ps in the sign-off, but at SS it is about half of the data path
(89 of 193 ps in the flow, 99 of 207 ps in the sign-off) and grows with the slow slew that the
106 um wire gives its input. The capture flop stands behind a clock gate, and its clock
arrives 47 ps (flow) and 50 ps (sign-off) before the mean arrival from which the port's input
delay counts. The flow's routed report read +12.6 ps on this path, the sign-off's -4.3 ps.
The difference of 16.9 ps is split below, in ps at SS, as the sign-off's figure less the
flow's. A later capture clock adds slack, and every other increase takes it away.

===================================  ======  ========  ==========
Item                                 Flow    Sign-off  Difference
===================================  ======  ========  ==========
Mean arrival, input delay reference  322.1   334.2     +12.1
Capture clock                        275.1   284.3     +9.2
Port net and port                    20.3    25.6      +5.3
rebuffer6753 (BUFx2)                 83.2    81.9      -1.3
hold18012 (HB2xp67)                  89.1    98.9      +9.8
Wire to SI and setup time            17.6    17.7      +0.1
Slack                                +12.6   -4.3      -16.9
===================================  ======  ========  ==========

The sign-off extracts the DEF again with OpenRCX and its own via resistance of 11.8 to 17.2
ohm a cut, where the flow's extraction takes the rules file, whose vias fit to about 1 ohm
(section 5). On the port net and the buffer's net it reads 8 and 11% more capacitance, most
of it coupling (7.55 against 6.97 fF and 14.62 against 13.22 fF), and 11% more resistance
(868 against 785 ohm and 1,425 against 1,279 ohm). The larger load slows the port's driver and
the buffer, and the delay cell's input slew rises from 111 to 124 ps. The clock nets read
later in the same way, on the launch reference more than on the capture flop. With the
platform's values the flow's estimates overstated such long nets before extraction, so repair
left slack that covered this gap, and the fitted values took that slack away. The landed
layout has the same structure. On the default build of section 9.9 (final DEF 40754292ec64)
scan_in[3]'s first flop lies 173 um from its pin behind a BUFx3, an HB2xp67 and an HB1xp67,
and the sign-off's slack check on that DEF reads its worst setup, +13.6 ps, on scan_in[4]
into its chain's first flop 118 um away, with scan_in[5] at +16.3 ps and scan_in[3] at
+25.0 ps. This is a diagnosis only. The pin order and the chain starts were not changed.

9.7 Targets
-----------

The three targets of section 7 that this run measures are listed below with their figures.
They are those of the trial builds. At commit 391975b the flow did not read the fitted values
by default, so rc_table, slack_correlation and stage_margins stayed listed misses with
measure-2's figures for the default flow. Since commit fcdb6e1 the fitted values are the
default, and on run measure-6 (section 12) rc_table and stage_margins pass and only
slack_correlation stays listed.

==========================  ==========================================  =======  ==================
Target                      Figure (measure-3b, 3c)                     Verdict  Key
==========================  ==========================================  =======  ==================
Layer RC within 5%          every layer within 4.9% (3b) and 3.2% (3c)  pass     rc_table
Slack correlation 15 ps     274 and 329 of 500 pairs apart, up to       miss     slack_correlation
                            149.0 ps
Stage margins cover losses  placement setup 83.9 ps against 0 ps and    miss     stage_margins
                            clock-tree hold 14.5 against 10 ps (3c)
==========================  ==========================================  =======  ==================

9.8 Not run or not met
----------------------

- The top was built once with the fitted values, on the views of measure-3c's slice, with
  ``make top-final THREADS=4`` on the flow of ac91a4d (landed as 391975b). Its route gate
  failed on 2 router violations (end-of-line keep-out on M5 at 32.35, 159.79 um), with setup
  at +26.6 ps and FF hold at +6.9 ps. A control build with the platform's values in the
  top's stages (rows arc_top-7 and arc_top-7x of the run table) left the same 2 violations
  at the same place, so the fitted file is not their cause. The top was not built on eight
  threads or on measure-2's slice views, so the violations are not traced further. Flat
  timing, the SLVT share over all levels and idle power stand as measured in measure-2, and
  the top's M7 keeps the platform's value.
- ``make measure-bad`` needs the top's views and was not run whole. The bad input of the
  fit's writer, a layer without wire, was run on its own, again at 391975b, and failed on the
  expected item (``FAIL  layer_rc  no values written: layers without a fit M7``).
- The placed-stage measurements (``MEASURE_STAGE=placed``) were not run with the fitted
  values.
- The margin of 15 ps of clock-tree hold that would cover measure-3c was not tried, and no
  margin was measured twice.
- The causes in sections 9.2 and 9.4 rest on one layout each (measure-3b) and on a diagnosis
  that is not a make target. So do the figures of section 9.6, which were read from
  measure-3c's reports and SPEFs.
- At commit 391975b the top had not been built with ``LAYER_RC=fitted`` on the RTL with the
  parked result words, and no whole sign-off run had been made on a fitted build. Runs
  arc_top-10 and arc_slice-10 at fcdb6e1 did both (section 11).

9.9 Landing behind LAYER_RC
---------------------------

The fitted values landed behind a make variable. At commit 391975b ``LAYER_RC=platform`` was
the default and built exactly as before, until commit fcdb6e1 made the fitted values the
default (section 11). ``LAYER_RC=fitted`` sources flow/common/layer_rc.tcl after the
platform's RC script in every layout stage of both levels and in the measurement scripts, and
gives the slice the margins of section 9.4 (80 ps of clock-tree setup, 10 ps of clock-tree
and routing hold). Make passes the value to the stages as an environment variable and writes
it into every layout stage's signature, with the fitted file while it is in force, so a
change of it redoes those stages. The commits of the builds above, made in a working tree
that was not kept, landed as listed below. The fit of measure-3a alone never landed.

==========================================  ===========  ===========
Change                                      Built at     Landed as
==========================================  ===========  ===========
Router threads follow THREADS               503cd13      5140f88
Fitted file, read by every stage            efecbd9      05fa762
Measure-3c's margins                        ac91a4d      391975b
==========================================  ===========  ===========

To show that the default is unchanged, both levels were built from scratch with ``make
slice-final top-final THREADS=8`` at commit 391975b (runs arc_slice-8 and arc_top-8) and their
final DEFs compared with those built from commit 34f616a. The sums are listed
below.

=========  ================================================================  =========
Level      sha256 of the final DEF, at 391975b and at 34f616a                Verdict
=========  ================================================================  =========
arc_slice  40754292ec640596728ad9a8048d244930c7dd4764361b23220d8984c1d90212  identical
arc_top    aa2e0143596fabca8cecc52efb99facf0dd7d4a7f3eb59864c8391b82465a995  identical
=========  ================================================================  =========

The router's thread count therefore changes nothing at eight threads. The build took
5 minutes 25 seconds for both levels. The slice was then built once with
``LAYER_RC=fitted THREADS=4`` on the same commit (run arc_slice-8f), on today's slice RTL with
the parked result words. Its flow read +11.8 ps of setup and +10.2 ps of hold after one routed
round, and the sign-off's slack and electrical checks passed with setup +22.2 ps at SS and
hold +8.9 ps at FF, against +13.6 and +7.7 ps on the default build. Its worst setup end is
again a scan input, scan_in[5] into its chain's first flop. One passing build does not bound
the gap of section 9.6, so the default stayed with the platform's values until fcdb6e1.

10 Run measure-4: the build with parked result words
=====================================================

Run measure-4 repeats the measurements on the layouts behind the whole sign-off runs of the
slice and the top, the build of 86c7644 with the platform's layer RC, by ``make measure
measure-rc measure-correlation MEASURE_STAGE=routed`` at commit ad2ab76, whose flow builds
those layouts byte for byte (section 9.9). Its inputs are listed below.

=========  ==========================================  ============
Run        Input                                       sha256
=========  ==========================================  ============
measure-4  slice floorplan DEF                         b080d3734397
measure-4  slice final DEF                             40754292ec64
measure-4  top final DEF                               aa2e0143596f
=========  ==========================================  ============

The figures are listed below against measure-2.

==================================  =====================================  =====================================  =======
Target                              measure-2                              measure-4                              Verdict
==================================  =====================================  =====================================  =======
Flat timing, all modes and corners  func SS +23.4 ps, FF hold +8.5 ps      func SS +24.1 ps, FF hold +7.4 ps,     pass
                                                                           844 boundary endpoints all met
SLVT at most 32% of cells           23.32% (slice 23.86%, top 11.26%)      17.13% (slice 17.45%, top 9.99%) of    pass
                                                                           412,944 cells
Starting utilization 62%            61.91%                                 61.92% (81,834 cells)                  pass
Channels at most 12 um              11.976 um                              11.976 um                              pass
Idle at most 15% of full load       5.9%                                   4.5%, 6.095 mW against 136.160 mW      pass
Layer RC within 5%                  M2 R +55.5%, M5 C +9.7%                M2 R +55.5%, M5 C +10.9%, M6 C -9.6%   miss
Slack correlation 15 ps             330 of 500, up to 106.1 ps             332 of 500, up to 121.3 ps, mean       miss
                                                                           +27.9 ps
Stage margins cover losses          3 of 5 judged margins short            4 of 5 short: placement setup 136.1    miss
                                                                           against 0, tree setup 57.1 against
                                                                           15, tree hold 17.2 against 5, routing
                                                                           hold 6.5 against 5 ps
==================================  =====================================  =====================================  =======

The idle figure fell because the faster workload gives the slices 32 to 33 mW each when busy,
where measure-2 read 25 to 29 mW, while their idle power stayed about 0.5 mW. The stage-margin
check first read the margins of ``LAYER_RC=fitted`` from the settings file, since it took the
last assignment of each setting, and was changed to evaluate the settings in Tcl before the
figures above were taken. Flat timing, the idle figure and every timing figure rest on the
SRAMs' typical-only views and are estimates in that respect, as in measure-2.

11 Run measure-5: the fitted layer RC by default
================================================

Run measure-5 repeats the measurements on the layouts of runs arc_slice-10 and arc_top-10,
which the flow of fcdb6e1 builds with the fitted layer RC and its margins by default (Scan
chain ends and the fitted layer RC by default, section 6), by ``make -k
measure measure-rc measure-correlation MEASURE_STAGE=routed`` at commit fcdb6e1 on 4
threads. Its inputs are listed below.

=========  ==========================================  ============
Run        Input                                       sha256
=========  ==========================================  ============
measure-5  slice floorplan DEF                         b080d3734397
measure-5  slice final DEF                             cc6b09ff1195
measure-5  top final DEF                               287918560607
=========  ==========================================  ============

The figures are listed below against measure-4.

==================================  =====================================  =====================================  =======
Target                              measure-4                              measure-5                              Verdict
==================================  =====================================  =====================================  =======
Flat timing, all modes and corners  func SS +24.1 ps, FF hold +7.4 ps,     func SS +11.2 ps, FF hold +7.6 ps,     pass
                                    844 boundary endpoints all met         844 boundary endpoints all met
SLVT at most 32% of cells           17.13% (slice 17.45%, top 9.99%) of    25.40% (slice 26.14%, top 8.73%) of    pass
                                    412,944 cells                          418,618 cells
Starting utilization 62%            61.92% (81,834 cells)                  61.92% (81,834 cells)                  pass
Channels at most 12 um              11.976 um                              11.976 um                              pass
Idle at most 15% of full load       4.5%, 6.095 mW against 136.160 mW      5.0%, 6.905 mW against 138.304 mW      pass
Layer RC within 5%                  M2 R +55.5%, M5 C +10.9%, M6 C -9.6%   every layer within 1.7% on both        pass
                                                                           values (M3 C +1.7%)
Slack correlation 15 ps             332 of 500, up to 121.3 ps, mean       407 of 500, up to 109.4 ps, mean       miss
                                    +27.9 ps                               +29.5 ps
Stage margins cover losses          4 of 5 short                           1 of 5 short: clock-tree hold 16.3     miss
                                                                           against 15 ps
==================================  =====================================  =====================================  =======

The placement margin of 130 ps raised the SLVT share of the slice from 17.5% to 26.1%, still
under the specification's 32%. The floorplan stage did not change, so utilization and channels
are those of measure-4. The correlation's causes and a setting that narrows it, which the
default flow does not take, are in Tools of the flow, section 5. Flat timing, the idle figure
and every timing figure rest on the SRAMs' typical-only views and are estimates in that
respect, as in measure-4.

12 Run measure-6: setup kept in hold repair, and the top's margins
==================================================================

Run measure-6 repeats the measurements on the layouts of runs arc_slice-13 and arc_top-15: the
slice keeps each stage's setup margin in its hold repairs and reads the router's crowding
factors (commit 98460be, 'Hold repair within the setup margin, crowding factors'), and the top takes the slice's placement setup
and clock-tree hold margins (commit cc0767c). Both levels were built from the committed files
on a new machine by ``make slice-final slice-views top-final`` at 8 threads, and measured by
``make -k measure-inputs measure-slvt measure-floorplan measure-rc measure-correlation`` and
``make -k measure``, both with ``MEASURE_STAGE=routed`` on 4 threads, at commit 56aaae6. Its
inputs are listed below.

=========  ==========================================  ============
Run        Input                                       sha256
=========  ==========================================  ============
measure-6  slice floorplan DEF                         b080d3734397
measure-6  slice final DEF                             5059ba67be11
measure-6  top final DEF                               11a6d09880eb
=========  ==========================================  ============

The figures are listed below against measure-5.

==================================  =====================================  =====================================  =======
Target                              measure-5                              measure-6                              Verdict
==================================  =====================================  =====================================  =======
Flat timing, all modes and corners  func SS +11.2 ps, FF hold +7.6 ps,     func SS +24.9 ps, FF hold +7.6 ps,     pass
                                    844 boundary endpoints all met         844 boundary endpoints all met
SLVT at most 32% of cells           25.40% (slice 26.14%, top 8.73%) of    28.23% (slice 28.87%, top 13.81%) of   pass
                                    418,618 cells                          417,941 cells
Starting utilization 62%            61.92% (81,834 cells)                  61.92% (81,834 cells)                  pass
Channels at most 12 um              11.976 um                              11.976 um                              pass
Idle at most 15% of full load       5.0%, 6.905 mW against 138.304 mW      5.1%, 7.163 mW against 139.450 mW      pass
Layer RC within 5%                  every layer within 1.7% on both        every layer within 2.5% on both        pass
                                    values (M3 C +1.7%)                    values (M6 C -2.5%)
Slack correlation 15 ps             407 of 500, up to 109.4 ps, mean       95 of 500, up to 81.8 ps, mean         miss
                                    +29.5 ps                               +7.6 ps
Stage margins cover losses          slice: 1 of 5 short (clock-tree hold   every judged margin covers its loss,   pass
                                    16.3 against 15 ps); top not judged    5 at each level
==================================  =====================================  =====================================  =======

The SLVT share rose at both levels and stays under the specification's 32%. Which change
raised it in the slice was not measured; at the top the placement stage now repairs setup
with a 130 ps margin where it had none. The worst correlation pair is the one
described in section 3 of 'Hold repair within the setup margin, crowding factors', at a bucket bank's queue_start register (+73.5 ps
on global routes, +155.3 ps extracted). The top's losses are in duboisia-arc stage margins,
section 4. The floorplan stage did not change, so utilization and channels are those of
measure-5. Flat timing, the idle figure and every timing figure rest on the SRAMs'
typical-only views and are estimates in that respect, as in measure-5.
