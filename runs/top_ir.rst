===================================================
Static drop of the top with the slices' load spread
===================================================

The sign-off's ir check on the top misses the top's 2.5% share of the specification's 3% per
rail, because it draws each slice's whole current at one point of each of the slice's M6
supply straps. These runs confirm that on the rebuilt layout, repeat the analysis with the
project's own check (scripts/checks/top_ir.tcl, ``make measure-ir``), and show that the top's
grid meets its share once each slice draws its current along its straps.

The runs read three builds of the routed top, named by content below, each with the same
slice abstract and technology set-up. The bump map is signoff/arc_top.bumps.toml as committed,
and each of its 644 points per rail lies on an M9 strap of its rail in the first and the last
build, whose final DEFs were read for it. The middle build's was not. Runs
top-ir-2 to top-ir-5 use scripts/checks/top_ir.tcl as added at ebe8ef0, and the later runs of
the own check use it as changed at 34f616a (section 6), with 4 threads.

=====================  ==================================  ============
Runs                   Input                               sha256
=====================  ==================================  ============
top-ir-1 to top-ir-11  top final DEF (build of 86c7644)    aa2e0143596f
top-ir-12 to 14        top final DEF (arc_top-10)          287918560607
top-ir-15 to 20        top final DEF (arc_top-15)          11a6d09880eb
all                    slice abstract (LEF)                55c23b24ed6f
all                    top technology set-up               4da051339ceb
=====================  ==================================  ============

1 Sign-off's check
==================

Run top-ir-1 is ``signoff run signoff/arc_top.toml -j 4 --only power,ir`` on that layout. Its
lines are given below.

::

    PASS  power        4 of 4 items passed, 114 s
    OPEN  ir           0 of 2 items passed, 420 s
            fail drop/VDD: 4.2631 % (at most 2.5), 29.8 mV at u_slice2 (138.888, 64.173)
            fail drop/VSS: 3.8826 % (at most 2.5), 27.2 mV at u_slice1 (428.64, 292.113)
            note: static, with ideal supplies: VDD at the 644 points of power.sources; VSS at the 644 points of power.sources
    figures: power_mw=453.64

The rebuilt slice measures 277.776 x 128.25 um, against 278.208 x 128.52 um in the layout of
run arc_top-6, whose ir run at ab2bee8 read 4.22% and 3.53% (arc_top clock trees, routing and
GDS, section 5), so the figures moved from those. Its supply pins are 24 M6 straps of each
rail, 0.288 um wide at 5.4 um, from 1.08 to 276.696 um in x.

The check's current files (ir/VDD.current.csv, ir/VSS.current.csv) show where each slice's
current enters. On each of the 96 straps of each rail, the largest M6 current runs in a
segment that ends at the strap's midpoint (x = 138.888 um in the left slices, 428.640 um in the
right ones), which lies between two M7 crossings. The currents into the midpoint nodes add up
to 134.1 mA in each slice and rail, which is the slice's 93.9 mW at 0.7 V. The 24 midpoints of
one slice and rail are joined into one terminal, whose place in the voltage file is the
centroid of the pin's straps. The worst nodes are these terminals, as listed below.

=====  ====================================  =============================================
Rail   Worst slice terminal                  Worst other instance
=====  ====================================  =============================================
VDD    29.8 mV, u_slice2                     11.9 mV, output FIFO register file
VSS    27.2 mV, u_slice1                     9.4 mV, fill cell at (428.382, 226.260)
=====  ====================================  =============================================

2 Own check
===========

The check repeats the sign-off's static analysis in OpenROAD's PSM on the routed top. It reads
the limit, the macros' and slices' power and the bump points from signoff/arc_top.toml and the
files that it includes. Each bump point feeds the highest layer of its rail through a 0.2 um
square, at 0.7 V for VDD and at 0 V for VSS. Resistances are the platform's layer and via
values with 0.01 kohm/um on M8 and M9, as the sign-off takes them. Loads are set for every
instance, in the following way:

- Every slice draws 93.9 mW ([power.macro_mw] of signoff/arc_top.toml).
- Every SRAM and register file draws the specification's IR figure (3, 2 or 1.5 mW, from the
  locked limits), 23.50 mW in all. Section 6 adds their own power, as the sign-off does.
- Every other cell draws the total power that the sign-off's power step wrote for it in
  power/instances.tsv of run top-ir-1, 4.54 mW in all. Fill, decap and tap cells draw nothing.

