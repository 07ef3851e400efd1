# ----------------------------------------------------------------------
# final.tcl               Final DEF and netlist of the top
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set ::env(STAGE_DB) $::env(RESULTS_DIR)/5_3_eco.odb
set ::clock_tree_built 1
source $flow_dir/read.tcl

set final_dir $::env(FINAL_DIR)

write_def     $final_dir/arc_top.def
write_verilog $final_dir/arc_top.v
