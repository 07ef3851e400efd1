# ----------------------------------------------------------------------
# picture.tcl             Layout picture of the placed top
# ----------------------------------------------------------------------

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $::env(SLICE_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells by their M1 shapes, macros and slices by outline; no grid or taps
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Instances/StdCells/* true} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
