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

# Placed: cells by their M1 shapes, macros by outline, no grid, taps or
# wires. Routed: the signal wires on M2 to M6 as well.
set options [list \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Layers/M1 true} \
    -display_option {Instances/Physical/* false}]
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
    lappend options -display_option {Nets/Signal true} -display_option {Nets/Clock true}
    foreach layer {M2 M3 M4 M5 M6} {
        lappend options -display_option [list Layers/$layer true]
    }
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
