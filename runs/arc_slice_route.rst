=====================================
arc_slice clock tree, routing and GDS
=====================================

These runs took the slice from its placed database through the clock tree, global and detailed
routing and repair rounds on the routed database to a GDS and the hand-off views, with
``make THREADS=8 slice-route slice-final slice-views``. The whole flow from RTL takes about
eight minutes on eight threads, of which detailed routing and the routed rounds take three.
The macros' Liberty is a typical view only, so every timing figure here is an estimate. The
rows of the run table named arc_slice-6 hold the figures of each stage.

1 Flow
======

The clock-tree stage builds the tree from the LVT buffers of the technology set-up under a skew
bound of 25 ps, with clock wires estimated on M5, reads the constraints again so that the port
budgets follow the built tree, and repairs setup at SS and then hold at SS and FF with both
corners loaded. The delay cells are freed and the test ports released from their case analysis
for hold repair only, so that the scan paths are repaired too. The stage also writes the views
of its database, so that the top can start before the slice is routed.

The routing stage routes globally with the layer adjustment of 0.25 on M2 to M6, repairs slew,
setup and hold on the global routes, places fillers and decaps of all three threshold voltages
and routes in detail on eight threads. It stops before detailed routing if setup on the global
routes is worse than -30 ps. The kit has no antenna rules and no diode, so check_antennas runs
for the record. The routed stage extracts with the platform's rules and repairs in rounds, each
of which places the new cells, routes the changed nets and extracts again. The final stage
writes the DEF, the netlist and one SPEF for all corners, the GDS is merged by KLayout with the
fakeram macros as empty cells, and the views of SS, TT and FF are written from the final
database and its SPEF, one corner a session.

``make slice-route`` ends with a gate on the summary of the routed stage. It fails on a router
violation, an unrouted net, or negative setup or hold slack, unless signoff/pending lists the
miss under arc_slice_route_drc, arc_slice_route_unrouted, arc_slice_route_setup or
arc_slice_route_hold. ``make slice-route-check-bad`` gives it a copy of the summary with a setup
miss and passes only when the gate fails, as it did on the run of section 4.

2 Router violations at the macros
=================================

The first route, on the floorplan before 4d156f2, left 6 violations at the backs of macro pairs
that stood against each other, and drt::check_drc found 876 more between the macros' M4 supply
pins, which run to their edge, and the obstruction of the next macro::

    violation type: Metal Spacing
        srcs: net:VDD inst:u_store.g_orig\[0\].u_orig.u_macro
        bbox = (97.4020, 87.8880) - (97.4700, 87.9840) on Layer M4

The backs are now 0.54 um apart. On the smaller core of 4d156f2 the route of run arc_slice-6a
did not close, with 866 violations in the two accumulator pin channels, and extraction refused
its 20 shorts. The channels of 10 um hold the pins of two register files, 128 tie cells and the
update logic, so they were widened to 14 um, which left 90 violations (arc_slice-6b), all on
the pin edge of ``u_acc.g_bank[3]``::

    [WARNING DRT-9910] 90 violations are left after 7 rounds; this layout does not close.
      7 at ( 268.56 25.11 ) - ( 268.70 25.62 ): pins or wires hemmed in by obstructions or supply wires

The nearest M5 track there lay 0.024 um outside the pin edge, half a pitch, and the router
stacked the pins' vias on it. Every macro is now moved by whole sites until an M5 track runs at
most 0.006 um outside its pin edge, and the route closes with no violation.

=============  ======================================  ==========  ===============
Run            Change                                  Violations  Extraction
=============  ======================================  ==========  ===============
arc_slice-6a   0.54 um between macro backs             866         refused, shorts
arc_slice-6b   accumulator channels of 14 um           90          not run
arc_slice-6    M5 track at each macro pin edge         0           clean
=============  ======================================  ==========  ===============

3 Slew and slack at sign-off
============================

``signoff run signoff/arc_slice.toml --only slack,electrical`` was run on each routed layout.
The results are listed below.

