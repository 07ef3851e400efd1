=======================================
arc_top clock trees, routing and GDS
=======================================

Run arc_top-6 took the top from RTL through placement, clock trees, routing, one round of
repair on extracted wires and the GDS merge, with ``make top-place top-timing top-final
top-picture`` at commit 61928bd on four threads. The slices were read from a copy of the
slice's views of 05:05, which the slice flow wrote from its routed database. The macros'
Liberty is a typical view only, so every timing figure here is an estimate. The flow took
under three minutes from synthesis to GDS.

1 Constraints
=============

Run arc_top-5 missed placed timing on the scan ports and on fabric_rst_n to the output
handshake. Both were budget faults, not logic faults.

The slices give their scan pins 40% of the core period outside. Half the die lies between
a scan port of the top and a slice's scan pin, which took 190 ps at SS in the clock-tree
trial of this run, so a further 280 ps outside the top could not be met. The functional
budget of the scan ports and scan_en is now 20% of the core period (138 ps), in the
constraints and in the sign-off's port table alike. In that mode scan_en is held low and
the ports carry no data. Shift mode keeps 280 ps at 10 ns.

The path from fabric_rst_n to m_axis_tvalid and m_axis_tlast carries the reset's
asynchronous assertion from the west edge to the east edge, and was held to one core
period less the 420 ps output delay. It now has its own bound of one fabric period, so
that the receiver sees the handshake low within one fabric period of the reset, output
delay included. The reset ports also lost their hold check, as an asynchronous input must.

2 Placement
===========

The output side's reset synchronizer had been placed next to fabric_rst_n on the west
edge, with the gate that merges its test bypass into m_axis_tvalid, although all that it
resets stands at the east edge. These cells are now moved beside the output ports after
global placement, so only the reset's own net crosses the die. Every switching port also
got a buffer of its own (239 in all), which the sign-off's electrical check asks for.

The table below compares the placed figures of runs arc_top-5 and arc_top-6.

==================================  =========  =========
Figure                              arc_top-5  arc_top-6
==================================  =========  =========
core_clk WNS (ps)                   -69.1      +79.6
fabric_clk WNS (ps)                 +20.5      +79.7
TNS (ps)                            -1,026     0
Hold WNS, ideal clocks (ps)         15.0       26.2
Cells                               12,369     12,723
SLVT share of cells                 5.6%       12.8%
==================================  =========  =========

3 Clock trees
=============

The core clock reaches the four slice clock pins over an H that the top's clock-tree script
places before the tree is built: a BUFx24 at the centre of the four pins and a BUFx16f above
each pair, with the H's nets on M6 and M7. The tree builder keeps these cells and counts the
time behind the H root, the slices' insertion delay from their view included, when it
balances the core tree. The top's registers so come out clocked as late as the slices' own
registers. A tree built with ``-clk_nets`` on the ports' and clock gates' nets left the gated
branches unbalanced: the registers' latency spread over 137 ps (572 to 709 ps at SS) against
44 ps without. The SRAM clock pins are held off the tree and hang on copies of the leaf
buffer of the nearest free-running register afterwards. The fabric clock has a tree of its
own from its port.

The balance of the core tree against the slices is listed below, from
build/arc_top/reports/4_cts_summary.txt.

==================================  =========  =========
Figure                              SS         FF
==================================  =========  =========
Slice clock pins, mean arrival      248.6 ps   175.3 ps
Slice insertion delay, its view     360.4 ps   n/a
Top registers, mean latency         609.6 ps   381.7 ps
fabric_clk registers, mean latency  374.6 ps   244.1 ps
==================================  =========  =========

The slice's registers sit at 248.6 + 360.4 = 609.0 ps at SS, 0.6 ps before the top's
mean. Hold was repaired at FF with 603 delay cells, and setup at SS. After the tree, setup
slack was +0.9 ps at SS and hold slack +7.6 ps at FF.

4 Routing
=========

Global routing ended with no overflow (``Total ... 0 / 0 / 0`` in the final congestion
report) and 299,908 um of wire. Detailed routing ran up to 64 iterations and is called a
second time where violations are left. On the slice views of 05:05 the first call left
two end-of-line spacing violations on M5 at the input FIFO's pins (32.35, 159.8 um),
where the register files' denser M5 straps had reached into the halo. The straps now keep
off the halo and the second call closed the route. The repair round on extracted wires
found nothing to repair at its 5 ps margins.

``make top-route`` fails on any router violation, any unrouted net, any overflow, and on
negative slack that signoff/pending does not list under ``arc_top:slack``. The check was
run once on a copy of the summary with three violations and -12.5 ps of setup slack, and
failed on both lines.

The routed figures of the flow's own extraction are listed below
(build/arc_top/reports/5_3_eco_summary.txt).

