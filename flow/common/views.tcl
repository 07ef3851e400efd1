# ----------------------------------------------------------------------
# views.tcl             Abstract and timing view of one corner
# ----------------------------------------------------------------------
# One corner a run: with several loaded, every view would get the
# slow corner's clock to output and hide hold misses at the level above.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(VIEWS_LEVEL)
source $::env(TECH_TCL)
source [file join $flow_dir $level settings.tcl]
source [file join $flow_dir common layer_rc_switch.tcl]
source [file join $flow_dir common stage.tcl]

set corner $::env(CORNER)
set name   [string toupper $corner]

# A level that holds hardened blocks reads their views of this corner
set block_libs {}
if {[info exists ::env(VIEWS_BLOCK_LIB)] && $::env(VIEWS_BLOCK_LIB) ne ""} {
    set block_libs [dict create $corner $::env(VIEWS_BLOCK_LIB)]
}
read_libraries $corner $block_libs
read_db $::env(VIEWS_DB)
source $tech(rc_script)
source_layer_rc
set_wire_rc -clock -layer $cts(wire_layer)

# The views' constraints carry no set_driving_cell, which would count
# the clock port's driver into every arc of the model, and no case
# analysis on the test ports, so that the scan arcs stay in the model
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# A routed database brings its extracted parasitics, which the slow
# corner's run extracts where make asks for it. A placed database
# is estimated.
set spef $::env(VIEWS_SPEF)
if {[info exists ::env(VIEWS_EXTRACT)] && $::env(VIEWS_EXTRACT) && $corner eq "ss"} {
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $spef
}
if {$spef ne ""} {
    read_spef $spef
    set loaded [unannotated_drivers [file join $::env(VIEWS_DIR) annotation_$corner.txt]]
    if {[llength $loaded] > 0} {
        error "views: [llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
    }
} else {
    estimate_parasitics -placement
}

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
write_timing_model -library_name ${level}_$name [file join $views_dir ${level}_$name.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $level.lef]
}
