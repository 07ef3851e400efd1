# ----------------------------------------------------------------------
# picture.tcl           Placed or routed layout picture of a DEF
# ----------------------------------------------------------------------
# openroad without the GUI, with QT_QPA_PLATFORM=offscreen

source $::env(TECH_TCL)
source [file join [file dirname [file normalize [info script]]] stage.tcl]

set block_lefs {}
if {[info exists ::env(PICTURE_LEFS)]} {
    set block_lefs $::env(PICTURE_LEFS)
}
read_physical $block_lefs
read_def $::env(PICTURE_DEF)

# Placed: cells by their M1 shapes, macros and blocks by outline, no
# grid, taps or wires. Routed: the signal and clock wires on every
# signal layer as well, without the supplies.
set options [list \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Layers/M1 true} \
    -display_option {Instances/StdCells/* true} \
    -display_option {Instances/Physical/* false}]
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
    set first [string range $tech(signal_min) 1 end]
    set last  [string range $tech(signal_max) 1 end]
    for {set index $first} {$index <= $last} {incr index} {
        lappend options -display_option [list Layers/M$index true]
    }
    lappend options -display_option {Nets/Signal true} -display_option {Nets/Clock true}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
