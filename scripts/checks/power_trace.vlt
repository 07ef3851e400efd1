`verilator_config
// ----------------------------------------------------------------------
// power_trace.vlt      Trace the design alone in the power runs
// ----------------------------------------------------------------------

// Tracing the bench's own clock processes stops the simulator's build
// with an internal error, and power needs the design's activity only
tracing_off -file "*/arc_tb.sv"
