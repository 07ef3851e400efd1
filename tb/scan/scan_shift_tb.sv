// ----------------------------------------------------------------------
// scan_shift_tb.sv     Scan shift through every chain of a netlist
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------
`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif
  localparam real SHIFT_PERIOD = 10.0;
  localparam int  CHAIN_LIMIT  = 2000;
  localparam int  SHIFT_CYCLES = 2 * CHAIN_LIMIT + 64;

  // ----------------------------------------------------------------------
  // Shift clock
  // ----------------------------------------------------------------------
  // Both clocks of the top run at the shift rate in phase, as the tester
  // drives them in shift mode.
  logic shift_clk = 1'b0;

  initial begin
    forever #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;

  arc_top dut (
    .core_clk      (shift_clk),
    .fabric_clk    (shift_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  wire          ld_ready;
  wire          res_valid;
  wire          res_last;
  wire  [63:0]  res_data;
  wire          st_idle;

  arc_slice dut (
    .core_clk  (shift_clk),
    .rst_n     (1'b1),
    .ld_valid  (1'b0),
    .ld_last   (1'b0),
    .ld_data   (128'd0),
    .ld_ready  (ld_ready),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .res_ready (1'b1),
    .st_idle   (st_idle),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------
  // Each falling edge prints the bits going in and the bits coming out.
  // The flops start unknown, so a chain's output stays x until the first
  // known bit has passed every flop of it. scan_check.py finds each
  // chain's length and polarity from these lines.
  initial begin : shift
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("SCAN chains %0d cycles %0d", CHAINS, SHIFT_CYCLES);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN end");
    $finish;
  end

endmodule
