# ----------------------------------------------------------------------
# timing.tcl              Placed timing of the top at SS
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set ::env(STAGE_DB) $::env(RESULTS_DIR)/3_place.odb
source $flow_dir/read.tcl

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set handle [open $report w]
foreach clock {core_clk fabric_clk} {
  set worst [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0]
  set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
  puts $handle [format "%-12s wns_ps %s" $clock $slack]
}
close $handle

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach clock {core_clk fabric_clk} {
  report_checks -path_delay max -group_path_count 5 -path_group $clock -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
