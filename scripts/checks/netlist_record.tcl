# ----------------------------------------------------------------------
# netlist_record.tcl    Counts and digest of a block's netlist
# ----------------------------------------------------------------------

# Every instance with its master and every net with its sorted pins,
# sorted by name. The first and last names are kept so that a mismatch
# can be told at a glance.
proc netlist_record {block} {
    set instances {}
    foreach inst [$block getInsts] {
        lappend instances "[$inst getName] [[$inst getMaster] getName]"
    }
    set instances [lsort $instances]

    set nets {}
    set pins 0
    foreach net [$block getNets] {
        set terms {}
        foreach term [$net getITerms] {
            lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        foreach term [$net getBTerms] {
            lappend terms [$term getName]
        }
        incr pins [llength $terms]
        lappend nets "[$net getName] [lsort $terms]"
    }
    set nets [lsort $nets]

    set digest [format %08x [zlib crc32 [encoding convertto utf-8 [join [concat $instances $nets] \n]]]]
    list \
        instances [llength $instances] \
        nets      [llength $nets] \
        pins      $pins \
        digest    $digest \
        first_instance [lindex [lindex $instances 0] 0] \
        last_instance  [lindex [lindex $instances end] 0] \
        first_net      [lindex [lindex $nets 0] 0] \
        last_net       [lindex [lindex $nets end] 0]
}

proc write_netlist_record {block path} {
    set handle [open $path w]
    foreach {key value} [netlist_record $block] {
        puts $handle [format "%-15s %s" $key $value]
    }
    close $handle
}

# Items of the record in the file that differ from the block's, as
# "key file block" lists
proc netlist_record_differences {block path} {
    set handle [open $path]
    set stored {}
    foreach line [split [string trim [read $handle]] \n] {
        dict set stored [lindex $line 0] [lindex $line 1]
    }
    close $handle
    set differences {}
    foreach {key value} [netlist_record $block] {
        if {![dict exists $stored $key] || [dict get $stored $key] ne $value} {
            lappend differences [list $key [expr {[dict exists $stored $key] ? [dict get $stored $key] : "none"}] $value]
        }
    }
    return $differences
}
