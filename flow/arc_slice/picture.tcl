# ----------------------------------------------------------------------
# picture.tcl           Layout picture of a slice DEF
# ----------------------------------------------------------------------
# openroad without the GUI, with QT_QPA_PLATFORM=offscreen

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells by their M1 shapes, macros by outline; no grid, taps or wires
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Layers/M1 true} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
