# ----------------------------------------------------------------------
# views.tcl             Slice abstract and timing view of one corner
# ----------------------------------------------------------------------
# One corner a session: with several loaded, every view would get the
# slow corner's clock to output and hide hold misses at the top.

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
read_libraries $corner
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

# A routed database brings its extracted parasitics, a placed one is
# estimated
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
} else {
    estimate_parasitics -placement
}

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set name [string toupper $corner]
write_timing_model -library_name arc_slice_$name [file join $views_dir arc_slice_$name.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir arc_slice.lef]
}
