# ----------------------------------------------------------------------
# arc_top_cts.tcl       laypnr layer range for the top's clock H
# ----------------------------------------------------------------------
# Sourced by the top's clock-tree stage after the H is placed, through
# the variable TOP_CTS_HOOK of flow/arc_top.mk.

# The H to the slices spans about 150 um each way along the spine and
# 50 um across it, over the SRAMs; M6 and M7 are the top's fastest
# horizontal and vertical layers.
set_net_routing -layers M6-M7 [get_nets $h_nets]
