==========================================
arc_top floorplan, placement and checks
==========================================

The runs below took the top from RTL to a placed DEF with the four slices as hardened blocks,
read from the slice's abstract views (LEF and SS Liberty). Runs arc_top-3, arc_top-4 and
arc_top-5 were made from clean exports of commits 46400eb, 71f919c and dfb4019 with
``make top-place top-picture check-floorplan-bad`` and then ``make check-floorplan``, on eight
threads. Each built the slice's views first; arc_top-5 took 2 minutes 55 seconds in all. The
macros' Liberty is a typical view only and the slices are timed by their own abstract, so
every timing figure here is an estimate.

1 Synthesis
===========

The top is synthesized with the slice's SS view as a hardened block. Run arc_top-5 gave
10,543 cells, of which 4,400 are registers and 10 are SRAM macros, and 109,140 um2 of area
with the macros and slices counted. The specification's estimate of 27,000 instances at the
top is not reached by a wide margin, because the spine's logic is mostly registers and muxes.

2 Floorplan
===========

The outline follows from the slice's abstract. The spine's height is the staging macros'
84 um plus 8 um of rows above and below, rounded up to whole rows. The dimensions of run
arc_top-5 are listed below.

=============================  ======================
Item                           Value
=============================  ======================
Slice abstract                 282.150 x 130.950 um
Spine height                   100.170 um
Channel between slices         11.988 um
Die and core                   576.288 x 362.070 um
Aspect                         1.592 : 1
=============================  ======================

The slices stand at the four corners of the die: u_slice0 R0, u_slice1 MY, u_slice2 MX and
u_slice3 R180, so all four signal pin groups meet at the middle of the spine. Rows exist
only in the spine, 2 um clear of the slices, so the channels carry wires and straps alone.
The spine holds, from west to east, the two input FIFO macros stacked with their pins east
(24 um from the edge, to keep the first stream registers near the pins), 28 um of rows for
the parser, the five staging macros as two facing pairs across 16 um pin channels and a
fifth facing east, the dispatcher under the slice pin groups, the two reorder macros stacked
with their pins west 76 um east of the middle, and the output FIFO with its pins west 24 um
from the east edge. Every macro and slice has a 2 um halo.

The grid has rails on M1 and M2, M7 straps at a 10.8 um pitch, and M8 and M9 straps at
21.6 um, as wide as the notes on the kit found clean (0.544 um on M7, 1.6 um above). Each
SRAM gets M5 and M6 straps over its M4 rails, and each slice joins the M7 straps from its M6
supply pins. On run arc_top-5, check_power_grid found every shape of VDD and VSS connected.
The top's 276 ports stand on M4 tracks across the spine's height, the input stream, clocks,
resets, test controls and scan inputs on the west edge, and the output stream and scan
outputs on the east edge.

3 Scan
======

All 4,394 plain flops were swapped to SDFH of the same drive after the floorplan. The six
reset-synchronizer flops have an asynchronous clear and stay off the chains. After the first
global placement each slice's chain was joined to the scan output numbered like its input,
and the top's own flops were stitched by location into bands along the spine, so that each
chain starts near the west edge and ends near the east edge. No chain ends on a
synchronizer's first stage. The chains of run arc_top-5 are listed below.

==========  ==========  ======
Chain       Clock       Flops
==========  ==========  ======
32          core_clk    1,282
33          core_clk    1,283
34          core_clk    1,283
35          fabric_clk  546
0 to 31     core_clk    the slices' own chains
==========  ==========  ======

4 Placement
===========

Placement is timing driven at the slow corner with scan flops, clock gates, 5% derates
(10% on the macros), setup uncertainty of 20 ps (core) and 25 ps (fabric) and ideal clocks,
followed by repair of slew, load and setup and by legalization. The failing endpoints are
sorted by kind in build/arc_top/reports/3_place_summary.txt. The figures of the runs are
compared below. Each run used the slice abstract of its time.

====================================  =========  =========  =========  =========  =========
Figure                                arc_top-1  arc_top-2  arc_top-3  arc_top-4  arc_top-5
====================================  =========  =========  =========  =========  =========
core_clk WNS (ps)                     -543.8     -482.7     -495.1     -604.1     -69.1
fabric_clk WNS (ps)                   -92.5      -93.6      -109.3     7.9        20.5
TNS (ps)                              -211,491   -51,934    -5,332     -8,092     -1,026
Hold WNS, ideal clocks (ps)           18.7       15.6       18.5       16.2       15.0
Register to register, failing         2          0          0          0          0
scan_en to spine registers (ps)       -204.1     -96.0      -44.7      -57.0      met
scan_en to spine registers, failing   3,044      934        107        389        0
Reset paths to the outputs (ps)       n/a        -196.0     -238.5     -96.0      -93.1
Cells                                 n/a        n/a        12,635     12,409     12,369
SLVT share of cells                   n/a        n/a        13.8%      13.0%      5.6%
====================================  =========  =========  =========  =========  =========

Between arc_top-1 and arc_top-2 the nets of scan_en, test_mode and the scan ports were put
on M6 and M7, since they cross half the die from the edge ports. Between arc_top-2 and
arc_top-3 only the slice's RTL, flow and abstract changed. For arc_top-4 the nets of the
paths from core_rst_n, fabric_rst_n and test_mode to the output ports went on M6 and M7 as
well. By arc_top-5 the functional constraints hold scan_en and test_mode low by case
analysis, the output side has its own fabric reset synchronizer at the east edge, and the
slice changed again.

Every register-to-register path of the top, and every path into and out of the slices but
those of scan_in and scan_out, meets timing at placement. The misses of run arc_top-5 all
run across the die from or to a port, as listed below.

