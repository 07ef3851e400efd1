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
# Global-route estimate, as the route stage makes it
# ----------------------------------------------------------------------
# The routed DEF keeps no guides, and the global router leaves nets that
# have wires alone, so the signal wires are taken off in this run and
# the same placement is routed globally again under the flow's layers and
# adjustment.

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
global_route -allow_congestion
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
