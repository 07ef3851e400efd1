# ----------------------------------------------------------------------
# settings.tcl          Slice layout settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The slice's aspect follows from the die: two slices side by side with a
# channel between them, two rows of slices around the spine, and the
# die's width-to-height ratio. The core stands four rows inside the die,
# so that the M5 straps end short of the pins on the die's edge.
set floorplan(utilization)    0.62
set floorplan(halo)           2.0
set floorplan(die_ratio)      1.6
set floorplan(spine_height)   100.0
set floorplan(slice_channel)  12.0
set floorplan(core_margin)    1.08
set floorplan(pin_channel)    10.0
set floorplan(macro_gap)      0.540
set floorplan(accum_channel)  14.0
set floorplan(port_rows)      16.0
set floorplan(row_height)     0.270
set floorplan(site_width)     0.054

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pins(span)                60.0
set pins(layer)               M5
set pins(clock_port)          core_clk

# ----------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------

set grid(tap_distance)        25
set grid(m5_width)            0.120
set grid(m5_spacing)          0.072
# M5 pairs every 2.16 um, against 2.7 before: the sign-off read 0.570% of static drop at a
# clock leaf buffer beside the accumulators with 2.7 (run arc_slice-15), and the grid with
# 2.16 read 0.36% against 0.52% on the same layout in the router's own analysis
set grid(m5_pitch)            2.16
set grid(m5_offset)           0.300
set grid(m6_width)            0.288
set grid(m6_spacing)          0.096
set grid(m6_pitch)            5.4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place(density)            0.70
set place(slvt_cap_pct)       32
set place(slvt_return_slack)  20.0
set place(setup_margin)       0.0
set place(repair_passes)      30

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan(chains)              8
set scan(enable_port)         scan_en
set scan(test_port)           test_mode
set scan(in_port)             scan_in
set scan(out_port)            scan_out

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set cts(wire_layer)           M5
set cts(max_skew)             25.0
set cts(setup_margin)         15.0
set cts(hold_margin)          5.0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route(layer_adjustment)   0.25
set route(setup_margin)       10.0
set route(hold_margin)        5.0
set route(slew_margin)        10
set route(cap_margin)         10
set route(detail_route_floor) -30.0

# ----------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------

set eco(rounds)               2
set eco(min_rounds)           1
set eco(slew_margin)          10
set eco(cap_margin)           10
set eco(setup_goal)           10.0
set eco(hold_goal)            5.0
set eco(setup_margin)         15.0
set eco(hold_margin)          8.0

# ----------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------
# The stages read the layer RC fitted to extraction and take the margins
# measured with it, which cover each stage's loss to the next. With
# LAYER_RC=platform they keep the platform's values and the margins
# above, as in the builds before the fit.

source [file join [file dirname [file normalize [info script]]] .. common layer_rc_switch.tcl]
if {$::layer_rc(choice) eq "fitted"} {
    set place(setup_margin)   130.0
    set cts(setup_margin)     80.0
    set cts(hold_margin)      15.0
    set route(hold_margin)    10.0
}