The check writes a copy of the slice abstract into its build folder, in which each supply strap
is cut into 51 segments of 5.40 um, each a pin of its own. The analysis gives every pin of a net
an equal share of the instance's current, so each segment draws 0.110 mA, about one M7 pitch of
strap. The segments abut and still form continuous straps. With SEGMENT_UM of 0
(``make measure-ir-whole``) the abstract is read as it is.

The kit's cell libraries are not read, only their units and nominal voltage. With them loaded,
a run on the earlier build read 202 mV at spine cells that draw under 1 uW, where the sign-off
reads under 12 mV, and still 200 mV with every load but the slices' set to zero. The analysis
had added a load of its own to the cells. Without the libraries the same run read 29.5 mV on VDD,
against the sign-off's 29.6 mV on that build. The check fails on a missing or empty input, an
unparsed line of the configuration, the abstract, the power file or the voltage file, a source
off the rail's top layer, an instance with logic pins and no power figure, and a tool error. The
make target also fails on any warning of the analysis in the log.

3 Cross-check with whole pins
=============================

Run top-ir-2 is the check with the slice's pins left whole (``make measure-ir-whole``). It
comes within 0.06 points of the sign-off on both rails, as the table below shows.

=====  ======================  ======================  ==================================
Rail   Sign-off (top-ir-1)     Own check, whole pins   Worst node in both
                               (top-ir-2)
=====  ======================  ======================  ==================================
VDD    29.8 mV, 4.263%         29.80 mV, 4.257%        u_slice2 terminal (138.888, 64.173)
VSS    27.2 mV, 3.883%         27.60 mV, 3.943%        u_slice1 terminal (428.640, 292.113)
=====  ======================  ======================  ==================================

The sign-off adds each SRAM's and register file's Liberty power (50.0 mW in all) to its
figure from the limits, while the check takes the figure alone. On the earlier build, compared
instance by instance, the slices' terminals lay within 1.5 mV of the sign-off's and the macros
up to 9.4 mV higher, at the output FIFO register file.

4 Spread load
=============

Run top-ir-3 is ``make measure-ir`` with segments of 5.4 um. Run top-ir-4 is the same with
2.7 um (MEASURE_IR_SEGMENT=2.7, 102 segments a strap), as a check that the segment length no
longer matters. The results of both are listed below.

=====  ============  ==========================  =============================  =======
Rail   Run           Worst drop                  Worst slice terminal           Verdict
=====  ============  ==========================  =============================  =======
VDD    top-ir-3      7.15 mV, 1.021%, at         4.73 mV, 0.675%, u_slice1      pass
                     (139.698, 178.470)          top right corner
VSS    top-ir-3      4.78 mV, 0.683%, at         4.64 mV, 0.663%, u_slice2      pass
                     (79.380, 220.320)           bottom left corner
VDD    top-ir-4      7.15 mV, 1.021%             4.73 mV, 0.675%                pass
VSS    top-ir-4      4.78 mV, 0.683%             4.57 mV, 0.652%                pass
=====  ============  ==========================  =============================  =======

With the load spread, the worst point of each rail moves from the slices' centres to fill
cells in the spine, which draw nothing and sit on rails between loaded cells. The slices' worst
terminals lie at the die's corners, farthest from the bumps. Both rails meet the top's 2.5%
share with more than half of it to spare. The sign-off's 4.26% and 3.88% come from its own
model of the slice rather than from the top's grid. In top-ir-1 the M7 straps at x = 135.0 and
140.4 um, on either side of the midpoints, carry 82.6 mA of u_slice2's 134.1 mA into the slice,
and each strap's 5.6 mA runs through the 0.288 um M6 strap to its midpoint. With the load
spread, the 51 M7 straps over u_slice2 share that current, from 2.0 to 4.4 mA each, in a run of
top-ir-3's set-up that also wrote the current file (not kept as a run of its own).

5 Bad inputs
============

Run top-ir-5 is ``make measure-bad-ir``, which runs the check on two bad inputs and passes only
when it fails on the expected item. Both failed as they must, as the table below shows.

======================================  ==============================================  ===========
Input                                   Check's line                                    Result
======================================  ==============================================  ===========
no power file                           Error: missing or empty input                   fails, as
                                        build/measure/bad/none.tsv                      it must
