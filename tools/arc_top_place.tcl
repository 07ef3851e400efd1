# ----------------------------------------------------------------------
# arc_top_place.tcl     laypnr layer ranges for the top's long nets
# ----------------------------------------------------------------------
# Sourced by the top's place stage before global placement, through the
# variable TOP_PLACE_HOOK of flow/arc_top.mk.

# scan_en, test_mode and the scan ports run from the edge ports across
# half the die to the slices' pins and the spine's registers. On M6 and
# M7 the worst scan_en path to a spine register at 85794aa went from
# -204 to -96 ps; new buffers on these nets keep the range.
set_net_routing -layers M6-M7 [get_nets -of_objects [get_ports {scan_en test_mode scan_in* scan_out*}]]

# A reset or test_mode reaches the stream handshake outputs on the east
# edge through gates only, 580 um from its port on the west edge. On the
# working tree of 5cedaeb these nets on M6 and M7 took the port path from
# -197 to -129 ps and the fabric synchronizer's path from -89 to -1 ps.
set reset_nets {}
foreach path [find_timing_paths -from [get_ports {core_rst_n fabric_rst_n test_mode}] -to [all_outputs] \
                -group_path_count 50 -endpoint_path_count 5] {
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} {
      lappend reset_nets [get_full_name $net]
    }
  }
}
set_net_routing -layers M6-M7 [get_nets [lsort -unique $reset_nets]]
