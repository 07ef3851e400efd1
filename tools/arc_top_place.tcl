# ----------------------------------------------------------------------
# arc_top_place.tcl     laypnr layer ranges for the top's long nets
# ----------------------------------------------------------------------
# Sourced by the top's place stage before global placement, through the
# variable TOP_PLACE_HOOK of flow/arc_top.mk. The stage selects the nets
# (test_nets and reset_nets).

# On M6 and M7 the worst scan_en path to a spine register at 85794aa went
# from -204 to -96 ps; new buffers on these nets keep the range.
set_net_routing -layers M6-M7 $test_nets

# On the working tree of 5cedaeb the reset and test_mode nets on M6 and M7
# took the port path from -197 to -129 ps and the fabric synchronizer's
# path from -89 to -1 ps.
set_net_routing -layers M6-M7 $reset_nets
