# ----------------------------------------------------------------------
# flat_timing.tcl       Flat timing of the top with four slices
# ----------------------------------------------------------------------

set corner      $::env(CORNER)
set mode        $::env(MODE)
set report_dir  $::env(REPORT_DIR)
set slices      {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $report_dir

set misses 0
proc report_item {passed item detail} {
    global misses
    puts [format "%s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr misses
    }
}

# ----------------------------------------------------------------------
# Kit and both levels' macros
# ----------------------------------------------------------------------

source $::env(SLICE_TECH)
array set slice_tech [array get tech]
source $::env(TOP_TECH)

read_lef $tech(tech_lef)
foreach lef [lsort -unique [concat $tech(cell_lefs) $tech(macro_lefs) $slice_tech(macro_lefs)]] {
    read_lef $lef
}
foreach lib [concat $tech(libs_$corner) [lsort -unique [concat $tech(macro_libs) $slice_tech(macro_libs)]]] {
    read_liberty $lib
}

# ----------------------------------------------------------------------
# Netlists, linked through the slice's own netlist
# ----------------------------------------------------------------------

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier arc_top

# Behind a built tree the port budgets count from the mean clock arrival
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# Every driver with a load must be annotated. Tie cells and unloaded
# outputs are left out, since the placement estimate writes no net for
# them and they carry no timed path.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
set handle [open $report_dir/annotation.txt]
set annotation_text [read $handle]
close $handle
set unannotated {}
set listed 0
foreach line [split $annotation_text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend unannotated $name
        continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
    }
    lappend unannotated $name
}
# The report lists the unannotated and the partly annotated drivers, each
# list under its count
set found 0
foreach {line count} [regexp -all -line -inline {^Found (\d+) (?:partially )?unannotated drivers} $annotation_text] {
    incr found $count
}
if {![regexp {Found \d+ unannotated drivers} $annotation_text]} {
    report_item 0 annotation "no count of unannotated drivers in the report"
} elseif {$found != $listed} {
    report_item 0 annotation "the report counts $found unannotated drivers and lists $listed"
} else {
    report_item [expr {[llength $unannotated] == 0}] annotation \
        "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 2]"
}

# ----------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------

set summary [open $report_dir/summary.txt w]
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
puts $summary [format "%-22s %.1f" setup_wns_ps $setup_wns]
puts $summary [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $summary [format "%-22s %.1f" hold_wns_ps $hold_wns]
puts $summary [format "%-22s %.1f" hold_tns_ps [total_negative_slack -min]]

# ----------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------
# A boundary path has its start and its end on different sides of a
# slice's edge, or in two slices. Each endpoint is listed once, with the
# worst such path into it, for setup and for hold.

proc side_of {pin_name} {
    global slices
    foreach slice $slices {
        if {[string match $slice/* $pin_name]} {
            return $slice
        }
    }
    return top
}

# Leaf pin in the slice next to the first crossing of a slice's edge
proc crossing_pin {path} {
    set previous ""
    set previous_side ""
    foreach point [get_property $path points] {
        if {[catch {get_full_name [get_property $point pin]} name]} {
            continue
        }
        set side [side_of $name]
        if {$previous ne "" && $side ne $previous_side} {
            return [expr {$side eq "top" ? $previous : $name}]
        }
        set previous $name
        set previous_side $side
    }
    return "-"
}

set slice_pins {}
foreach slice $slices {
    foreach pin [get_pins -quiet $slice/*] {
        lappend slice_pins $pin
    }
}

foreach {check delay} {setup max hold min} {
    set table [open $report_dir/boundary_$check.txt w]
    puts $table [format "%-10s %-60s %-60s %s" slack_ps startpoint endpoint crossing]
    set count 0
    set failing 0
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -through $slice_pins -sort_by_slack \
                     -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        set from [get_full_name [get_property $path startpoint]]
        set to   [get_full_name [get_property $path endpoint]]
        if {[side_of $from] eq [side_of $to]} {
            continue
        }
        incr count
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        puts $table [format "%-10.1f %-60s %-60s %s" $slack $from $to [crossing_pin $path]]
    }
    close $table
    puts $summary [format "%-22s %d" boundary_${check}_paths $count]
    puts $summary [format "%-22s %s" boundary_${check}_wns_ps [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
    puts $summary [format "%-22s %d" boundary_${check}_failing $failing]
    if {$count == 0} {
        report_item 0 boundary_$check "no boundary path found through [llength $slice_pins] slice pins"
    } else {
        report_item [expr {$failing == 0}] boundary_$check \
            [format "%d endpoints, worst %.1f ps, %d failing" $count $worst $failing]
    }
}
close $summary

report_item [expr {$setup_wns >= 0}] setup_wns [format "%.1f ps" $setup_wns]
report_item [expr {$hold_wns >= 0}] hold_wns [format "%.1f ps" $hold_wns]

report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.txt

puts "flat_timing $mode $corner: $misses misses"
exit [expr {$misses > 0}]