tests/cases/measure/bumps_sparse.toml,  FAIL drop VDD 791.16 mV 113.023%, 4 sources;    fails, as
one bump of each rail                   FAIL drop VSS 771.28 mV 110.183%                it must
======================================  ==============================================  ===========

6 Macros at the sign-off's power
================================

The sign-off adds each SRAM's and register file's own power to the figure that the
configuration gives it, where runs top-ir-2 to top-ir-4 took the figure alone. The check was
changed to add the power that the power step wrote for the instance, so that it differs from
the sign-off only in the slices' pins, and it was run again on the same inputs. Run top-ir-6 is
``make measure-ir-whole`` and run top-ir-7 is ``make measure-ir``, both with the power file of
top-ir-1. Their load line reads cells 4.54 mW, macros 73.50 mW and slices 375.60 mW. The
figures are listed below.

=====  ============  ===================================  =============================  =======
Rail   Run           Worst drop                           Worst slice terminal           Verdict
=====  ============  ===================================  =============================  =======
VDD    top-ir-6      29.90 mV, 4.271%, u_slice2 terminal  29.90 mV, 4.271%               fail
VSS    top-ir-6      27.60 mV, 3.943%, u_slice1 terminal  27.60 mV, 3.943%               fail
VDD    top-ir-7      12.68 mV, 1.812%, output FIFO        4.75 mV, 0.679%, u_slice1      pass
                     register file at (539.360, 178.272)
VSS    top-ir-7      9.10 mV, 1.300%, input FIFO          4.64 mV, 0.663%, u_slice2      pass
                     register file at (28.180, 161.040)
=====  ============  ===================================  =============================  =======

With the whole pins the check comes within 0.06 points of the sign-off's 4.263% and 3.883%.
With the load spread, the top meets its 2.5% share on both rails, and the worst points are
the spine's register files, each of whose current the analysis draws at its own pins. These
two runs gave the figures that signoff/pending and the README cited before section 7.

7 Slices at 109.9 mW
====================

The slice's sign-off run on the parked result words measured 109.9 mW, where its faster
workload packs the same work into a shorter window, and signoff/arc_top.toml gives each slice
that figure since commit 64e1256. The layout is the
same build of 86c7644. Run top-ir-8 is ``signoff run signoff/arc_top.toml -j 2 --only
power,ir``, and runs top-ir-9 and top-ir-10 are ``make measure-ir`` and ``make
measure-ir-whole`` with top-ir-8's power file. The load line of the own check reads cells
5.09 mW, macros 73.52 mW and slices 439.60 mW. The figures are listed below.

=====  ===========  ===================================  =============================  =======
Rail   Run          Worst drop                           Worst slice terminal           Verdict
=====  ===========  ===================================  =============================  =======
VDD    top-ir-8     34.9 mV, 4.986%, u_slice2 terminal   (sign-off)                     open
VSS    top-ir-8     31.8 mV, 4.544%, u_slice1 terminal   (sign-off)                     open
VDD    top-ir-10    34.96 mV, 4.995%, u_slice2 terminal  34.96 mV, 4.995%               fail
VSS    top-ir-10    32.30 mV, 4.615%, u_slice1 terminal  32.30 mV, 4.615%               fail
VDD    top-ir-9     12.73 mV, 1.819%, output FIFO        5.56 mV, 0.794%, u_slice1      pass
                    register file at (539.360, 178.272)
VSS    top-ir-9     9.16 mV, 1.309%, input FIFO          5.43 mV, 0.776%, u_slice2      pass
                    register file at (28.180, 161.040)
=====  ===========  ===================================  =============================  =======

The sign-off's figure grows with the slices' current, since all of it meets at the straps'
midpoints, while with the load spread the worst points stay at the spine's register files and
the top keeps more than a quarter of its 2.5% share. These runs give the figures that
signoff/pending and the README cite.

8 Sign-off check repeated
=========================

Run top-ir-11 repeated the sign-off's check on the same layout and power figures after the
sign-off's notes on its tool rows changed, with ``signoff run signoff/arc_top.toml -j 4 --only
ir`` (sign-off 1.6d, 2026-12-22, started at 76f5cf0). It gave the same figures as top-ir-8, so
the check's model of the slice's pins has not changed and arc_top:ir stays a tool row. Its
lines are given below.

::

    OPEN  ir           0 of 2 items passed, 437 s
            fail drop/VDD: 4.9861 % (at most 2.5), 34.9 mV at u_slice2 (138.888, 64.173)
            fail drop/VSS: 4.544 % (at most 2.5), 31.8 mV at u_slice1 (428.64, 292.113)

