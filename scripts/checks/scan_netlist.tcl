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

# Taps, decaps and fillers carry no logic and stay out of the netlist
write_verilog -remove_cells [concat $tech(tap_cell) $tech(fill_cells)] $::env(VERILOG_FILE)
