# ----------------------------------------------------------------------
# arc_slice.shift.sdc   Slice constraints, scan shift mode
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_transition 20 [get_clocks core_clk]

# ----------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------

# Shift holds the scan enable, so every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Test mode holds every clock gate open during shift
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10% both
# ways and their setup 10% more. Their hold is left as the view gives it,
# because an early derate of a check would shorten it.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_check $macro_cells

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 3 [all_outputs]

# ----------------------------------------------------------------------
# Slice boundary
# ----------------------------------------------------------------------
# The same split as in functional mode, because the boundary wires and
# registers are the same. Shift is bound by hold, not by the period.

set boundary_max 400
set boundary_min 0
set outside [at_mean_arrival core_clk]

set boundary_inputs [get_ports {rst_n ld_valid ld_last ld_data* res_ready scan_in*}]
set_input_delay {*}$outside -max $boundary_max $boundary_inputs
set_input_delay {*}$outside -min $boundary_min $boundary_inputs

set boundary_outputs [get_ports {ld_ready res_valid res_last res_data* st_idle scan_out*}]
set_output_delay {*}$outside -max $boundary_max $boundary_outputs
set_output_delay {*}$outside -min $boundary_min $boundary_outputs
