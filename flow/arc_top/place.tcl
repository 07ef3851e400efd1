# ----------------------------------------------------------------------
# place.tcl               Global placement, scan stitch, repair, legalize
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set ::env(STAGE_DB) $::env(RESULTS_DIR)/2_floorplan.odb
source $flow_dir/read.tcl
source $flow_dir/scan.tcl

set results_dir $::env(RESULTS_DIR)

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# The router's own settings for the long test nets come from the tool hook
if {$::env(TOP_PLACE_HOOK) ne ""} {
  source $::env(TOP_PLACE_HOOK)
}

# The spine is sparse by design; a moderate target keeps related logic together
global_placement -timing_driven -density $place(density) -pad_left $place(padding) -pad_right $place(padding)

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

scan_stitch
global_placement -incremental -density $place(density) -pad_left $place(padding) -pad_right $place(padding)

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place(setup_margin)
report_floating_nets

# ----------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

write_db  $results_dir/3_place.odb
write_def $results_dir/3_place.def
report_design_area
