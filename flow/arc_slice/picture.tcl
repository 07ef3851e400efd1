# ----------------------------------------------------------------------
# picture.tcl           Layout picture of a slice DEF
# ----------------------------------------------------------------------
# openroad -gui, with QT_QPA_PLATFORM=offscreen

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
