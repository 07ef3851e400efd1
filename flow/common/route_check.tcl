# ----------------------------------------------------------------------
# route_check.tcl       Gate on a routed level's summary
# ----------------------------------------------------------------------
# tclsh route_check.tcl LEVEL SUMMARY PENDING [ROUTE_LOG]

lassign $argv level summary_file pending_file log_file

proc read_file {name} {
    set handle [open $name]
    set text [read $handle]
    close $handle
    return $text
}

if {![file exists $summary_file] || [file size $summary_file] == 0} {
    puts "FAIL  $level: no summary $summary_file"
    exit 1
}
set summary [read_file $summary_file]
set pending [read_file $pending_file]
set failures {}

proc figure {key} {
    global summary summary_file
    if {![regexp -line "^$key\\s+(\\S+)\\s*\$" $summary -> value] || ![string is double -strict $value]} {
        puts "FAIL  no figure $key in $summary_file"
        exit 1
    }
    return $value
}

# A miss stands only where the pending list holds the sign-off's key
proc listed {check} {
    global pending level
    return [regexp -line "^$level:$check\[:\\s\]" $pending]
}

# Router and wiring
if {[figure router_violations] != 0 && ![listed routing]} {
    lappend failures "router_violations [figure router_violations], not listed as $level:routing"
}
if {[figure unrouted_nets] != 0} {
    lappend failures "unrouted_nets [figure unrouted_nets]"
}

# Global route overflow, from the last congestion report of the log
if {$log_file ne ""} {
    set overflow ""
    foreach line [split [read_file $log_file] "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        puts "FAIL  no congestion report in $log_file"
        exit 1
    }
    if {$overflow != 0} {
        lappend failures "global route overflow $overflow"
    }
}

# Setup at SS and hold at FF are always judged, the rest where present
foreach key {ss_setup_wns_ps ff_hold_wns_ps} {
    figure $key
}
foreach key [regexp -all -line -inline {^(?:ss|ff)_(?:setup|hold)_wns_ps} $summary] {
    if {[figure $key] < 0 && ![listed slack]} {
        lappend failures "$key [figure $key], not listed as $level:slack"
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL  $level: $failure"
    }
    exit 1
}
puts "PASS  $level: no router violation, unrouted net or negative slack left unlisted"
