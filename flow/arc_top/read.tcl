# ----------------------------------------------------------------------
# read.tcl                Kit, views and netlist of arc_top
# ----------------------------------------------------------------------

source $::env(TECH_TCL)
source [file dirname [file normalize [info script]]]/settings.tcl
source [file join [file dirname [file normalize [info script]]] .. common layer_rc_switch.tcl]

read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
foreach lef [concat $tech(macro_lefs) $::env(SLICE_LEF)] {
  read_lef $lef
}

# Placement is judged at SS alone. From the clock tree on, hold is repaired at FF as well,
# and the SRAMs' typical view serves both corners.
if {[info exists ::env(SLICE_LIB_FF)] && $::env(SLICE_LIB_FF) ne ""} {
  define_corners ss ff
  foreach lib [concat $tech(libs_ss) $tech(macro_libs) $::env(SLICE_LIB)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $tech(libs_ff) $tech(macro_libs) $::env(SLICE_LIB_FF)] {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib [concat $tech(libs_ss) $tech(macro_libs) $::env(SLICE_LIB)] {
    read_liberty $lib
  }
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
