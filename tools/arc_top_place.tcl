# ----------------------------------------------------------------------
# arc_top_place.tcl     laypnr layer ranges for the top's test nets
# ----------------------------------------------------------------------
# Sourced by the top's place stage before global placement, through the
# variable TOP_PLACE_HOOK of flow/arc_top.mk.

# scan_en, test_mode and the scan ports run from the edge ports across
# half the die to the slices' pins and the spine's registers. On M6 and
# M7 the worst scan_en path to a spine register at 85794aa went from
# -204 to -96 ps; new buffers on these nets keep the range.
set_net_routing -layers M6-M7 [get_nets -of_objects [get_ports {scan_en test_mode scan_in* scan_out*}]]
