# ----------------------------------------------------------------------
# place.tcl             Slice placement, scan stitching and repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage ss $::env(FLOORPLAN_DB) placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place(density)

# ----------------------------------------------------------------------
# Scan chain stitching
# ----------------------------------------------------------------------
# Each chain starts and ends on the flops nearest its own scan ports,
# which are the port registers by the signal pins. The other flops are
# cut into one vertical strip per chain with equal counts, and each chain
# climbs the left half of its strip and comes down the right half. The
# long hops to and from a strip are then paths between flops, and the
# ports' budgets see only a short wire. SDFH has only QN, so every chain
# inverts at each flop.

proc port_center {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_nearest {flops_name point} {
    upvar $flops_name flops
    lassign $point px py
    set best -1
    set best_distance 0
    set index 0
    foreach entry $flops {
        lassign $entry inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set entry [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    return $entry
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]

set heads {}
set tails {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend heads [take_nearest flops [port_center $block "$scan(in_port)\[$chain\]"]]
    lappend tails [take_nearest flops [port_center $block "$scan(out_port)\[$chain\]"]]
}

set flops [lsort -integer -index 1 $flops]
set body_count [llength $flops]
set chain_lengths {}
set end_distances {}

for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set first [expr {$chain * $body_count / $scan(chains)}]
    set last  [expr {($chain + 1) * $body_count / $scan(chains) - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set order [concat \
        [list [lindex $heads $chain]] \
        [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $middle end]] \
        [list [lindex $tails $chain]]]

    set previous [[$block findBTerm "$scan(in_port)\[$chain\]"] getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The output port leaves its tie cell for the last flop
    set port [$block findBTerm "$scan(out_port)\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    lappend chain_lengths [llength $order]

    lassign [port_center $block "$scan(in_port)\[$chain\]"] in_x in_y
    lassign [port_center $block "$scan(out_port)\[$chain\]"] out_x out_y
    lassign [lindex $heads $chain] head head_x head_y
    lassign [lindex $tails $chain] tail tail_x tail_y
    lappend end_distances [list \
        [expr {(abs($head_x - $in_x) + abs($head_y - $in_y)) / double($dbu)}] \
        [expr {(abs($tail_x - $out_x) + abs($tail_y - $out_y)) / double($dbu)}]]
}

set report [open [file join $build_dir scan_chains.txt] w]
puts $report "chain  flops  first_um  last_um"
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lassign [lindex $end_distances $chain] head_um tail_um
    puts $report [format "%-5d  %-5d  %-8.1f  %.1f" $chain [lindex $chain_lengths $chain] $head_um $tail_um]
}
close $report
puts "scan: $count flops in $scan(chains) chains of [lsort -integer -unique $chain_lengths]"

# ----------------------------------------------------------------------
# Placement after stitching
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place(density) -incremental
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
detailed_placement
save_stage [file join $build_dir placed_initial]

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
    source $::env(REPAIR_SETTINGS)
}
repair_timing -setup -setup_margin $place(setup_margin) -max_passes $place(repair_passes)
detailed_placement

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------
# Repair may take SLVT cells beyond the specification's share of cells.
# The SLVT cells with the most setup slack then go back to their LVT twin
# of the same size, until the share is two points under the cap.

estimate_parasitics -placement
set standard_cells {}
set slvt_cells {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    lappend standard_cells $inst
    if {[string match *_ASAP7_75t_SL $name]} {
        lappend slvt_cells $inst
    }
}
set allowed [expr {int(($place(slvt_cap_pct) - 2) / 100.0 * [llength $standard_cells])}]
set excess [expr {[llength $slvt_cells] - $allowed}]
set returned 0
if {$excess > 0} {
    set ranked {}
    foreach inst $slvt_cells {
        set slack -1e9
        set cell [get_cells -quiet [$inst getName]]
        if {[llength $cell] == 1} {
            set slack 1e9
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set pin_slack [get_property $pin slack_max]
                if {$pin_slack ne "" && $pin_slack < $slack} {
                    set slack $pin_slack
                }
            }
        }
        lappend ranked [list $inst $slack]
    }
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        lassign $entry inst slack
        if {$returned >= $excess || $slack < $place(slvt_return_slack)} {
            break
        }
        set twin [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr returned
        }
    }
}
puts "slvt: $returned cells returned to LVT, [expr {[llength $slvt_cells] - $returned}] of [llength $standard_cells] left"
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------

estimate_parasitics -placement
set reports [file join $build_dir reports]
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > [file join $reports setup_paths.txt]
report_checks -path_delay min -group_path_count 10 > [file join $reports hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports electrical.txt]

set wns   [worst_slack -max]
set tns   [total_negative_slack -max]
set hold  [worst_slack -min]

set cells 0
set logic 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![string match SDFH* $name] && ![string match ICG* $name]} {
        incr logic
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}

set summary [open [file join $build_dir placed.txt] w]
puts $summary [format "wns_ps        %.1f" $wns]
puts $summary [format "tns_ps        %.1f" $tns]
puts $summary [format "hold_ps       %.1f" $hold]
puts $summary [format "cells         %d" $cells]
puts $summary [format "logic_cells   %d" $logic]
puts $summary [format "area_um2      %.1f" $area]
puts $summary [format "slvt_cells    %d" $slvt]
puts $summary [format "slvt_pct      %.2f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "scan_chains   %s" $chain_lengths]
close $summary

save_stage [file join $build_dir placed]

# ----------------------------------------------------------------------
# Routability
# ----------------------------------------------------------------------
# A global route of the placed database shows whether the pin channels
# and the port region can be wired. It is not saved with the placement.

set_global_routing_layer_adjustment $tech(signal_min)-$tech(signal_max) $route(layer_adjustment)
global_route -allow_congestion -congestion_report_file [file join $reports congestion.rpt]
