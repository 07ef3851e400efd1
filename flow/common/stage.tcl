# ----------------------------------------------------------------------
# stage.tcl             Kit reading and stage results of either level
# ----------------------------------------------------------------------

# Options of the layout tool's own, where a stage runs on it
if {[info exists ::env(LAYOUT_OPTIONS)]} {
    source $::env(LAYOUT_OPTIONS)
}

proc read_physical {{extra_lefs {}}} {
    global tech
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $extra_lefs] {
        read_lef $lef
    }
}

# One corner is read plainly, several each under their own name. The
# views of a hardened block come by corner: {ss FILES ff FILES}.
proc read_libraries {corners {block_libs {}}} {
    global tech
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libs [concat $tech(libs_$corner) $tech(macro_libs)]
        if {[dict exists $block_libs $corner]} {
            set libs [concat $libs [dict get $block_libs $corner]]
        }
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc save_stage {path} {
    write_db  $path.odb
    write_def $path.def
}

# Router DRC of the wiring as it stands, from a check of its own. A
# report that holds markers in a form that is not understood fails.
proc router_violation_count {drc_file} {
    drt::check_drc -output_file $drc_file
    set handle [open $drc_file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "router_violation_count: no marker read from the non-empty report $drc_file"
    }
    return $count
}

# Drivers with a load that the parasitics read leave without a net
# model. Tie cells and unloaded outputs carry no timed path. The report
# lists the unannotated and the partly annotated drivers, each list under
# its count, and the counts must agree with the names read.
proc unannotated_drivers {report_file} {
    report_parasitic_annotation -report_unannotated > $report_file
    set handle [open $report_file]
    set text [read $handle]
    close $handle
    set counts [regexp -all -line -inline {^Found (\d+) (?:partially )?unannotated drivers} $text]
    if {[llength $counts] != 4} {
        error "unannotated_drivers: no counts of unannotated drivers in $report_file"
    }
    set found 0
    foreach {line count} $counts {
        incr found $count
    }
    set listed 0
    set loaded {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
            if {$pin eq ""} {
                lappend loaded $name
                continue
            }
        } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            continue
        }
        lappend loaded $name
    }
    if {$found != $listed} {
        error "unannotated_drivers: $report_file counts $found drivers and lists $listed"
    }
    return $loaded
}

# The instance pin that drives a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# A signal net with two or more pins and no wire is unrouted
proc unrouted_net_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
