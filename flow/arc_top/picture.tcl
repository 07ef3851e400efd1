# ----------------------------------------------------------------------
# picture.tcl             Layout pictures of the placed and routed top
# ----------------------------------------------------------------------

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $::env(SLICE_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Placed: cells by their M1 shapes, macros and slices by outline, no grid or taps.
# Routed: the signal and clock wires on M2 to M7 over the same, without the supplies.
set options [list \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Instances/StdCells/* true} \
  -display_option {Instances/Physical/* false}]
if {[info exists ::env(PICTURE_ROUTED)]} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lappend options -display_option [list Layers/$layer true]
  }
  lappend options -display_option {Nets/Signal true} -display_option {Nets/Clock true}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
