# ----------------------------------------------------------------------
# arc_top.func.sdc      Top constraints, functional mode
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

set core_period   689.655
set fabric_period 833.333

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------
# fabric_clk
# ----------------------------------------------------------------------

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# ----------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------

# Functional operation holds the scan enable low, so the scan inputs of
# the registers and the clock gates' test enables carry no timed path
set_case_analysis 0 [get_ports scan_en]

# Functional operation holds test mode low, so the resets pass their
# synchronizers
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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk fabric_clk}]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ----------------------------------------------------------------------
# Only Gray-coded pointers and synchronized flags cross. Each crossing is
# bounded to one core period, so that the bits of a pointer reach their
# synchronizers within one period of each other. The hold check is dropped
# because the synchronizer resolves any arrival.

# Bound on crossings from core_clk, see above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Bound on crossings from fabric_clk, see above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# No hold check on a crossing from core_clk, see above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# No hold check on a crossing from fabric_clk, see above
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# The resets are asynchronous to both clocks and are released through
# reset synchronizers. Each is bounded to one core period from its port
# and carries no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]

# No hold check from an asynchronous reset port, see above
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# A fabric reset drops m_axis_tvalid and m_axis_tlast at once through the
# output synchronizer's clear, from the west edge to the east edge. The
# receiver must see them low within one fabric period of the reset, its
# output delay included.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n] \
  -to [get_ports {m_axis_tvalid m_axis_tlast}]

# ----------------------------------------------------------------------
# Input stream, west edge
# ----------------------------------------------------------------------

set outside [at_mean_arrival fabric_clk]

set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 330 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 330 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# ----------------------------------------------------------------------
# Output stream, east edge
# ----------------------------------------------------------------------

set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 420 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 420 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------
# Chains 0 to 34 run on core_clk and chain 35 on fabric_clk. The slices
# keep about 270 ps (40% of the core period) inside their scan pins and
# leave 400 ps to the top, and half the die lies between a scan port and a
# slice's scan pin, which takes about 190 ps at SS. The scan ports and scan_en therefore take 20% of the core
# period outside. In this mode scan_en is held low and they carry no data.

set core_outside [at_mean_arrival core_clk]
set test_budget 138

set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $test_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set fabric_scan_input  [get_ports {scan_in[35]}]
set fabric_scan_output [get_ports {scan_out[35]}]
set_input_delay {*}$outside -max $test_budget $fabric_scan_input
set_input_delay {*}$outside -min 0 $fabric_scan_input
set_output_delay {*}$outside -max $test_budget $fabric_scan_output
set_output_delay {*}$outside -min 0 $fabric_scan_output
