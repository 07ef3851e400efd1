# ----------------------------------------------------------------------
# arc_slice.func.sdc    Slice constraints, functional mode
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------

create_clock -name core_clk -period 689.655 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_transition 20 [get_clocks core_clk]

# ----------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------

# Functional operation holds the scan enable low, so the scan inputs of
# the registers and the clock gates' test enables carry no timed path
set_case_analysis 0 [get_ports scan_en]

# Functional operation holds test mode low
set_case_analysis 0 [get_ports test_mode]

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
# Every boundary path runs from a register in the spine to a register in
# the slice within 20 um of its pin, or back. The top clocks its boundary
# registers late by the slice's insertion delay, so both ends sit at the
# mean arrival of the slice's tree. Of the 669.655 ps left after setup
# uncertainty, the top takes 400 ps: 90 ps derated clock to Q, up to
# 150 ps of hold padding at FF, 60 ps of spine wire and a buffer, and
# 100 ps of margin. The slice keeps about 270 ps for a port buffer, 20 um
# of wire and 30 ps of derated setup, or for clock to Q and a buffer on an
# output. The minimum of 0 ps leaves hold at the slice's registers to the
# slice.

set boundary_max 400
set boundary_min 0
set outside [at_mean_arrival core_clk]

set boundary_inputs [get_ports {rst_n ld_valid ld_last ld_data* res_ready scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $boundary_max $boundary_inputs
set_input_delay {*}$outside -min $boundary_min $boundary_inputs

set boundary_outputs [get_ports {ld_ready res_valid res_last res_data* st_idle scan_out*}]
set_output_delay {*}$outside -max $boundary_max $boundary_outputs
set_output_delay {*}$outside -min $boundary_min $boundary_outputs
