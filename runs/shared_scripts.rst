======================================
Shared scripts of both levels, rebuild
======================================

Commit b6b8b58 moved the scripts that both levels need into flow/common: kit and library
reading, saving a stage and the count of unrouted nets (stage.tcl), the end-of-route gate
(route_check.tcl), the GDS merge (gds_merge.tcl and gds_merge.py), the hand-off views
(views.tcl) and the layout pictures (picture.tcl). Before, each level had a copy of its own
of each, written differently. The slice's four stage preambles became one open_stage call.
The change is meant to leave every layout result as it was, so run shared-1 rebuilt both
levels from a clean clone of b6b8b58 with an empty build folder, by

    make slice-final slice-views slice-route slice-picture slice-routed-picture \
         top-final top-views top-picture THREADS=8

which took 9 minutes 9 seconds on 15 cores and ended with both route gates passing.

1 Results
=========

The results of shared-1 are compared below with the build of the earlier scripts (runs
arc_slice-13 and arc_top-15), by SHA-256.

==============================================  ==============  ===========================
Result                                          Before          shared-1
==============================================  ==============  ===========================
arc_slice final DEF                             5059ba67be11    same
arc_slice netlist, SPEF                         cda0bdbb66b2,   same
                                                a914c89b94b8
arc_slice LEF and Liberty at SS, TT, FF         55c23b24ed6f    same, every file
arc_top final DEF                               11a6d09880eb    same
arc_top netlist, SPEF                           4a5402e639bd,   same
                                                843dc3aad9f4
arc_top LEF and Liberty at SS, TT, FF           5718762e82c1    same, every file
Placed pictures, top's routed picture           committed       same
arc_slice GDS, arc_top GDS                      see below       one marker box fewer
==============================================  ==============  ===========================

The slice's routed picture committed before came from an older final DEF. The picture of the
earlier script on the final DEF 5059ba67be11 equals that of flow/common/picture.tcl, and
runs/arc_slice_routed.png is now that picture.

2 GDS
=====

The two levels merged their GDS in two ways. The slice read the cell layouts after the DEF,
which kept the DEF's placement blockage (a box of 60 x 13.9 um at the slice's signal pins) as
a shape on layer 31/0 of its top cell. The top gave the reader the cell layouts and left
blockages and regions out. flow/common/gds_merge.py does as the top did, for both levels.
KLayout was used to compare each new GDS with the old one, layer by layer over every cell,
with texts and instances. The only difference at either level is that box, which the top's
GDS had taken in with the slice's layout.

The sign-off's drc and lvs checks were therefore run again on the new GDS files, with
``signoff run signoff/LEVEL.toml -j 3 --only drc,lvs`` in the clone.

::

    arc_slice
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  drc          3 of 3 items passed, 1105 s
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
            note: 50688 markers lie in 11 rules that stock blocks break too, and are not judged

    arc_top
    PASS  lvs          7 of 7 items passed, 563 s
    PASS  drc          3 of 3 items passed, 4244 s
            note: the deck ran on 411 of the die's 2052 windows; --seed draws others
            note: 399945 markers lie in 17 rules that stock blocks break too, and are not judged

Both levels pass, with the same windows and the same counts of unjudged stock markers as in
their whole runs at bc4d772. The other checks of the whole runs read the DEF, netlist, SPEF
and views, which are unchanged, and were not run again.
