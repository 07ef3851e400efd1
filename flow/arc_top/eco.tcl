# ----------------------------------------------------------------------
# eco.tcl                 Repair of the routed top on extracted wires
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set ::env(STAGE_DB) $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
source $flow_dir/read.tcl

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

set_propagated_clock [all_clocks]
set_routing_layers -signal $tech(signal_min)-$tech(signal_max) -clock $tech(clock_min)-$tech(clock_max)

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------

# The rounds of repair, routing and extraction come from the tool hook
unset_dont_use $tech(hold_cells)
source $::env(TOP_ECO_HOOK)
set_dont_use $tech(hold_cells)

save_stage $results_dir/5_3_eco

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set violations [router_violation_count $reports_dir/5_3_eco_drc.rpt]

extract_parasitics {*}[timing_extraction] -ext_model_file $tech(rcx_rules)

set unrouted [unrouted_net_count]

set summary [open $reports_dir/5_3_eco_summary.txt w]
foreach corner {ss ff} {
  puts $summary [format "%-28s %.1f" ${corner}_setup_wns_ps [worst_slack -max -corner $corner]]
  puts $summary [format "%-28s %.1f" ${corner}_hold_wns_ps [worst_slack -min -corner $corner]]
}
puts $summary [format "%-28s %.1f" tns_ps [total_negative_slack -max]]
puts $summary [format "%-28s %d" router_violations $violations]
puts $summary [format "%-28s %d" unrouted_nets $unrouted]
close $summary

report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $reports_dir/5_3_eco_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $reports_dir/5_3_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports_dir/5_3_eco_timing.rpt
