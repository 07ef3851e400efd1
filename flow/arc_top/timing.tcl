# ----------------------------------------------------------------------
# timing.tcl              Placed timing of the top at SS
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set ::env(STAGE_DB) $::env(RESULTS_DIR)/3_place.odb
source $flow_dir/read.tcl

estimate_parasitics -placement

set summary [open $::env(REPORTS_DIR)/3_place_timing_summary.txt w]

# ----------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------

foreach clock {core_clk fabric_clk} {
  set path [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0]
  set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  puts $summary [format "%-28s %s" "${clock}_wns_ps" $slack]
}
puts $summary [format "%-28s %.1f" tns_ps [total_negative_slack -max]]
puts $summary [format "%-28s %.1f" hold_wns_ps [worst_slack -min]]

# ----------------------------------------------------------------------
# Failing endpoints by kind
# ----------------------------------------------------------------------

# Paths to and from the slices, from scan_en and from the other ports are told apart,
# since each kind has its own cause.
proc path_kind {path} {
  set from [get_full_name [get_property $path startpoint]]
  set to   [get_full_name [get_property $path endpoint]]
  if {[string match u_slice* $to]} {
    return to_slice
  }
  if {[string match u_slice* $from]} {
    return from_slice
  }
  if {$from eq "scan_en"} {
    return scan_enable
  }
  if {![string match */* $from] || ![string match */* $to]} {
    return port
  }
  return register
}

foreach kind {register to_slice from_slice scan_enable port} {
  set count($kind) 0
  set first($kind) ""
}
foreach path [find_timing_paths -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set kind [path_kind $path]
  incr count($kind)
  if {$first($kind) eq ""} {
    set first($kind) [format "%.1f %s to %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
foreach kind {register to_slice from_slice scan_enable port} {
  puts $summary [format "%-28s %d %s" "failing_$kind" $count($kind) $first($kind)]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

set total 0
set slvt 0
set area 0.0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPhysicalOnly] || [$master getType] ne "CORE"} {
    continue
  }
  incr total
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[lsearch -exact $tech(slvt_cells) [$master getName]] >= 0} {
    incr slvt
  }
}
puts $summary [format "%-28s %d" cells $total]
puts $summary [format "%-28s %.1f" cell_area_um2 $area]
puts $summary [format "%-28s %.1f" slvt_pct [expr {100.0 * $slvt / $total}]]
close $summary

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
