# ----------------------------------------------------------------------
# route_check.tcl         Gate on the routed top's summary
# ----------------------------------------------------------------------
# Run as: tclsh flow/arc_top/route_check.tcl SUMMARY LOG PENDING

lassign $argv summary_file log_file pending_file

proc read_file {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

set summary [read_file $summary_file]
set pending [read_file $pending_file]
set failures {}

proc figure {key} {
  global summary
  if {![regexp -line "^$key\\s+(\\S+)\\s*\$" $summary -> value] || ![string is double -strict $value]} {
    error "route check: no figure $key in the summary"
  }
  return $value
}

# Router and wiring
foreach key {router_violations unrouted_nets} {
  if {[figure $key] != 0} {
    lappend failures "$key [figure $key]"
  }
}

# Global route overflow, from the last congestion report of the log
set overflow ""
foreach line [split [read_file $log_file] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  error "route check: no congestion report in $log_file"
}
if {$overflow != 0} {
  lappend failures "global route overflow $overflow"
}

# Negative slack stands only where signoff/pending lists the top's slack
set listed [regexp -line {^arc_top:slack} $pending]
foreach key {ss_setup_wns_ps ss_hold_wns_ps ff_setup_wns_ps ff_hold_wns_ps} {
  if {[figure $key] < 0 && !$listed} {
    lappend failures "$key [figure $key] is not listed in $pending_file"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  exit 1
}
puts "PASS  route check: no router violation, unrouted net, overflow or unlisted negative slack"