9 The build with the fitted layer RC
====================================

The top of run arc_top-10 (final DEF 287918560607, the same slice abstract 55c23b24ed6f and
technology set-up 4da051339ceb), built by the flow of fcdb6e1, was analysed with each slice at
the 110.4 mW of its own whole sign-off run. The sign-off's figures come from the top's whole
run on that layout. Runs top-ir-12 and top-ir-13 are ``make measure-ir`` and ``make
measure-ir-whole`` with that run's power file, at 4 threads. The load line of the own check
reads cells 5.07 mW, macros 73.52 mW and slices 441.60 mW. The figures are listed below.

=====  ===========  ===================================  =============================  =======
Rail   Run          Worst drop                           Worst slice terminal           Verdict
=====  ===========  ===================================  =============================  =======
VDD    whole run    35.1 mV, 5.008%, u_slice2 terminal   (sign-off)                     open
VSS    whole run    32.0 mV, 4.565%, u_slice1 terminal   (sign-off)                     open
VDD    top-ir-13    35.12 mV, 5.017%, u_slice2 terminal  35.12 mV, 5.017%               fail
VSS    top-ir-13    32.45 mV, 4.636%, u_slice1 terminal  32.45 mV, 4.636%               fail
VDD    top-ir-12    12.73 mV, 1.819%, output FIFO        5.58 mV, 0.798%, u_slice1      pass
                    register file at (539.360, 178.272)
VSS    top-ir-12    9.15 mV, 1.308%, input FIFO          5.46 mV, 0.779%, u_slice2      pass
                    register file at (28.180, 161.040)
=====  ===========  ===================================  =============================  =======

The own check with whole pins comes within 0.08 points of the sign-off, and with the load
spread the top keeps its 2.5% share on both rails, as on the build of 86c7644.

10 Sign-off check tried again on the default build
==================================================

Run top-ir-14 tried the sign-off's check again on the layout of section 9, with ``signoff run
signoff/arc_top.toml -j 4 --only ir --out build/signoff-top-ir14`` (sign-off 1.6d,
2026-12-23, at 3b035de), after the sign-off's notes asked for every tool row to be tried
again. It gave the figures of the top's whole run, so the check still draws each slice's
current at its straps' midpoints and arc_top:ir stays a tool row. Its lines are given below.

::

    OPEN  ir           0 of 2 items passed, 390 s
            fail drop/VDD: 5.0081 % (at most 2.5), 35.1 mV at u_slice2 (138.888, 64.173)
            fail drop/VSS: 4.5649 % (at most 2.5), 32 mV at u_slice1 (428.64, 292.113)

11 The build of cc0767c
=======================

The top's whole sign-off run on arc_top-15 (final DEF 11a6d09880eb, built at cc0767c with each
slice at 110.7 mW, signoff 1.6d, 2026-12-23) tried the sign-off's check once more. Its lines
are given below; the figures rose by 0.01 points with the slices' new power.

::

    OPEN  ir           0 of 2 items passed, 996 s
            fail drop/VDD: 5.0217 % (at most 2.5), 35.2 mV at u_slice2 (138.888, 64.173)
            fail drop/VSS: 4.5773 % (at most 2.5), 32 mV at u_slice1 (428.64, 292.113)

The own check was run on the same layout and on the power of that run
(build/signoff/arc_top/power/instances.tsv) as run top-ir-15, by ``make measure-ir`` and
``make measure-ir-whole``.

=====  ===========  ===================================  =============================  =======
Rail   Run          Worst drop                           Worst slice terminal           Verdict
=====  ===========  ===================================  =============================  =======
VDD    whole run    35.2 mV, 5.022%, u_slice2 terminal   (sign-off)                     open
VSS    whole run    32.0 mV, 4.577%, u_slice1 terminal   (sign-off)                     open
VDD    top-ir-15    35.21 mV, 5.030%, u_slice2 terminal  35.21 mV, 5.030%               fail
       whole pins
VSS    top-ir-15    32.54 mV, 4.648%, u_slice1 terminal  32.54 mV, 4.648%               fail
       whole pins
VDD    top-ir-15    12.74 mV, 1.819%, output FIFO        5.60 mV, 0.800%, u_slice1      pass
                    register file at (539.360, 178.272)
VSS    top-ir-15    9.18 mV, 1.311%, input FIFO          5.47 mV, 0.782%, u_slice2      pass
                    register file at (28.180, 161.040)
