# ----------------------------------------------------------------------
# layer_rc_switch.tcl   Platform or fitted layer RC, by LAYER_RC
# ----------------------------------------------------------------------

# The fitted values stand unless make is given LAYER_RC=platform
set ::layer_rc(choice) fitted
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
    set ::layer_rc(choice) $::env(LAYER_RC)
}
if {$::layer_rc(choice) ni {platform fitted}} {
    error "LAYER_RC is '$::layer_rc(choice)', not platform or fitted"
}
set ::layer_rc(file) [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

# Called right after the platform's RC script. The fitted values are
# followed by the global-route estimate's own settings that were fitted
# with them, where make names a file in LAYER_RC_ESTIMATE.
proc source_layer_rc {} {
    if {$::layer_rc(choice) eq "fitted"} {
        source $::layer_rc(file)
        if {[info exists ::env(LAYER_RC_ESTIMATE)] && $::env(LAYER_RC_ESTIMATE) ne ""} {
            source $::env(LAYER_RC_ESTIMATE)
        }
    }
}
