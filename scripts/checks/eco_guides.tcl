# ----------------------------------------------------------------------
# eco_guides.tcl        Global-route guides of the ECO database
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] netlist_record.tcl]

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# The guides of the last global route are stored with the database, and
# the detailed route leaves them in place
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
if {$guided == 0} {
    puts "FAIL  eco_guides  no net of $::env(DB_FILE) has guides"
    exit 1
}
write_guides $::env(GUIDE_FILE)
write_netlist_record $block $::env(RECORD_FILE)
puts "eco_guides: $guided nets with guides of [llength [$block getNets]]"
