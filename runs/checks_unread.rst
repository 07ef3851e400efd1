=========================================
Checks that fail on what they cannot read
=========================================

A read of the flow scripts, the own checks and the records against the project's rules on
2026-12-24 found checks that could pass on a report they did not read, a stage gate that
was missing, two options of the layout tool's own outside tools/, and records whose figures
or pointers had gone stale. This record gives what was changed in the scripts at commits
ada899b, 6ed7f49 and 5464976 and the runs that show the layouts unchanged and the checks
passing.

1 Causes and fixes
==================

The faults are listed below with their fixes.

=============================================  =================================================
Fault                                          Fix
=============================================  =================================================
The top's placed-timing step wrote its         It writes a summary of its own, so the stage-
summary over the place stage's, so the         margin check reads the placement keys again
stage-margin check could not read the top's
placement keys after ``make top-place``
The top's repaired route passed no gate, and   The end-of-route gate runs on the ECO's summary,
its violation count came from the repair       whose router DRC count comes from a check of its
rounds' last route                             own at both levels (flow/common/stage.tcl)
A DRC report in another form counted as zero   The count fails on a non-empty report with no
                                               marker read
The technology set-up wrote empty cell picks   It stops when any pick is empty
The floorplan check dropped cells of unknown   It fails on them
masters from the starting utilization
Flat timing, the views and the slack pairs     Each compares the report's counts with the names
read the annotation report loosely             read and fails on a loaded driver without
                                               parasitics
The layer RC fit skipped resistor lines it     It fails on them
could not read
The measurement inputs record wrote an empty   It fails on a missing file
hash for a missing file
The floorplan check's bad case was a DEF of    The bad case is the current top floorplan with
an old outline                                 u_slice1 turned from MY to R0
The clock tree's skew bound and the timing     Both come from a hook in tools/
extraction option were the layout tool's own
=============================================  =================================================

The interim LEF-only slice abstract, which no run used any longer, and the target that
repeated the sign-off's ir model with whole pins were removed. Case files now name their
generator, and ``make cases-check`` runs all five generators.

2 Runs
======

Run ci-6 is ``make ci`` on a clean clone of 6ed7f49 with an empty HOME. All 22 steps passed
in 28.6 minutes, and the final DEFs came out as before (5059ba67be11 and 11a6d09880eb). The
new gate on the top's repaired route passed:

.. code-block:: text

   PASS  arc_top: no router violation, unrouted net or negative slack left unlisted
   check-floorplan-bad: the check failed on the bad floorplan, as it must
   22 passed, 0 failed in 1713 s

In ci-6 the floorplan check's bad case was the unplaced top floorplan with u_slice1 turned.
It failed as it must, but on four items, since keep_outs and scan_chains also fail where no
cell is placed and no chain is stitched, and it took 4.5 minutes. From 5464976 the bad case is
the placed top with u_slice1 turned. Run in the build of ci-6, it fails on slice_orientation
and slice_pins_facing alone, in 6 seconds:

.. code-block:: text

   FAIL  slice_orientation      want R0, MY, MX, R180 from upper left; {u_slice1 R0 east north}
   FAIL  slice_pins_facing      218 slice pins astray {u_slice1/ld_data[0] far from the inner
                                corner} ...
   check-floorplan-bad: the check failed on the bad floorplan, as it must

Run measure-7 is ``make -k measure-margins measure-flat measure-bad measure-correlation
measure-ir MEASURE_STAGE=routed`` in the build of ci-6, with the power file of run top-ir-20.
Its first run of the slack pairs failed on the new annotation check, which took 15 input
ports that drive nothing (ld_data[60] to [63], [118] to [127] and ld_last) as loaded drivers
that extraction had left out. With the fix of 5464976 the slack pairs were run again. The
figures are listed below, and they equal those of measure-6.

=========================  ==============================================  =======
Measurement                Figure                                          Verdict
=========================  ==============================================  =======
Stage margins              every judged margin covers its loss, top        pass
                           placement setup 130.0 ps against 15.4 ps
Flat timing, func          SS setup +24.9 ps, FF hold +7.6 ps, 844         pass
                           boundary endpoints met
Flat timing, shift         SS hold +27.8 ps, FF hold +7.6 ps               pass
Bad inputs                 all eleven failed as they must, and the layer   pass
                           RC case with matching values passed
Slack correlation          95 of 500 beyond 15 ps, largest 81.8 ps         fail,
                                                                           listed
Own drop check of the top  1.819% VDD, 1.311% VSS                          pass
=========================  ==============================================  =======

A first call of the same targets without MEASURE_STAGE read the placed stage, the default.
Its flat timing, on placement estimates with ideal clocks, read -5.4 ps of hold at FF, which
no limit judges, since hold is first repaired after the clock tree.

3 Weakness found
================

The router's DRC check (drt::check_drc), run on the top's final database, found no
violation but warned that two pairs of macros abut, first u_tile_stage.g_bank[1] and
g_bank[2], and that their pins or obstructions meet or stand too near. The staging SRAMs are
placed in facing pairs with the pairs back to back by design, and each SRAM's obstruction
covers its whole outline. The kit's SRAM models give no rule for abutment, and the sign-off's
drc reads the macros as black boxes, so no check judges this. It is listed among the README's
open items.

4 Style changes after ci-6
==========================

Commits 4b8cc98 and 2c11751 moved procedures and net selections without changing what the
stages run: driver_of into flow/common/stage.tcl, the slice floorplan's helpers ahead of its
outline passes, and the selection of the top's long nets from the tool hook into the top's
place stage. Run ci-7 is ``make ci`` on a clean clone of 2c11751. All 22 steps passed in
28.4 minutes, and the final DEFs and netlists came out as in ci-6 (DEFs 5059ba67be11 and
11a6d09880eb, netlists cda0bdbb66b2 and 4a5402e639bd). ``make handoff``, added after it, was
tried on the build of ci-7 and gathered 36 files whose manifest checks back with
``sha256sum -c``.

5 Whole sign-off runs
=====================

The main build was rebuilt by the flow of 7d51ceb to the same final DEFs, and the whole
sign-off ran on it at each level, one after the other, at -j 4. Both runs gave the verdicts,
checks and figures of the runs of bc4d772 (runs/arc_slice_signoff.txt and
runs/arc_top_signoff.txt hold their excerpts):

.. code-block:: text

   SIGNOFF OPEN arc_slice (not signed off): 28 passed; open: mutants, goals; not applicable:
   frozen, antenna, rebuilt, levels
   SIGNOFF OPEN arc_top (not signed off): 27 passed; open: mutants, ir, levels, goals; not
   applicable: frozen, antenna, rebuilt

6 Not run
=========

``make signoff`` on a clean clone was not run.