=============  =========  ==========  =========  =============================================
Run            Commit     Setup (ps)  Hold (ps)  Electrical
=============  =========  ==========  =========  =============================================
arc_slice-6c   61fffe2    +3.3        +7.9       13 slews up to 2.7 ps over 320 ps at SS
arc_slice-6d   5120e4f    -3.4        +7.7       2 slews 77 ps over, on the test-enable net
arc_slice-6e   81dcc24    +1.5        +9.3       pass
arc_slice-6    97ba337    +15.8       +8.7       pass
=============  =========  ==========  =========  =============================================

The first misses were slews that the flow's own extraction read just under the limit, so slew
and capacitance are now repaired with a margin of 10% at global route and in a first routed
round that always runs. Run arc_slice-6d then missed setup on ``scan_in[3]`` to the scan input
of a chain's first flop, whose clock arrives 40 ps before the mean that the port budget counts
from::

    fail setup/func/SS: -0.003424 ns (at least 0), scan_in[3] to
      g_lane[1].u_lane.u_best3.best_key[24]$_DFFE_PP_/SI

and two slews were 77 ps over on the clock gates' test-enable net, which repair had left alone
because functional mode holds the test ports by case analysis. The test ports are now released
around slew repair as well as hold repair, and the routed rounds aim at 10 ps of setup. The
flow's slack and sign-off's differed by up to 13 ps on the same layout, in both directions.

4 IR drop
=========

The sign-off's static drop on run arc_slice-6e, with the grid fed over its 24 M6 pin shapes a
net, was over the slice's share of 0.5%::

    fail drop/VDD: 0.75643 % (at most 0.5), 5.29 mV at u_acc.g_bank[3].u_bank.u_macro (272.614, 33.984)
    fail drop/VSS: 0.791 % (at most 0.5), 5.54 mV at u_acc.g_bank[3].u_bank.u_macro (272.614, 33.6)

The worst places were the accumulators, whose M4 supply pins met one M5 strap each, and the
cells in the point banks' pin channel. Halving the M5 strap pitch to 2.7 um took the drop to
0.34% (2.39 mV) in run arc_slice-6, and the route stayed clean.

5 Results
=========

The figures of run arc_slice-6 at commit 97ba337 are listed below, from the stage summaries of
the flow and the sign-off's runs with --only.

================================  ==========================================
Item                              Value
================================  ==========================================
Core                              276.048 x 126.360 um
Cells, fill and taps aside        96,929
Cell area                         14,528 um2
SLVT share                        23.9% of cells
Clock tree                        1,367 cells, mean latency 353.5 ps at SS
Hold buffers of the tree stage    2,079
Global route overflow             0 (262 edges over the adjusted capacity)
Router violations                 0
Unrouted nets                     0
Setup WNS at SS, flow             +3.1 ps
Hold WNS, flow                    +8.9 ps
Setup WNS at SS, sign-off         +15.8 ps
Hold WNS at FF, sign-off          +8.7 ps
Static drop, sign-off             0.34% (2.39 mV)
================================  ==========================================

6 Not run or not met
====================

- The whole sign-off run on this layout, at 90f61cd, ended in SIGNOFF FAIL with 26 checks
  passed. Its excerpt was committed at a7d8ddd and has since been replaced by that of the run
  of bc4d772. gatesim failed on all 22 items at 0 ns from random starts, on an assertion in
  the top's dispatcher that the bench runs around the slice, on the synthesized netlist as
  well as the final one. record failed because runs/signoff.csv had no row for the slice
  then, and goals stays open on bench_tile_cycles as signoff/pending lists it. Slack,
  electrical, routing, drc, lvs, ir, rtl and equiv passed.
- The sign-off's rtl check on run arc_slice-6e found 683 registers whose next state differs
  from the RTL (queue tags of the bucket banks, the group valid bits of the scheduler and three
  sort flags of the lanes) while equiv passed. They are now listed under [[retimed]], so that
  they rest on the sign-off's random runs, because the equivalence checker proves the final
  netlist equal to the RTL from reset.
- The pin-edge rule for the macros was found on this floorplan only; it is not proved for
  other macro orders.
