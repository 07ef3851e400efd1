# ----------------------------------------------------------------------
# slack_pairs.tcl       Global-route and extracted slack per endpoint
# ----------------------------------------------------------------------

source $::env(TECH_TCL)
source $::env(LEVEL_SETTINGS)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
foreach lib [concat $tech(libs_ss) $tech(macro_libs)] {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Global-route estimate of the flow
# ----------------------------------------------------------------------
# The routed DEF keeps no guides, so those of the ECO stage's last global
# route are written from its database and read here in place of the
# wires. A fresh global route of the final placement detours nets that
# the flow's own route does not, and so would not be the estimate that
# the flow repaired on. The guides are only read onto the same netlist.

source [file join [file dirname [file normalize [info script]]] .. .. flow common layer_rc_switch.tcl]
source $tech(rc_script)
source_layer_rc
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $tech(signal_min)-$tech(signal_max) -clock $tech(clock_min)-$tech(clock_max)
set_global_routing_layer_adjustment $tech(signal_min)-$tech(signal_max) $route(layer_adjustment)
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {![info exists ::env(GUIDE_FILE)] || ![file isfile $::env(GUIDE_FILE)]} {
    puts "FAIL  slack_pairs  no guide file of the flow's global route"
    exit 1
}
if {![info exists ::env(RECORD_FILE)] || ![file isfile $::env(RECORD_FILE)]} {
    puts "FAIL  slack_pairs  no netlist record of the guides' database"
    exit 1
}
source [file join [file dirname [file normalize [info script]]] netlist_record.tcl]
set differences [netlist_record_differences [ord::get_db_block] $::env(RECORD_FILE)]
foreach difference $differences {
    lassign $difference key guides def
    puts "slack_pairs: $key $guides with the guides, $def in the DEF"
}
if {[llength $differences] > 0} {
    puts "FAIL  slack_pairs  netlist of the guides differs from the DEF's in [join [lmap difference $differences {lindex $difference 0}] {, }]"
    exit 1
}
read_guides $::env(GUIDE_FILE)

# Nets without guides, and nets with a pin outside every box of their
# guides, came after the guides were written
set unguided 0
set moved 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terms] < 2} {
        continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] == 0} {
        incr unguided
        continue
    }
    foreach term $terms {
        set shape [$term getBBox]
        set inside 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            incr moved
            break
        }
    }
}
puts "slack_pairs: $unguided nets without guides and $moved with a pin outside them"

# The incremental session routes only the nets that changed and keeps
# the guides of the others
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

set count $::env(PATH_COUNT)
set endpoints {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    lappend endpoints [list [get_full_name $pin] [get_property $path slack]]
}
if {[llength $endpoints] < $count} {
    puts "FAIL  slack_pairs  only [llength $endpoints] setup paths where $count are wanted"
    exit 1
}
set estimated_wns [worst_slack -max]

# ----------------------------------------------------------------------
# Extracted parasitics on the same netlist
# ----------------------------------------------------------------------

read_spef $::env(SPEF_FILE)
source [file join [file dirname [file normalize [info script]]] .. .. flow common stage.tcl]
set loaded [unannotated_drivers [file rootname $::env(PAIRS_FILE)]_annotation.txt]
if {[llength $loaded] > 0} {
    puts "FAIL  slack_pairs  [llength $loaded] loaded drivers without extracted parasitics, first [lindex $loaded 0]"
    exit 1
}
set output [open $::env(PAIRS_FILE) w]
puts $output [format "%-12s %-12s %s" global_route_ps extracted_ps endpoint]
foreach entry $endpoints {
    lassign $entry name estimated
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    set extracted [get_property $object slack_max]
    puts $output [format "%-12.2f %-12.2f %s" $estimated $extracted $name]
}
close $output
puts [format "slack_pairs: %d endpoints, WNS %.1f ps on global routes and %.1f ps extracted" \
    [llength $endpoints] $estimated_wns [worst_slack -max]]