=====  ===========  ===================================  =============================  =======

The load was 5.12 mW in the top's cells, 73.53 mW in its macros and 442.80 mW in the four
slices. The own check with whole pins comes within 0.08 points of the sign-off, and with the
load spread the top keeps its 2.5% share on both rails.

12 Sign-off check tried again at 7cc6d6f
========================================

Run top-ir-16 tried the sign-off's check once more on the final DEF 11a6d09880eb, with
``signoff run signoff/arc_top.toml -j 4 --only power,ir`` and its own output folder (sign-off
1.6d, 2026-12-23, at 7cc6d6f), after the sign-off's notes again asked for every tool row to be
tried. The check took 507 s and gave the figures of section 11, so it still draws each
slice's current at its straps' midpoints and arc_top:ir stays a tool row.

::

    PASS  power        4 of 4 items passed, 136 s
    OPEN  ir           0 of 2 items passed, 507 s
            fail drop/VDD: 5.0217 % (at most 2.5), 35.2 mV at u_slice2 (138.888, 64.173)
            fail drop/VSS: 4.5773 % (at most 2.5), 32 mV at u_slice1 (428.64, 292.113)

The own check was not run again, since the layout and the power are those of top-ir-15.

Run top-ir-17 repeated it on 2026-12-24 on a replaced machine, whose empty build folder was
rebuilt from commit 85adbd6 with ``make slice-final slice-views top-final top-views`` to the
same final DEFs (5059ba67be11 and 11a6d09880eb). Sign-off 1.6d gave the same two figures in
372 s.

::

    PASS  power        4 of 4 items passed, 107 s
    OPEN  ir           0 of 2 items passed, 372 s
            fail drop/VDD: 5.0217 % (at most 2.5), 35.2 mV at u_slice2 (138.888, 64.173)
            fail drop/VSS: 4.5773 % (at most 2.5), 32 mV at u_slice1 (428.64, 292.113)

Run top-ir-18 is the top's whole sign-off run of 2026-12-24, started at commit bc4d772 on the
same final DEF 11a6d09880eb (sign-off 1.6d). Its ir check gave the same two figures after
856 s of the run.

Run top-ir-19 tried the check once more on 2026-12-24 at commit c3e27e3, with ``signoff run
signoff/arc_top.toml -j 4 --only power,ir`` and its own output folder, on the same final DEF
(sign-off 1.6d). The power check passed at 521.44 mW, and the ir check gave the same two
figures in 588 s.

::

    PASS  power        4 of 4 items passed, 148 s
    OPEN  ir           0 of 2 items passed, 588 s
            fail drop/VDD: 5.0217 % (at most 2.5), 35.2 mV at u_slice2 (138.888, 64.173)
            fail drop/VSS: 4.5773 % (at most 2.5), 32 mV at u_slice1 (428.64, 292.113)

Run top-ir-20 tried the check again on 2026-12-24 at commit 6377178, the same way, on the
same final DEF (sign-off 1.6d). The power check passed at 521.44 mW, and the ir check gave the
same two figures in 388 s.

::

    PASS  power        4 of 4 items passed, 119 s
    OPEN  ir           0 of 2 items passed, 388 s
            fail drop/VDD: 5.0217 % (at most 2.5), 35.2 mV at u_slice2 (138.888, 64.173)
            fail drop/VSS: 4.5773 % (at most 2.5), 32 mV at u_slice1 (428.64, 292.113)

13 Not run and estimated
========================

- The drop is static, at the typical corner. Current density, dynamic drop and the other
  corners are not analysed.
- The spread load assumes that a slice draws its current evenly along all its straps. The
  slice's own hot spots are not modelled at the top. The slice's own drop is covered by its
  0.5% share, which its own run judges: 0.40% in the whole run of arc_slice-13.
- Until section 9 the slices drew their measured full-load power of that time (93.9 mW); from
  section 9 on they draw the power of the slice's whole run (110.4 mW, then 110.7 mW). The
  SRAM figures are the specification's, and the top cells' power comes from the workload
  without glitches. The SRAM views are typical-only, so every figure here is an estimate in
  that respect.
- The rest of measure-bad and the other measurements were not run, since they need the
  placed and routed slice netlists, which this build folder does not hold.
- The sign-off's ir check still fails on every layout with its joined pins (top-ir-1 to
  top-ir-20).
