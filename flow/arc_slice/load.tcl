# ----------------------------------------------------------------------
# load.tcl              Technology, settings and libraries of a stage
# ----------------------------------------------------------------------

source $::env(TECH_TCL)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

# Database, constraints and wire models of a stage. Once the tree is
# built, the constraints are read with propagated clocks, because the
# port budgets follow the tree's mean arrival.
proc open_stage {corners db tree} {
    global tech cts
    read_libraries $corners
    read_db $db
    if {$tree eq "built"} {
        set ::clock_tree_built 1
    }
    uplevel #0 [list read_sdc $::env(SDC_FILE)]
    if {$tree eq "built"} {
        set_propagated_clock [all_clocks]
    }
    uplevel #0 [list source $tech(rc_script)]
    source_layer_rc

    # Clock wires are estimated on M5, which the router gives the trunks,
    # instead of the platform's mean of all layers
    set_wire_rc -clock -layer $cts(wire_layer)
    set_dont_use $tech(dont_use)
    set_routing_layers -signal $tech(signal_min)-$tech(signal_max) -clock $tech(clock_min)-$tech(clock_max)
}

# Functional mode holds the test ports low, which leaves the scan paths
# and the test enable nets out of repair. They are released around hold
# and slew repair, because shift mode uses them at the same edges.
proc release_test_ports {} {
    global scan
    unset_case_analysis [get_ports $scan(enable_port)]
    unset_case_analysis [get_ports $scan(test_port)]
}

proc hold_test_ports {} {
    global scan
    set_case_analysis 0 [get_ports $scan(enable_port)]
    set_case_analysis 0 [get_ports $scan(test_port)]
}
