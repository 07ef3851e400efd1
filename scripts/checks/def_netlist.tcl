# ----------------------------------------------------------------------
# def_netlist.tcl       Netlist and estimated SPEF of a DEF
# ----------------------------------------------------------------------

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
foreach lib [concat $tech(libs_ss) $tech(macro_libs) $::env(EXTRA_LIBS)] {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

# Taps, fill and decap of every flavour carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# ----------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------
# A placed DEF has no wires, so its SPEF is the placement estimate with
# the flow's wire values, as its own placement reports use.

if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    source [file join [file dirname [file normalize [info script]]] .. .. flow common layer_rc_switch.tcl]
    source $tech(rc_script)
    source_layer_rc
    estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
    if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
        puts "FAIL  def_netlist  no SPEF written to $::env(SPEF_FILE)"
        exit 1
    }
}
