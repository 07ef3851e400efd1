# ----------------------------------------------------------------------
# cts.tcl               Slice clock tree and post-tree repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage {ss ff} $::env(PLACED_DB) placed

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------
# The skew bound keeps the port registers near the mean arrival that the
# port budgets count from.

set before [llength [get_cells *]]
clock_tree_synthesis -buf_list $tech(cts_cells) -root_buf $tech(cts_root) {*}[tree_skew_bound $cts(max_skew)]
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set summary [open [file join $build_dir cts.txt] w]
puts $summary [format "tree_cells             %d" [expr {[llength [get_cells *]] - $before}]]
puts $summary [format "ss_setup_wns_tree_ps   %.1f" [worst_slack -max -corner ss]]
puts $summary [format "ff_hold_wns_tree_ps    %.1f" [worst_slack -min -corner ff]]
foreach corner {ss ff} {
    report_clock_skew -corner $corner > [file join $reports skew_$corner.txt]
    puts $summary [format "%s_mean_latency_ps      %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 10 > [file join $reports setup_ss_tree.txt]

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
    source $::env(REPAIR_SETTINGS)
}
repair_timing -setup -setup_margin $cts(setup_margin) -max_passes $place(repair_passes)
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------
# The delay cells are freed for this step only. The test ports lose their
# functional case analysis meanwhile, so that the scan paths, which shift
# at the same edge, are repaired too. Both corners are loaded, so ends
# that fail at SS are repaired along with those at FF. The repair keeps
# the setup margin: without it, it spent setup slack from 88 to 23 ps,
# which the step to global routes then took below zero.

unset_dont_use $tech(hold_cells)
release_test_ports
set before [llength [get_cells *]]
repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $cts(setup_margin)
set hold_buffers [expr {[llength [get_cells *]] - $before}]
set_dont_use $tech(hold_cells)
hold_test_ports
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} > [file join $reports setup_ss.txt]
report_checks -path_delay min -corner ff -group_path_count 10 > [file join $reports hold_ff.txt]
report_checks -path_delay min -corner ss -group_path_count 10 > [file join $reports hold_ss.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports electrical.txt]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}

puts $summary [format "hold_buffers           %d" $hold_buffers]
puts $summary [format "ss_setup_wns_ps        %.1f" [worst_slack -max -corner ss]]
puts $summary [format "ss_setup_tns_ps        %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "ff_hold_wns_ps         %.1f" [worst_slack -min -corner ff]]
puts $summary [format "ss_hold_wns_ps         %.1f" [worst_slack -min -corner ss]]
puts $summary [format "cells                  %d" $cells]
puts $summary [format "slvt_pct               %.2f" [expr {100.0 * $slvt / $cells}]]
close $summary

save_stage [file join $build_dir cts]
