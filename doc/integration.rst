==================================
duboisia-arc integration notes
==================================

duboisia-arc is delivered to chip integration as the routed top, arc_top, which holds the four
hardened slices. These notes give what the chip needs to place, power, time and test the
block. Ports, packets and resets are those of the interface specification, and the figures
below come from the routed build arc_top-15 (final DEF 11a6d09880eb) on the slices of
arc_slice-13 (final DEF 5059ba67be11). The block is not signed off, and its open items are
listed in the repository's README.

1 Views
=======

The views are built by make from a clean checkout and are listed below. The slice's views
are those that the top reads for its own layout and timing, and the chip needs them only to
look inside the top.

===================================  ==============================  =========================
View                                 File                            Target
===================================  ==============================  =========================
Top layout                           build/arc_top/final/            ``make top-final``
                                     arc_top.gds, arc_top.def
Top netlist                          build/arc_top/final/arc_top.v   ``make top-final``
Top parasitics                       build/arc_top/final/            ``make top-views``
                                     arc_top.spef
Top abstract                         build/arc_top/views/            ``make top-views``
                                     arc_top.lef
Top timing models at SS, TT and FF   build/arc_top/views/            ``make top-views``
                                     arc_top_SS.lib, _TT, _FF
Top constraints, func and shift      constraints/arc_top.func.sdc,
                                     constraints/arc_top.shift.sdc
Slice layout, netlist, parasitics    build/arc_slice/final/          ``make slice-final``
Slice abstract and timing models     build/arc_slice/views/          ``make slice-views``
===================================  ==============================  =========================

``make handoff`` builds them all and gathers them in build/handoff, with the technology
set-up script, its cell lists for each level, the fitted layer RC, the margin table, the
commit and the sha256 of every file (MANIFEST.sha256).

Each timing model is written in a run that holds only its own corner, from the routed top
with the parasitics that the slow corner's run extracts. The kit has one set of
extraction rules, which serves every corner. The models' constraints are the
functional constraints without port drivers and without the test ports' case analysis, so
the scan arcs stay in the model. The models leave out the one port-to-port exception, the
bound of one fabric period from fabric_rst_n to m_axis_tvalid and m_axis_tlast, which the
chip's constraints must carry. The SRAMs have a typical view only, so every model is an
estimate in that respect.

2 Placement and layers
======================

The outline is 567.54 x 356.67 um (1.591:1). The slices fill the upper and lower halves and
the spine runs across the middle, so the signal pins lie in the spine's height, on M4, as
listed below.

============  ==================================================================
Edge          Pins
============  ==================================================================
West          s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready, core_clk,
              fabric_clk, core_rst_n, fabric_rst_n, test_mode, scan_en, scan_in
East          m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready, scan_out
============  ==================================================================

The block routes signals on M1 to M7. Its power grid has straps on M7, M8 and M9, and M8 and
M9 carry only power, so the chip's grid joins the block's on M9.

3 Clocks and port budgets
=========================

core_clk (1.45 GHz) and fabric_clk (1.2 GHz) are asynchronous, and both enter at the west
edge. Both streams run on fabric_clk. The constraints hold each stream port to a budget
outside the block, taken from the mean arrival of fabric_clk at the port registers, as
listed below. The chip must meet these budgets, because the block's timing was closed
against them.

=====================================================  ===========  =============
Ports                                                  Outside max  Outside min
=====================================================  ===========  =============
s_axis_tdata, s_axis_tvalid, s_axis_tlast (inputs)     330 ps       0 ps
s_axis_tready (output)                                 330 ps       0 ps
m_axis_tdata, m_axis_tvalid, m_axis_tlast (outputs)    420 ps       0 ps
m_axis_tready (input)                                  420 ps       0 ps
scan_in, scan_out, scan_en                             138 ps       0 ps
=====================================================  ===========  =============

Chains 0 to 34 and scan_en are timed on core_clk and chain 35 on fabric_clk. The inputs are
constrained with a BUFx2 driver and the outputs with a 5 fF load.

4 Resets and test
=================

core_rst_n and fabric_rst_n are asynchronous and active low, and each is synchronized inside
the block on its own clock. Either may be asserted alone. What the ports do then is stated
in the interface specification, section 8. In test mode the resets come straight from the
ports. Shift runs at 100 MHz on both clocks with test_mode and scan_en at 1, through 36
chains of at most 2,000 flops, each on one clock.

5 Power
=======

The block takes its supply on M9 from a bump array of both rails at 50 um each, with 16 um
pads. The bump positions that the block was analysed with are kept in the sign-off's bump
map (signoff/arc_top.bumps.toml). Of the static drop limit of 3% per rail, the top's grid
takes 2.5% and each slice 0.5%. The top's sign-off power check gave 518.0 mW at full load,
with each slice at 109.8 mW. The top's drop, measured with each slice's current spread along
its supply pins, is 1.58% on VDD and 1.40% on VSS (run top-ir-24), while the sign-off's own
check reads 4.24% and 4.58% because it draws each slice's current at single points, and stays
open (whole run of arc_top-26). The slice's own drop is 0.33% on VDD and on VSS (whole run of
arc_slice-18).
