# ----------------------------------------------------------------------
# settings.tcl            Top layout settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The spine's height is the staging macros' plus rows above and below for the bus
# registers and hold buffers; the outline follows from the slice's size.
set floorplan(halo)            2.0
set floorplan(spine_margin)    8.0
set floorplan(slice_channel)   12.0
set floorplan(edge_room)       24.0
set floorplan(parser_room)     28.0
set floorplan(pin_channel)     16.0
set floorplan(pin_group_reach) 60.0
set floorplan(stack_gap)       0.540
set floorplan(tap_distance)    25

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pins(length)               0.480
set pins(track_pitch)          0.048
set pins(track_offset)         0.012
set pins(edge_clearance)       4.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place(density)             0.60
set place(padding)             1
# Placement repairs on ideal clocks with the slice's margin, since the built tree
# took 87.1 ps from the top's placed setup slack (duboisia-arc stage margins, section 4)
set place(setup_margin)        130.0
set place(sync_inset)          8.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan(chains_per_clock)     {core_clk 3 fabric_clk 1}
set scan(chain_limit)          2000
set scan(column_width)         10.0
set scan(out_buffer)           BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set cts(root_cell)             BUFx24_ASAP7_75t_L
set cts(branch_cell)           BUFx16f_ASAP7_75t_L
set cts(wire_layer)            M5
set cts(max_skew)              20
# The tree stage's setup margin covers the step to global routes, which took 19.7 ps of SS
# setup with no margin (run arc_top-20) and 26.6 ps with 25 ps (arc_top-21), and 3.9 ps
# with 45 ps (arc_top-22)
set cts(setup_margin)          45.0
# The clock-tree stage's hold margin covers the step to global routes, which
# took 7.7 ps of FF hold with a 5 ps margin (duboisia-arc stage margins, section 4)
set cts(hold_margin)           15.0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Repaired global routes lost 2.8 ps of SS setup to the extracted detailed routes (run
# measure-8), which a margin of nothing left uncovered
set route(setup_margin)        5.0

# The sign-off's extraction read ten clock-gate SE pins of the scan-enable tree 1.7 ps over
# the 320 ps slew limit after a repair without margin, so the route keeps the slice's margins
set route(slew_margin)         10
set route(cap_margin)          10

# The top's repaired global routes lost 2.1 to 6.1 ps of FF hold to the extracted detailed
# routes over runs arc_top-18 to arc_top-22, so the route keeps the slice's 10 ps
set route(hold_margin)         10.0

set route(end_iteration)       64
set route(pin_strip_in)        0.1
set route(pin_strip_out)       0.5

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

set eco(rounds)                3
set eco(setup_margin)          5.0
set eco(hold_margin)           5.0
