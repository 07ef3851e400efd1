# ----------------------------------------------------------------------
# layer_rc.tcl          Signal layer RC fitted to the slice's extraction
# ----------------------------------------------------------------------
# Generated, do not edit. Written by make layer-rc-fit, which runs
# scripts/checks/layer_rc.py --write-rc on routed layouts of the slice
# (final DEFs 40754292ec64 8862f599ffa3 3536a7133e64 with the OpenRCX
# SPEF of each, fitted at commit a3432e5).

# Signal layers
set_layer_rc -layer M2 -resistance 2.97220E-02 -capacitance 1.94461E-01
set_layer_rc -layer M3 -resistance 3.12819E-02 -capacitance 1.62767E-01
set_layer_rc -layer M4 -resistance 1.80139E-02 -capacitance 1.95241E-01
set_layer_rc -layer M5 -resistance 1.89885E-02 -capacitance 1.53238E-01
set_layer_rc -layer M6 -resistance 1.18800E-02 -capacitance 1.98713E-01

# Vias
set_layer_rc -via V1 -resistance 9.71039E-04
set_layer_rc -via V2 -resistance 1.08632E-03
set_layer_rc -via V3 -resistance 1.07792E-03
set_layer_rc -via V4 -resistance 8.82698E-04
set_layer_rc -via V5 -resistance 8.69916E-04

# Placement estimate
set_wire_rc -signal -resistance 2.21634E-02 -capacitance 1.80856E-01
