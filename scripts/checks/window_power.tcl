# ----------------------------------------------------------------------
# window_power.tcl      Standard-cell power of one level in one window
# ----------------------------------------------------------------------

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $::env(EXTRA_LEFS)] {
    read_lef $lef
}

# Typical corner, since the macros have a typical view only
foreach lib [concat $tech(libs_tt) $tech(macro_libs)] {
    read_liberty $lib
}

# The netlist that was simulated, with its own parasitics: the placement
# estimate of a placed level or the extraction of a routed one
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------
# Every flop's output must have its activity from the SAIF, from a
# netlist simulation or from the RTL register of the same name. The
# power tool propagates the rest from there. A scope or name that misses
# would leave the flops at a default activity and make the figure a guess.

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set outputs 0
set outputs_read 0
foreach cell [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ ASYNC*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        incr outputs
        incr outputs_read [expr {[lindex [get_property $pin activity] 2] eq "saif"}]
    }
}

report_activity_annotation > $report_dir/annotation.txt
set handle [open $report_dir/annotation.txt]
set annotation [read $handle]
close $handle
set all_pins 0
set all_read 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
        incr all_pins $count
        if {$origin eq "saif"} {
            incr all_read $count
        }
    }
}

# ----------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------

report_power -digits 6 > $report_dir/power.txt
set handle [open $report_dir/power.txt]
set text [read $handle]
close $handle
array set group {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
            -> name internal switching leakage total]} {
        set group($name) $total
    }
}

set summary [open $report_dir/summary.txt w]
if {![info exists group(Total)]} {
    puts $summary "error no Total row in the power report"
    close $summary
    puts "FAIL  window_power  no Total row in $report_dir/power.txt"
    exit 1
}
set standard [expr {$group(Total) - [expr {[info exists group(Macro)] ? $group(Macro) : 0}] \
                                  - [expr {[info exists group(Pad)] ? $group(Pad) : 0}]}]
foreach name {Sequential Combinational Clock Macro Pad Total} {
    if {[info exists group($name)]} {
        puts $summary [format "%-20s %.6f" [string tolower $name]_mw [expr {1000.0 * $group($name)}]]
    }
}
puts $summary [format "%-20s %.6f" standard_cell_mw [expr {1000.0 * $standard}]]
puts $summary [format "%-20s %d" flop_outputs $outputs]
puts $summary [format "%-20s %d" flop_outputs_read $outputs_read]
puts $summary [format "%-20s %d" pins $all_pins]
puts $summary [format "%-20s %d" pins_read $all_read]
close $summary
puts [format "window_power: %.4f mW of standard cells, %d of %d flop outputs and %d of %d pins from the SAIF" \
    [expr {1000.0 * $standard}] $outputs_read $outputs $all_read $all_pins]
