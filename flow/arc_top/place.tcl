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

# Long nets: scan_en, test_mode and the scan ports run from the edge ports
# across half the die to the slices' pins and the spine's registers. A
# reset or test_mode reaches the stream handshake outputs on the east edge
# through gates only, 580 um from its port on the west edge.
set test_nets [get_nets -of_objects [get_ports {scan_en test_mode scan_in* scan_out*}]]
set reset_nets {}
foreach path [find_timing_paths -from [get_ports {core_rst_n fabric_rst_n test_mode}] -to [all_outputs] \
                -group_path_count 50 -endpoint_path_count 5] {
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} {
      lappend reset_nets [get_full_name $net]
    }
  }
}
set reset_nets [get_nets [lsort -unique $reset_nets]]

# The router's own layer settings for the long nets come from the tool hook
if {$::env(TOP_PLACE_HOOK) ne ""} {
  source $::env(TOP_PLACE_HOOK)
}

global_placement -timing_driven -density $place(density) -pad_left $place(padding) -pad_right $place(padding)

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

scan_stitch
global_placement -incremental -density $place(density) -pad_left $place(padding) -pad_right $place(padding)

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------
# Output reset synchronizer
# ----------------------------------------------------------------------

# The placer draws the output side's reset synchronizer, and the gate that merges its
# test bypass into m_axis_tvalid and m_axis_tlast, toward fabric_rst_n on the west edge,
# although all that they drive stands at the east edge. The handshake outputs then came
# from across the die. The cells on the paths from the synchronizer to those ports are
# moved beside them, and the reset crosses the die under its own bound instead.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set port_box [[$block findBTerm m_axis_tvalid] getBBox]
set sync_x [expr {[$port_box xMin] - round($place(sync_inset) * $dbu)}]
set sync_y [$port_box yMin]

set moved {}
foreach path [find_timing_paths -from [get_cells u_output_reset_sync.*] -to [get_ports {m_axis_tvalid m_axis_tlast}] \
                -group_path_count 8 -endpoint_path_count 4] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend moved [get_full_name [get_property $pin instance]]
  }
}
foreach name [lsort -unique [concat $moved [lmap cell [get_cells u_output_reset_sync.*] {get_full_name $cell}]]] {
  [$block findInst $name] setLocation $sync_x $sync_y
  puts "$name moved beside m_axis_tvalid"
}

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

save_stage $results_dir/3_place

# Slack at the end of the stage, on ideal clocks, for the stage margins
estimate_parasitics -placement
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $summary [format "%-28s %.1f" ss_setup_wns_ps [worst_slack -max]]
puts $summary [format "%-28s %.1f" ss_hold_wns_ps [worst_slack -min]]
close $summary
report_design_area
