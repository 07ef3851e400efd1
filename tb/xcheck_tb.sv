// ----------------------------------------------------------------------
// xcheck_tb.sv         Four-state check of arc_top's controls after reset
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------
  localparam real CORE_PERIOD   = 0.68966;
  localparam real FABRIC_PERIOD = 0.83333;
  localparam int  STIM_DEPTH    = 4096;
  localparam int  EXPECT_DEPTH  = 2048;
  localparam int  RESET_CYCLES  = 24;
  localparam int  REPORT_LIMIT  = 10;
  localparam int  CUT_BEAT      = 700;
  localparam real WATCHDOG_NS   = 60000.0;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    fork
      forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
      forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
    join_none
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------
  logic         core_rst_n    = 1'b0;
  logic         fabric_rst_n  = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [35:0]  scan_out;

  arc_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Case and verdict
  // ----------------------------------------------------------------------
  logic [128:0] stim_memory   [STIM_DEPTH];
  logic [64:0]  expect_memory [EXPECT_DEPTH];
  int           stim_count;
  int           expect_count;

  int  error_total        = 0;
  int  unknown_total      = 0;
  int  idle_unknown_total = 0;
  bit  watching           = 1'b0;
  bit  comparing          = 1'b0;
  int  expect_pointer     = 0;
  int  words_total        = 0;
  int  edges_watched      = 0;

  function automatic void fail(string message);
    error_total++;
    if (error_total <= REPORT_LIMIT)
      $display("xcheck_tb: %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    $display("xcheck_tb: %0d edges watched, %0d with an unknown control output, %0d words out",
             edges_watched, unknown_total, words_total);
    $display("xcheck_tb: %0d edges with unknown kind bits while m_axis_tvalid was low",
             idle_unknown_total);
    if (words_total == 0)
      fail("no output word");
    if (error_total == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d errors", error_total);
    end
    $finish;
  endfunction

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the sequence did not end");
    finish_run();
  end

  // ----------------------------------------------------------------------
  // Bad case
  // ----------------------------------------------------------------------
  // With XCHECK_BAD the output slot valid bits miss their reset. They are
  // held unknown until the output FIFO's own reset ends, as a register
  // without a reset would stay, so the run must fail.
`ifdef XCHECK_BAD
  initial force dut.u_stream_out_fifo.slot_valid_q = 'x;

  always @(posedge dut.u_stream_out_fifo.fabric_reset_n)
    release dut.u_stream_out_fifo.slot_valid_q;
`endif

  // ----------------------------------------------------------------------
  // Unknown outputs
  // ----------------------------------------------------------------------
  // Sampled on both edges of both clocks, so that a value that is unknown
  // for part of a cycle is still seen. The kind bits are data and come from
  // the output FIFO's memory, which has no reset, so they are judged only
  // while m_axis_tvalid is high; an unknown tvalid fails on its own.
  function automatic void check_known(string edge_name);
    bit unknown;
    if (!watching)
      return;
    edges_watched++;
    unknown = $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})
           || (m_axis_tvalid !== 1'b0 && $isunknown(m_axis_tdata[63:60]));
    if ($isunknown(m_axis_tdata[63:60]))
      idle_unknown_total++;
    if (unknown) begin
      unknown_total++;
      fail($sformatf("unknown at %s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b kind %b",
                     edge_name, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata[63:60]));
    end
  endfunction

  always @(posedge fabric_clk) check_known("fabric rise");
  always @(negedge fabric_clk) check_known("fabric fall");
  always @(posedge core_clk)   check_known("core rise");
  always @(negedge core_clk)   check_known("core fall");

  // ----------------------------------------------------------------------
  // Streams
  // ----------------------------------------------------------------------
  int  drive_pointer = 0;
  bit  drive_enable  = 1'b0;
  bit  offering      = 1'b0;

  always @(posedge fabric_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      drive_pointer++;
      offering = 1'b0;
    end
    if (!offering && drive_enable && drive_pointer < stim_count && $urandom_range(99) >= 20)
      offering = 1'b1;
    s_axis_tvalid <= offering;
    s_axis_tdata  <= offering ? stim_memory[drive_pointer + 1][127:0] : '0;
    s_axis_tlast  <= offering ? stim_memory[drive_pointer + 1][128] : 1'b0;

    if (m_axis_tvalid && m_axis_tready && fabric_rst_n) begin
      words_total++;
      if (comparing) begin
        if (expect_pointer >= expect_count)
          fail($sformatf("extra output word %h", m_axis_tdata));
        else if ({m_axis_tlast, m_axis_tdata} !== expect_memory[expect_pointer + 1])
          fail($sformatf("word %0d: expected %h, got %h tlast %b", expect_pointer,
                         expect_memory[expect_pointer + 1][63:0], m_axis_tdata, m_axis_tlast));
        expect_pointer++;
      end
    end
    m_axis_tready <= $urandom_range(99) >= 25;
  end

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  task automatic restart_stream();
    drive_pointer = 0;
    offering      = 1'b0;
    drive_enable  = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  initial begin : sequencer
    $readmemh("tests/cases/random/stim.hex", stim_memory);
    $readmemh("tests/cases/random/expect.hex", expect_memory);
    stim_count   = int'(stim_memory[0]);
    expect_count = int'(expect_memory[0]);
    if (stim_count == 0 || stim_count >= STIM_DEPTH || expect_count >= EXPECT_DEPTH)
      fail("case tests/cases/random is missing or too large");

    // both domains from power-up, then the whole random case
    fabric_cycles(RESET_CYCLES);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    watching     = 1'b1;
    comparing    = 1'b1;
    $display("xcheck_tb: %0.3f ns: both resets released", $realtime);
    restart_stream();
    while (expect_pointer < expect_count && $realtime < 40000.0)
      @(negedge fabric_clk);
    if (expect_pointer != expect_count)
      fail($sformatf("%0d of %0d words of the random case out", expect_pointer, expect_count));
    comparing = 1'b0;

    // a core reset alone in mid-traffic
    restart_stream();
    wait (drive_pointer >= CUT_BEAT);
    core_rst_n = 1'b0;
    $display("xcheck_tb: %0.3f ns: core reset asserted", $realtime);
    fabric_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    fabric_cycles(2000);

    // a fabric reset alone in mid-traffic
    wait (drive_pointer >= 2 * CUT_BEAT);
    fabric_rst_n = 1'b0;
    drive_enable = 1'b0;
    $display("xcheck_tb: %0.3f ns: fabric reset asserted", $realtime);
    fabric_cycles(RESET_CYCLES);
    fabric_rst_n = 1'b1;
    fabric_cycles(8);
    restart_stream();
    fabric_cycles(3000);

    finish_run();
  end

endmodule
