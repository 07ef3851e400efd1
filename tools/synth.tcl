# ----------------------------------------------------------------------
# synth.tcl             gatesyn synthesis of either level
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl LEVEL TECH_TCL OUT_DIR THREADS [SLICE_LIB]

lassign $argv level tech_script out_dir threads slice_lib
source $tech_script
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first library sets the units (ps, fF), and macros come last
foreach lib $tech(synthesis_libs) {
    read_liberty $lib
}
foreach lib $tech(macro_libs) {
    read_liberty $lib
}
if {$level eq "arc_top" && $slice_lib ne ""} {
    read_liberty $slice_lib
}

read_lef -tech $tech(tech_lef)
foreach lef [concat [lrange $tech(cell_lefs) 0 1] $tech(macro_lefs)] {
    read_lef -library $lef
}

set_dont_use -quiet $tech(synthesis_dont_use)
set_tie_cells -high [list $tech(tie_high) H] -low [list $tech(tie_low) L]

# ----------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------

# Registers keep their names and polarity, so that the RTL check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $tech(clock_gate_cell) -min_bits 4 -max_bits 32

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set common [lsort [glob rtl/common/*.sv]]
switch $level {
    arc_slice {
        read_rtl -top arc_slice {*}$common {*}[lsort [glob rtl/slice/*.sv]]
    }
    arc_top {
        if {$slice_lib ne ""} {
            read_rtl -top arc_top {*}$common {*}[lsort [glob rtl/top/*.sv]]
        } else {
            read_rtl -top arc_top -blackbox arc_slice {*}$common rtl/slice/arc_slice.sv {*}[lsort [glob rtl/top/*.sv]]
        }
    }
}

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# ----------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cell_usage.txt
report_design_area             > $out_dir/area.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_estimate                > $out_dir/estimate.txt
write_netlist $out_dir/$level.v
