# ----------------------------------------------------------------------
# cts_trial.tcl         Slice clock-tree trial and insertion delay
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_libraries {ss ff}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
source $tech(rc_script)
set_dont_use $tech(dont_use)
set_routing_layers -signal $tech(signal_min)-$tech(signal_max) -clock $tech(clock_min)-$tech(clock_max)

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------
# Clock wires are estimated on M5, which the router gives the trunks,
# instead of the platform's mean of all layers.

set_wire_rc -clock -layer $cts(wire_layer)
clock_tree_synthesis -buf_list $tech(cts_cells) -root_buf $tech(cts_root)
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Insertion delay per corner
# ----------------------------------------------------------------------

set reports [file join $build_dir reports]
file mkdir $reports
set summary [open [file join $build_dir cts_trial.txt] w]
puts $summary [format "ss_setup_wns_ps        %.1f" [worst_slack -max -corner ss]]
puts $summary [format "ff_hold_wns_ps         %.1f" [worst_slack -min -corner ff]]
foreach corner {ss ff} {
    report_clock_skew -corner $corner > [file join $reports skew_$corner.txt]
    puts $summary [format "%s_mean_latency_ps  %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
report_clock_latency > [file join $reports latency.txt]
report_checks -path_delay max -corner ss > [file join $reports setup_ss.txt]
report_checks -path_delay min -corner ff > [file join $reports hold_ff.txt]

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------
# The delay cells are freed for this last step. The test ports lose their
# functional case analysis, so that the scan paths, which shift times at
# the same edge, are repaired too. The count of hold buffers shows what
# the boundary, the macros' inputs and the chains cost at FF.

unset_dont_use $tech(hold_cells)
unset_case_analysis [get_ports $scan(enable_port)]
unset_case_analysis [get_ports $scan(test_port)]
set before [llength [get_cells *]]
repair_timing -hold -hold_margin $place(hold_margin)
detailed_placement
set_case_analysis 0 [get_ports $scan(enable_port)]
set_case_analysis 0 [get_ports $scan(test_port)]
estimate_parasitics -placement

puts $summary [format "hold_buffers           %d" [expr {[llength [get_cells *]] - $before}]]
puts $summary [format "ss_setup_wns_repaired  %.1f" [worst_slack -max -corner ss]]
puts $summary [format "ff_hold_wns_repaired   %.1f" [worst_slack -min -corner ff]]
puts $summary [format "ss_hold_wns_repaired   %.1f" [worst_slack -min -corner ss]]
report_checks -path_delay min -corner ff > [file join $reports hold_ff_repaired.txt]
close $summary

save_stage cts_trial
