# ----------------------------------------------------------------------
# estimate_crowding.tcl  laypnr crowding factors fitted to extraction
# ----------------------------------------------------------------------
# Generated, do not edit. Written by make estimate-crowding-fit, which runs
# tools/estimate_crowding_fit.py on the routed slice
# (final DEF cc6b09ff1195 with its OpenRCX SPEF, fitted at commit fcdb6e1).

# Lone and crowded factors of each layer's capacitance
set_layer_rc -layer M2 -crowding {0.423 1.610}
set_layer_rc -layer M3 -crowding {0.504 1.629}
set_layer_rc -layer M4 -crowding {0.483 1.653}
set_layer_rc -layer M5 -crowding {0.470 1.859}
set_layer_rc -layer M6 -crowding {0.650 1.255}
