# ----------------------------------------------------------------------
# load.tcl              Technology, settings and libraries of a stage
# ----------------------------------------------------------------------

source $::env(TECH_TCL)
source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

proc read_physical {} {
    global tech
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
}

# One corner is read plainly, several each under their own name
proc read_libraries {corners} {
    global tech
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [concat $tech(libs_$corner) $tech(macro_libs)] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [concat $tech(libs_$corners) $tech(macro_libs)] {
            read_liberty $lib
        }
    }
}

proc save_stage {name} {
    global build_dir
    write_db  [file join $build_dir $name.odb]
    write_def [file join $build_dir $name.def]
}

# Functional mode holds the test ports low, which leaves the scan paths
# and the test enable nets out of repair. They are released around hold
# and slew repair, because shift mode uses them at the same edges.
proc release_test_ports {} {
    global scan
    unset_case_analysis [get_ports $scan(enable_port)]
    unset_case_analysis [get_ports $scan(test_port)]
}

proc hold_test_ports {} {
    global scan
    set_case_analysis 0 [get_ports $scan(enable_port)]
    set_case_analysis 0 [get_ports $scan(test_port)]
}
