# ----------------------------------------------------------------------
# estimate_crowding_fit.tcl   laypnr estimates for the crowding fit
# ----------------------------------------------------------------------
# laypnr's global-route estimate scales each layer's capacitance between
# a lone and a crowded factor by the use of the gcells that a wire
# crosses. This run routes the final slice again as the correlation
# measurement does and writes one estimate for each layer's lone and
# whole share, at one value per um on every layer, which
# estimate_crowding_fit.py fits against extraction.

source $::env(TECH_TCL)
source $::env(LEVEL_SETTINGS)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
foreach lib [concat $tech(libs_ss) $tech(macro_libs)] {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

# Global routes of the same placement
set_routing_layers -signal $tech(signal_min)-$tech(signal_max) -clock $tech(clock_min)-$tech(clock_max)
set_global_routing_layer_adjustment $tech(signal_min)-$tech(signal_max) $route(layer_adjustment)
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -allow_congestion

# One value on every layer, so that each estimate reads as length
set unit_resistance  0.02
set unit_capacitance 0.2
foreach layer [concat M1 $::env(FIT_LAYERS) M7] {
    set_layer_rc -layer $layer -resistance $unit_resistance -capacitance $unit_capacitance
}
foreach via {V1 V2 V3 V4 V5 V6} {
    set_layer_rc -via $via -resistance 0.0
}
set_wire_rc -signal -resistance $unit_resistance -capacitance $unit_capacitance
set_wire_rc -clock -resistance $unit_resistance -capacitance $unit_capacitance

# Each layer's lone share, its whole length, and neither
proc crowding_estimate {name active factors} {
    foreach layer $::env(FIT_LAYERS) {
        if {$layer eq $active} {
            set_layer_rc -layer $layer -crowding $factors
        } else {
            set_layer_rc -layer $layer -crowding {0.0 0.0}
        }
    }
    estimate_parasitics -global_routing -spef_file [file join $::env(FIT_DIR) $name.spef]
}

file mkdir $::env(FIT_DIR)
crowding_estimate none {} {0.0 0.0}
foreach layer $::env(FIT_LAYERS) {
    crowding_estimate ${layer}_lone $layer {1.0 0.0}
    crowding_estimate ${layer}_whole $layer {1.0 1.0}
}
