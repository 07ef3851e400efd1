# ----------------------------------------------------------------------
# scan_netlist.tcl      Verilog netlist of a placed or routed DEF
# ----------------------------------------------------------------------

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
foreach lef [split [string trim $::env(EXTRA_LEFS)]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}

read_def $::env(DEF_FILE)

# Taps, decaps and fillers of every threshold voltage carry no logic and
# stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VERILOG_FILE)