=====================================  ========  =========  ==========================================
Kind                                   Worst     Endpoints  Cause
=====================================  ========  =========  ==========================================
slice scan_out to scan_out ports       -69.1     19         scan_out leaves the slice's view at
                                                            266 ps and takes 193 ps to cross 290 um
                                                            to the east edge, due by 390 ps
scan_in ports into the slices          -37.8     12         280 ps outside and 254 ps across 290 um
                                                            from the west edge, against 513 ps that
                                                            the slice's view allows
fabric_rst_n to m_axis_tvalid          -93.1     2          a combinational path from the west edge
                                                            to the east edge, 580 um, in 363 ps
                                                            against 270 ps (set_max_delay less
                                                            420 ps outside)
=====================================  ========  =========  ==========================================

Each of these paths needs more of the period than the distance across the die leaves:
buffered M6 and M7 wire took 0.4 to 0.8 ps a micron at SS in these runs. Under ideal clocks
the slice's view times its pins against its own registers' clock, 289 to 335 ps after the
pin's, which matches a top whose boundary registers are clocked late by that insertion delay.
The functional boundary meets on those terms; in run arc_top-4 res_data had 517 ps of slack
and ld_data 394 ps.

In runs arc_top-1 to arc_top-4 scan_en was timed from its port in functional mode with 280 ps
outside, and the slice's view asked up to 482 ps of setup at its scan_en pin (arc_top-4), so
scan_en into the slices missed by up to 604 ps and repair spent itself on those paths. Run
arc_top-3i placed the checkout of arc_top-3 with the top's flow of commit 3a2ee56 and
``TOP_SLICE_VIEWS=interim``, which draws a LEF-only abstract of the slice from its floorplan
and leaves the slices' pins untimed. Every core path then met (core WNS +6.9 ps, TNS
-400.7 ps), scan_en reached every spine register in time, and only the four reset paths to
m_axis_tvalid and m_axis_tlast failed (-200.5 ps, and -110.6 ps on fabric_clk).

A trunk of BUFx24 buffers every 120 um along the spine with one branch buffer each, in
place of the placer's buffer chain on scan_en, was tried on the working tree of commit
c1e8941 and not kept: on the same netlist and slice views, the worst scan_en path to a spine
register went from -43.9 ps (249 endpoints) to -76.5 ps (2,073 endpoints), since each trunk
stage took 50 to 74 ps. The repair setting that closes reachable endpoints first was also
tried on the working tree of 7dba420 and not kept, because the timing session that read its
database back no longer timed the slices' scan_en pins.

5 Early sign-off and floorplan check
====================================

``signoff run --early`` on the placed DEF of run arc_top-5 passed the tap rule (placement,
12,773 cells on rows), exceptions and constrained, and failed sdc on the derates of the
slices, which it takes for instances with a typical view only. The configuration of the top
names no view of arc_slice, so the run used a local copy of it that adds the slice as a
hardened block with its LEF and its SS and FF views; the SS view stood in for the typical
corner as well.

``make check-floorplan`` on the DEFs of both levels of run arc_top-5 passed every item of
the top and failed two items of the slice, as listed below. The slice's starting
utilization is counted on its floorplan DEF, with the macros and their halos taken off the
core as a union, so that a halo over a neighbouring macro or outside the core is not taken
off. The slice flow's own report adds the full halos (3,751 um2) and so reads 61.9%.

============================  ==========================================  ========
Item                          Figure                                      Result
============================  ==========================================  ========
Slice utilization             58.5% at the floorplan, 59.9% placed        fail
                              (target 62%, within 3 points)
Keep-outs                     14 macros at the top, 13 in the slice       pass
Slice pins                    all on the spine edge, within 60 um of the  pass
                              inner corner, core_clk in the middle
Top ports                     276 on the planned edges                    pass
Slice orientation             R0, MY, MX, R180 from upper left            pass
Channels                      11.96 um                                    pass
Outline                       1.592 : 1                                   pass
Facing pairs                  staging 2 pairs and 1 alone; slice 4 pairs  pass
FIFO pins                     input east, output west                     pass
Scan chains, top              36 in all, at most 1,283 flops, 6 flops     pass
                              with an asynchronous clear off the chains
Scan chains, slice            8 of 2,012 or 2,013 flops, over 2,000       fail
Routing layers                slice M1 to M6, top M1 to M7                pass
============================  ==========================================  ========

``make check-floorplan-bad`` runs the check on a short top DEF in tests/cases/floorplan that
holds only the die and its 14 components, with u_slice1 in R0. The check failed on
slice_orientation, as it must, and also on the items that a bare component list cannot
satisfy.

The picture arc_top_placed.png beside this record first showed the placed run arc_top-5. It
now shows the placed stage of run arc_top-15, and arc_top_routed.png its final DEF
(11a6d09880eb), both made by ``make top-picture`` at 491bbba.

6 Not run or not met
====================

- Placed WNS of -34 ps (core) is not met (-69.1 ps), see section 4. The fabric clock meets
  (+20.5 ps). The spine's own logic meets; the misses are the scan ports' paths across the
  die and the reset path from fabric_rst_n to m_axis_tvalid.
- The slice's chains hold over 2,000 flops, and its starting utilization reads 58.5%, see
  section 5.
- Clock-tree synthesis, hold repair, routing and extraction were not run at the top. Hold
  figures are from ideal clocks. M8 and M9 have no resistance in the kit's layer set-up,
  which the grid's drop analysis will need.
- The early sign-off used a local configuration, see section 5.
