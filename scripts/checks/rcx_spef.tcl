# ----------------------------------------------------------------------
# rcx_spef.tcl          OpenRCX extraction of a routed DEF
# ----------------------------------------------------------------------

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The platform's own extraction rules, as the sign-off extracts
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $::env(SPEF_FILE)

if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
    puts "FAIL  rcx_spef  no SPEF written to $::env(SPEF_FILE)"
    exit 1
}
