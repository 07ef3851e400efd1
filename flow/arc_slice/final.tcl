# ----------------------------------------------------------------------
# final.tcl             Slice hand-off database, netlist and SPEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_libraries ss
read_db $::env(ECO_DB)

# Physical cells stay out of the netlist
set physical {}
foreach master [concat [list $tech(tap_cell)] $tech(fill_cells)] {
    foreach flavour {L R SL} {
        lappend physical [regsub {_R$} $master _$flavour]
    }
}

save_stage [file join $build_dir arc_slice]
write_verilog -remove_cells $physical [file join $build_dir arc_slice.v]

# Extraction drops the router's patches, so it comes after the database
# is written. The rules file has one process corner, so one SPEF serves
# every corner.
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef [file join $build_dir arc_slice.spef]
