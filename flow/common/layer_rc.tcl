# ----------------------------------------------------------------------
# layer_rc.tcl          Signal layer RC fitted to the slice's extraction
# ----------------------------------------------------------------------
# Generated, do not edit. Written by make layer-rc-fit, which runs
# scripts/checks/layer_rc.py --write-rc on routed layouts of the slice
# (final DEFs 9526f44124c4 9089e3f1a6ec with the OpenRCX SPEF of each,
# fitted at commit 3025811).

# Signal layers
set_layer_rc -layer M2 -resistance 2.97200E-02 -capacitance 1.85333E-01
set_layer_rc -layer M3 -resistance 3.12838E-02 -capacitance 1.65765E-01
set_layer_rc -layer M4 -resistance 1.80168E-02 -capacitance 1.98261E-01
set_layer_rc -layer M5 -resistance 1.89880E-02 -capacitance 1.52532E-01
set_layer_rc -layer M6 -resistance 1.18822E-02 -capacitance 1.88462E-01

# Vias
set_layer_rc -via V1 -resistance 9.67812E-04
set_layer_rc -via V2 -resistance 1.08847E-03
set_layer_rc -via V3 -resistance 1.07216E-03
set_layer_rc -via V4 -resistance 8.74947E-04
set_layer_rc -via V5 -resistance 8.68387E-04

# Placement estimate
set_wire_rc -signal -resistance 2.23565E-02 -capacitance 1.78381E-01
