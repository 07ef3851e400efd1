# ----------------------------------------------------------------------
# gds_merge.tcl         Kit paths for the GDS merge of a DEF
# ----------------------------------------------------------------------
# tclsh gds_merge.tcl DEF OUT_GDS [BLOCK_LEF BLOCK_GDS], with TECH_TCL set

lassign $argv def_file out_file block_lef block_gds
source $::env(TECH_TCL)

# The cell layouts are named as the cell LEFs, less the LEFs' scale mark
set lyt [file join $tech(platform) KLayout asap7.lyt]
set lefs [concat [list $tech(tech_lef)] $tech(cell_lefs) $tech(macro_lefs) $block_lef]
set layouts {}
foreach lef $tech(cell_lefs) {
    set name [regsub {_1x_} [file rootname [file tail $lef]] _]
    lappend layouts [file join $tech(platform) gds $name.gds]
}
lappend layouts {*}$block_gds

set python python3
if {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne ""} {
    set python $::env(PYTHON_EXE)
}
set script [file join [file dirname [info script]] gds_merge.py]
exec $python $script $def_file $out_file --lyt $lyt --allow-empty {fake.*} --lef {*}$lefs --cells {*}$layouts >@ stdout 2>@ stderr
