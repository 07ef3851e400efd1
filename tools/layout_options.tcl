# ----------------------------------------------------------------------
# layout_options.tcl    laypnr's own options of stage commands
# ----------------------------------------------------------------------
# Sourced by flow/common/stage.tcl through the variable LAYOUT_OPTIONS,
# which the layout call of tools.mk sets.

# The tree builder spends skew on timing unless -max_skew bounds it
proc tree_skew_bound {skew} {
    return [list -max_skew $skew]
}

# Extraction handed to the timer directly, without the coupling list
proc timing_extraction {} {
    return [list -for_timing]
}
