# ----------------------------------------------------------------------
# views.tcl               Top abstract, parasitics and timing view
# ----------------------------------------------------------------------
# One corner a session, as for the slice: with several loaded, every view
# would take the slow corner's delays and hide hold misses above the top.

source $::env(TECH_TCL)
source [file dirname [file normalize [info script]]]/settings.tcl
source [file join [file dirname [file normalize [info script]]] .. common layer_rc_switch.tcl]

set corner $::env(CORNER)
set name   [string toupper $corner]

# Kit and views
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $::env(SLICE_LEF)] {
  read_lef $lef
}
foreach lib [concat $tech(libs_$corner) $tech(macro_libs) $::env(SLICE_LIB)] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
source $tech(rc_script)
source_layer_rc

# No set_driving_cell, which would count the clock ports' drivers into
# every arc, and no case analysis on the test ports, so that the scan
# arcs stay in the model
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The slow session extracts the routed top, the others read its result
set spef $::env(VIEWS_SPEF)
if {$corner eq "ss"} {
  extract_parasitics -ext_model_file $tech(rcx_rules)
  write_spef $spef
}
read_spef $spef
report_parasitic_annotation

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
write_timing_model -library_name arc_top_$name [file join $views_dir arc_top_$name.lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir arc_top.lef]
}
