# ----------------------------------------------------------------------
# layer_rc.tcl          Signal layer RC fitted to the slice's extraction
# ----------------------------------------------------------------------
# Generated, do not edit. Written by make layer-rc-fit, which runs
# scripts/checks/layer_rc.py --write-rc on routed layouts of the slice
# (final DEFs c559b9eb5e5b with the OpenRCX SPEF of each, fitted at
# commit c69a863).

# Signal layers
set_layer_rc -layer M2 -resistance 2.97214E-02 -capacitance 1.98159E-01
set_layer_rc -layer M3 -resistance 3.12899E-02 -capacitance 1.60519E-01
set_layer_rc -layer M4 -resistance 1.80155E-02 -capacitance 1.99636E-01
set_layer_rc -layer M5 -resistance 1.89886E-02 -capacitance 1.50911E-01
set_layer_rc -layer M6 -resistance 1.18797E-02 -capacitance 1.95099E-01

# Vias
set_layer_rc -via V1 -resistance 9.24102E-04
set_layer_rc -via V2 -resistance 1.10308E-03
set_layer_rc -via V3 -resistance 1.08820E-03
set_layer_rc -via V4 -resistance 8.88664E-04
set_layer_rc -via V5 -resistance 8.69631E-04

# Placement estimate
set_wire_rc -signal -resistance 2.21704E-02 -capacitance 1.80493E-01
