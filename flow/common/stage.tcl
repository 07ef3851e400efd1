# ----------------------------------------------------------------------
# stage.tcl             Kit reading and stage results of either level
# ----------------------------------------------------------------------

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
