# ----------------------------------------------------------------------
# eco.tcl               Slice repair on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage {ss ff} $::env(ROUTED_DB) built

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# The rules file has one process corner, so one extraction serves both
proc extract_routed {name} {
    global tech build_dir
    set spef [file join $build_dir $name.spef]
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc timing_figures {} {
    list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
        [worst_slack -min -corner ff] [worst_slack -min -corner ss]
}

set fill_cells {}
foreach cell $tech(fill_cells) {
    foreach flavour {L R SL} {
        lappend fill_cells [regsub {_R$} $cell _$flavour]
    }
}

# ----------------------------------------------------------------------
# Extracted timing of the route
# ----------------------------------------------------------------------

extract_routed routed
set figures [timing_figures]
set summary [open [file join $build_dir eco.txt] w]
puts $summary [format "routed_setup_wns_ps     %.1f" [lindex $figures 0]]
puts $summary [format "routed_setup_tns_ps     %.1f" [lindex $figures 1]]
puts $summary [format "routed_hold_ff_ps       %.1f" [lindex $figures 2]]
puts $summary [format "routed_hold_ss_ps       %.1f" [lindex $figures 3]]
report_checks -path_delay max -corner ss -group_path_count 20 > [file join $reports setup_ss_routed.txt]
report_checks -path_delay min -corner ff -group_path_count 10 > [file join $reports hold_ff_routed.txt]
flush $summary

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------
# Each round repairs on extracted parasitics, places the new cells,
# routes the changed nets and extracts again. Fillers make way for the
# new cells and are put back before the route. The first round always
# runs, because slew limits are repaired with a margin that the timer's
# own check does not show: sign-off's extraction read a few slews 1% over
# the limit where this one read them just under.

if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
    source $::env(REPAIR_SETTINGS)
}
set rounds 0
while {$rounds < $eco(rounds)} {
    lassign $figures setup_wns setup_tns hold_ff hold_ss
    if {$rounds >= $eco(min_rounds) && $setup_wns >= $eco(setup_goal) && min($hold_ff, $hold_ss) >= $eco(hold_goal)} {
        break
    }
    incr rounds

    remove_fillers
    global_route -start_incremental
    release_test_ports
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
    hold_test_ports
    repair_timing -setup -setup_margin $eco(setup_margin) -max_passes $place(repair_passes)

    unset_dont_use $tech(hold_cells)
    release_test_ports
    repair_timing -hold -hold_margin $eco(hold_margin) -setup_margin $eco(setup_goal)

    # A weak delay cell from hold repair can drive a long net or macro
    # pins beyond the slew limit, so slew is repaired again while the
    # delay cells can still be sized
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
    set_dont_use $tech(hold_cells)
    hold_test_ports

    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    detailed_route -output_drc [file join $reports eco_drc_$rounds.rpt] -verbose 1

    extract_routed eco_$rounds
    set figures [timing_figures]
    puts $summary [format "round_%d_setup_wns_ps    %.1f" $rounds [lindex $figures 0]]
    puts $summary [format "round_%d_hold_ff_ps      %.1f" $rounds [lindex $figures 2]]
    flush $summary
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

global_connect
check_placement

set drc_count [router_violation_count [file join $reports drc.rpt]]

set unrouted [unrouted_net_count]

report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} > [file join $reports setup_ss.txt]
report_checks -path_delay min -corner ff -group_path_count 20 > [file join $reports hold_ff.txt]
report_checks -path_delay min -corner ss -group_path_count 10 > [file join $reports hold_ss.txt]
release_test_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports electrical.txt]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
hold_test_ports

set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

lassign $figures setup_wns setup_tns hold_ff hold_ss
puts $summary [format "eco_rounds              %d" $rounds]
puts $summary [format "ss_setup_wns_ps         %.1f" $setup_wns]
puts $summary [format "tns_ps                  %.1f" $setup_tns]
puts $summary [format "ff_hold_wns_ps          %.1f" $hold_ff]
puts $summary [format "ss_hold_wns_ps          %.1f" $hold_ss]
puts $summary [format "router_violations       %d" $drc_count]
puts $summary [format "unrouted_nets           %d" $unrouted]
puts $summary [format "slew_violations         %d" $slew_violations]
puts $summary [format "cap_violations          %d" $cap_violations]
puts $summary [format "cells                   %d" $cells]
puts $summary [format "area_um2                %.1f" $area]
close $summary

save_stage [file join $build_dir eco]
