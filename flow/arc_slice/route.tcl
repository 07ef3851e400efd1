# ----------------------------------------------------------------------
# route.tcl             Slice global and detailed routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage {ss ff} $::env(CTS_DB) built

set reports [file join $build_dir reports]
file mkdir $reports
set summary [open [file join $build_dir route.txt] w]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# Without -allow_congestion an overflow stops the stage here.

set_global_routing_layer_adjustment $tech(signal_min)-$tech(signal_max) $route(layer_adjustment)
global_route -congestion_report_file [file join $reports congestion.rpt]
estimate_parasitics -global_routing

puts $summary [format "gr_setup_wns_ps        %.1f" [worst_slack -max -corner ss]]
puts $summary [format "gr_hold_wns_ps         %.1f" [worst_slack -min -corner ff]]
report_checks -path_delay max -corner ss -group_path_count 10 > [file join $reports setup_ss_groute.txt]

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
    source $::env(REPAIR_SETTINGS)
}
global_route -start_incremental
release_test_ports
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
hold_test_ports
repair_timing -setup -setup_margin $route(setup_margin) -max_passes $place(repair_passes)

# Hold as in the clock-tree stage: delay cells and scan paths for this
# step only, and the setup margin kept
unset_dont_use $tech(hold_cells)
release_test_ports
repair_timing -hold -hold_margin $route(hold_margin) -setup_margin $route(setup_margin)
set_dont_use $tech(hold_cells)
hold_test_ports

detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repaired.rpt]
estimate_parasitics -global_routing

set setup_wns [worst_slack -max -corner ss]
puts $summary [format "gr_repaired_setup_ps   %.1f" $setup_wns]
puts $summary [format "gr_repaired_tns_ps     %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "gr_repaired_hold_ff_ps %.1f" [worst_slack -min -corner ff]]
puts $summary [format "gr_repaired_hold_ss_ps %.1f" [worst_slack -min -corner ss]]
report_checks -path_delay max -corner ss -group_path_count 20 > [file join $reports setup_ss_repaired.txt]
report_checks -path_delay min -corner ff -group_path_count 10 > [file join $reports hold_ff_repaired.txt]
flush $summary

# Detailed routing is only worth its time on a layout that nearly meets
if {$setup_wns < $route(detail_route_floor)} {
    close $summary
    error [format "route: setup WNS %.1f ps on global routes is under %.1f ps, detailed routing skipped" $setup_wns $route(detail_route_floor)]
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and the library no diode,
# so the check runs for the record and nothing is repaired.

check_antennas

# ----------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------
# Fillers and decaps go in before detailed routing, so that the router
# sees their M1 shapes. Each threshold voltage's rows need fillers of the
# same implant, so the set-up's list is taken in all three flavours.

set fill_cells {}
foreach cell $tech(fill_cells) {
    foreach flavour {L R SL} {
        lappend fill_cells [regsub {_R$} $cell _$flavour]
    }
}
filler_placement $fill_cells
check_placement
detailed_route -output_drc [file join $reports route_drc.rpt] -verbose 1
check_antennas

save_stage [file join $build_dir routed]
close $summary