==================================  =========
Figure                              Value
==================================  =========
Setup WNS at SS                     +14.6 ps
Hold WNS at SS                      +24.6 ps
Setup WNS at FF                     +174.3 ps
Hold WNS at FF                      +7.6 ps
TNS                                 0
Router violations                   0
Unrouted nets                       0
Standard cells (no fill or taps)    17,420
SLVT share                          11.3%
==================================  =========

5 Power grid
============

The first IR run, fed at the grid's M9 pins on the die's edges, read 3.15% on VDD at the
input FIFO's register file, whose view draws 7.3 mW on 281 um2. The M7 straps now stand every 5.4 um and the M8
and M9 straps every 10.8 um, so that every register file has an M7 strap of each supply,
and the register files have M5 and M6 straps twice as dense as the other macros. The
stacked vias from M2 to M7 have their V6 cuts 80 nm apart, since the first DRC run found
79,386 V6 spacing markers in them.

The bumps stand in a checkerboard of VDD and VSS centred on the die, 50 um apart on each
rail, with 16 um pads that feed each M9 strap under them at four points.
flow/arc_top/bump_map.py writes them from the final DEF into signoff/arc_top.bumps.toml
(``make top-bumps``). The runs are compared below, all at the measured 78 mW.

====================================  ==========  ==========
Grid and sources                      VDD drop    VSS drop
====================================  ==========  ==========
First grid, M9 edge pins              3.15%       3.05%
Dense core grid, bumps uncentred      3.19%       1.99%
Dense core grid, bumps centred        2.45%       1.60%
Dense register file straps            1.65%       1.22%
====================================  ==========  ==========

The slices' Liberty views carry no power, so the slices drew no current in these runs.
The slice's own sign-off run then measured 93.9 mW a slice at full load, and from commit
ab2bee8 the top's configuration adds that to each slice. The total became 453.7 mW and the
drop failed on the same layout, at the slices' centres, as listed below.

====================================  ==========  ==========
Bumps, with the slices' power         VDD drop    VSS drop
====================================  ==========  ==========
50 um on each rail                    4.22%       3.53%
30 um on each rail (a trial only)     3.22%       2.65%
====================================  ==========  ==========

The ir check reads one voltage for each instance, on M1 at the instance's centre
(ir/VDD.voltage.csv has one row for each slice, at 139.1, 64.4 um for u_slice2), while a
slice takes its supply over 24 M6 straps of each rail across its whole area. Each slice's
134 mA may therefore be drawn at one point, which would overstate the drop at the slice's
centre. This was not settled, and the bump pitch stays at 50 um.

6 Sign-off
==========

``signoff run signoff/arc_top.toml -j 4 --only timing,placement,macros,grid,routing,
crossings,power,ir,drc,lvs`` on the final DEF and GDS of run arc_top-6 passed all 17
checks that it ran, in 39 minutes. Its verdict lines and notes were committed at 8f59a10 as
the top's sign-off excerpt, which has since been replaced by that of the run of bc4d772. Its
main figures are listed below.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Setup slack                         +14.8 ps, m_axis_tready to the output FIFO
Hold slack                          +6.7 ps at FF, between slice-port registers
Port skew, core_clk at SS           10.1 ps (at most 34.5)
Clock slew at TT                    25.7 ps (at most 60)
Worst slew                          297 ps at a scan enable (at most 320)
Static drop                         1.65% VDD, 1.22% VSS (at most 2.5)
Power at TT, workload               78.1 mW, slices not counted
Router violations, opens, shorts    0, 0, 0
DRC                                 no marker beyond the stock block's rules
==================================  ==========================================

The remaining checks were not run in that run: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, frozen, rebuilt, levels, goals, faults and record.
drc and lvs ran before the slice's GDS was merged, and took the slices as black boxes.
The top's GDS holds the slice's routed GDS from commit 8acb65f on.

7 Not run or not met
====================

- With the slices' measured power, the static drop is 4.22% on VDD and 3.53% on VSS
  against 2.5%, see section 5. Whether the ir check draws a slice's current at one point
  was not settled.
- drc and lvs ran on a GDS that held the slices as empty cells, and took them as black
  boxes by their LEF pins. The slice's GDS was merged afterwards, and neither check has run
  on that GDS. lvs then needs a passing drc and lvs run of the slice on the same GDS. The
  kit's fake SRAMs have no layout.
- The crossings of fabric_rst_n into fifteen fabric registers through the test-mode bypass
  are listed as ``other``, which the sign-off prints as not verified. Synthesis merged the
  reset synchronizers' bypass muxes into the gates behind them.
- The slice's views changed several times during the run. Each top run took a copy of them
  at its start, and the sign-off reads that copy.
