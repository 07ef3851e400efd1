# ----------------------------------------------------------------------
# read.tcl                Kit, views and netlist of arc_top
# ----------------------------------------------------------------------

source $::env(TECH_TCL)
source [file dirname [file normalize [info script]]]/settings.tcl
source [file join [file dirname [file normalize [info script]]] .. common layer_rc_switch.tcl]
source [file join [file dirname [file normalize [info script]]] .. common stage.tcl]

read_physical $::env(SLICE_LEF)

# Placement is judged at SS alone. From the clock tree on, hold is repaired at FF as well,
# and the SRAMs' typical view serves both corners.
if {[info exists ::env(SLICE_LIB_FF)] && $::env(SLICE_LIB_FF) ne ""} {
  read_libraries {ss ff} [dict create ss $::env(SLICE_LIB) ff $::env(SLICE_LIB_FF)]
} else {
  read_libraries ss [dict create ss $::env(SLICE_LIB)]
}

if {[info exists ::env(STAGE_DB)]} {
  read_db $::env(STAGE_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design arc_top
}

read_sdc $::env(SDC_FILE)
source $tech(rc_script)
source_layer_rc
set_dont_use $tech(dont_use)
