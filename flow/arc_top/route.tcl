# ----------------------------------------------------------------------
# route.tcl               Global and detailed routing of the top
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set ::env(STAGE_DB) $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $flow_dir/read.tcl

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

set_propagated_clock [all_clocks]
set_routing_layers -signal $tech(signal_min)-$tech(signal_max) -clock $tech(clock_min)-$tech(clock_max)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The input FIFO's pins are squares of 24 nm on M4, 0.144 um apart along its east edge. M5
# vias straight onto two neighbouring pins break M5's end-of-line rules, which the router
# does not mend, so a strip of M5 along that edge is blocked and the pins are left on M4.
set m5 [[ord::get_db_tech] findLayer M5]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set pin_left  {}
  set pin_right {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    if {$pin_left eq "" || [$box xMin] < $pin_left} {
      set pin_left [$box xMin]
    }
    if {$pin_right eq "" || [$box xMax] > $pin_right} {
      set pin_right [$box xMax]
    }
  }
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $m5 \
    [expr {$pin_left - round($route(pin_strip_in) * $dbu)}] [$box yMin] \
    [expr {$pin_right + round($route(pin_strip_out) * $dbu)}] [$box yMax]
}

global_route -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose
write_guides $results_dir/5_1_route.guide

estimate_parasitics -global_routing
set gr_setup [worst_slack -max -corner ss]
set gr_hold  [worst_slack -min -corner ff]

# The mode's constants on the test ports hold their trees still, so the timer would leave
# the trees' slew and capacitance alone, while the sign-off checks them in both modes. The
# constants are lifted for the repair of limits and set again as the func SDC sets them.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $route(setup_margin)

# Delay cells serve hold repair alone
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $route(hold_margin)
set_dont_use $tech(hold_cells)
set gr_repaired_setup [worst_slack -max -corner ss]
set gr_repaired_hold  [worst_slack -min -corner ff]

# New and resized cells are legalized and their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_incremental.rpt

write_db $results_dir/5_1_global_route.odb

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Fill goes in ahead of detailed routing, so the router sees the decap cells' shapes.
# A gap between cells of one threshold voltage takes fill of that implant, so the set-up's
# fill cells come in all three flavours.
set fill_cells {}
foreach cell $tech(fill_cells) {
  foreach flavour {R L SL} {
    lappend fill_cells [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
  -output_drc      $reports_dir/5_2_route_drc.rpt \
  -output_maze     $reports_dir/5_2_maze.log \
  -droute_end_iter $route(end_iteration) \
  -verbose         1

# A second call goes on from the first one's wires where violations are left
if {[detailed_route_num_drvs] > 0} {
  detailed_route \
    -output_drc      $reports_dir/5_2_route_drc.rpt \
    -droute_end_iter $route(end_iteration) \
    -verbose         1
}

save_stage $results_dir/5_2_route

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Extraction comes after the database is written, because it drops the router's patches
extract_parasitics {*}[timing_extraction] -ext_model_file $tech(rcx_rules)

set unrouted [unrouted_net_count]

set summary [open $reports_dir/5_2_route_summary.txt w]
puts $summary [format "%-28s %.1f" gr_setup_wns_ps $gr_setup]
puts $summary [format "%-28s %.1f" gr_hold_wns_ps $gr_hold]
puts $summary [format "%-28s %.1f" gr_repaired_setup_ps $gr_repaired_setup]
puts $summary [format "%-28s %.1f" gr_repaired_hold_ff_ps $gr_repaired_hold]
foreach corner {ss ff} {
  puts $summary [format "%-28s %.1f" ${corner}_setup_wns_ps [worst_slack -max -corner $corner]]
  puts $summary [format "%-28s %.1f" ${corner}_hold_wns_ps [worst_slack -min -corner $corner]]
}
puts $summary [format "%-28s %.1f" tns_ps [total_negative_slack -max]]
puts $summary [format "%-28s %d" router_violations [detailed_route_num_drvs]]
puts $summary [format "%-28s %d" unrouted_nets $unrouted]
close $summary

report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $reports_dir/5_2_route_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $reports_dir/5_2_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports_dir/5_2_route_timing.rpt
report_wire_length -net * -summary >> $reports_dir/5_2_route_timing.rpt
