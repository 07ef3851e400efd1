// ----------------------------------------------------------------------
// arc_top_tb.sv          Unit testbench of the top with stand-in slices
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module arc_top_tb;

  // ======================================================================
  // Clocks, resets and the design
  // ======================================================================

  logic           core_clk     = 1'b0;
  logic           fabric_clk   = 1'b0;
  logic           core_rst_n   = 1'b0;
  logic           fabric_rst_n = 1'b0;
  logic [127:0]   s_axis_tdata;
  logic           s_axis_tvalid;
  logic           s_axis_tlast;
  logic           s_axis_tready;
  logic [63:0]    m_axis_tdata;
  logic           m_axis_tvalid;
  logic           m_axis_tlast;
  logic           m_axis_tready;
  logic [35:0]    scan_out;

  always #0.345 core_clk = ~core_clk;
  always #0.4165 fabric_clk = ~fabric_clk;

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

  // ======================================================================
  // Settings
  // ======================================================================

  string          test_name;
  int             seed;
  int             input_gap;
  int             output_stall;
  int             errors;
  int             words_checked;
  int             cuts_seen;
  bit             started;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap=%d", input_gap)) input_gap = 10;
    if (!$value$plusargs("stall=%d", output_stall)) output_stall = 10;
    void'($urandom(seed));
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endtask

  // ======================================================================
  // Reference of the top with the stand-in slices
  // ======================================================================

  typedef struct packed {
    logic [127:0] data;
    logic         last;
  } beat_t;

  logic [3:0]     cell_shift;
  logic [1:0]     weight_mode;
  logic [7:0]     forward_weight;
  logic [7:0]     backward_weight;
  logic [15:0]    sequence_number;
  logic [31:0]    tile_count;
  logic [31:0]    error_count;
  beat_t          packet [$];
  logic [63:0]    expected [$];
  logic [63:0]    old_expected [$];

  function automatic void reset_configuration();
    cell_shift      = 4'd3;
    weight_mode     = 2'd0;
    forward_weight  = 8'd16;
    backward_weight = 8'd16;
  endfunction

  function automatic void reset_counters();
    sequence_number = '0;
    tile_count      = '0;
    error_count     = '0;
    packet.delete();
  endfunction

  function automatic logic [63:0] colored(input logic [63:0] point);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    red   = point[7:0]   ^ {2'b0, weight_mode, cell_shift};
    green = point[17:10] ^ forward_weight;
    blue  = point[27:20] ^ backward_weight;
    return {10'd0, blue, green, red, point[29:0]};
  endfunction

  function automatic void take_packet();
    logic [127:0] header;
    logic [7:0]   kind;
    int           length;
    header = packet[0].data;
    kind   = header[7:0];
    length = packet.size();

    if (kind == 8'h01) begin
      if (length == 1 && header[11:8] >= 2 && header[11:8] <= 7 && header[13:12] <= 1) begin
        cell_shift      = header[11:8];
        weight_mode     = header[13:12];
        forward_weight  = header[23:16];
        backward_weight = header[31:24];
      end else begin
        error_count++;
      end
    end else if (kind == 8'h02 && length == 1) begin
      logic [31:0] value;
      logic        unknown;
      unknown = 1'b0;
      case (header[15:8])
        8'h00:   value = 32'h41524301;
        8'h01:   value = {8'd0, backward_weight, forward_weight, 2'd0, weight_mode, cell_shift};
        8'h02:   value = tile_count;
        8'h03:   value = error_count;
        8'h04:   value = {16'd0, 8'd4, 8'd3};
        default: begin
          value   = 32'd0;
          unknown = 1'b1;
        end
      endcase
      expected.push_back({4'h2, 3'd0, unknown, sequence_number, header[15:8], value});
      sequence_number++;
    end else if (kind == 8'h03) begin
      int r;
      int o;
      r = int'(header[17:8]);
      o = int'(header[29:18]);
      if (r <= 512 && o <= 2048 && length == 1 + (r + 1) / 2 + (o + 1) / 2) begin
        for (int i = 0; i < r; i++) begin
          expected.push_back(colored(packet[1 + i / 2].data[64 * (i % 2) +: 64]));
        end
        expected.push_back({4'h1, 9'd0, (o == 0), 2'b00, 10'd0, 12'(o), 10'(r), sequence_number});
        sequence_number++;
        tile_count++;
      end else begin
        error_count++;
      end
    end else begin
      error_count++;
    end
    packet.delete();
  endfunction

  // ======================================================================
  // Packet generation
  // ======================================================================

  beat_t          to_send [$];
  int             tiles_made;

  function automatic logic [63:0] random_point();
    return {$urandom, $urandom};
  endfunction

  function automatic void make_config(input bit valid);
    logic [127:0] header;
    header        = {$urandom, $urandom, $urandom, $urandom};
    header[7:0]   = 8'h01;
    header[11:8]  = 4'(2 + $urandom % 6);
    header[13:12] = 2'($urandom % 2);
    if (!valid) begin
      if ($urandom % 2) header[11:8] = ($urandom % 2) ? 4'd1 : 4'd9;
      else header[13:12] = 2'd2 + 2'($urandom % 2);
    end
    to_send.push_back('{header, 1'b1});
  endfunction

  function automatic void make_read(input logic [7:0] address);
    logic [127:0] header;
    header       = {$urandom, $urandom, $urandom, $urandom};
    header[7:0]  = 8'h02;
    header[15:8] = address;
    to_send.push_back('{header, 1'b1});
  endfunction

  // flaw 0: well formed, 1: tlast early, 2: tlast late, 3: field out of range
  function automatic void make_tile(input int r, input int o, input int flaw);
    logic [127:0] header;
    int           length;
    header        = {$urandom, $urandom, $urandom, $urandom};
    header[7:0]   = 8'h03;
    header[17:8]  = 10'(r);
    header[29:18] = 12'(o);
    length        = 1 + (r + 1) / 2 + (o + 1) / 2;
    if (flaw == 3) begin
      header[17:8] = 10'd513 + 10'($urandom % 100);
      length       = 3;
    end else if (flaw == 1 && length > 1) begin
      length = 1 + $urandom % (length - 1);
    end else if (flaw == 2) begin
      length = length + 1 + $urandom % 3;
    end
    for (int i = 0; i < length; i++) begin
      if (i == 0) begin
        to_send.push_back('{header, length == 1});
      end else begin
        to_send.push_back('{{random_point(), random_point()}, i == length - 1});
      end
    end
    tiles_made++;
  endfunction

  function automatic void make_unknown();
    int length;
    length = 1 + $urandom % 3;
    for (int i = 0; i < length; i++) begin
      logic [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      if (i == 0) data[7:0] = 8'h04 + 8'($urandom % 200);
      to_send.push_back('{data, i == length - 1});
    end
  endfunction

  function automatic void make_traffic(input int packets, input bit with_config);
    for (int n = 0; n < packets; n++) begin
      int pick;
      pick = $urandom % 100;
      if (pick < 10 && with_config) make_config(($urandom % 4) != 0);
      else if (pick < 25) make_read(8'($urandom % 7));
      else if (pick < 30) make_unknown();
      else if (pick < 38) make_tile($urandom % 12, $urandom % 12, 1 + $urandom % 3);
      else if (pick < 44) make_tile(0, $urandom % 5, 0);
      else make_tile($urandom % 40, $urandom % 60, 0);
    end
  endfunction

  // ======================================================================
  // Input driver and model feed
  // ======================================================================

  beat_t          offered;
  bit             offering;
  bit             new_epoch;
  bit             packet_open_in;
  bit             dropping;
  bit             core_reset_window;

  assign s_axis_tvalid = offering;
  assign s_axis_tdata  = offered.data;
  assign s_axis_tlast  = offered.last;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      offering <= 1'b0;
    end else begin
      if (offering && s_axis_tready) begin
        // Beats accepted while a core reset acts belong to the old stream
        if (!core_reset_window) begin
          if (new_epoch) begin
            new_epoch = 1'b0;
            dropping  = packet_open_in;
          end
          if (dropping) begin
            dropping = !offered.last;
          end else begin
            packet.push_back(offered);
            if (offered.last) take_packet();
          end
        end
        packet_open_in = !offered.last;
      end
      if ((!offering || s_axis_tready) && to_send.size() > 0 && ($urandom % 100) >= input_gap) begin
        offering <= 1'b1;
        offered  <= to_send.pop_front();
      end else if (offering && s_axis_tready) begin
        offering <= 1'b0;
      end
    end
  end

  // ======================================================================
  // Output monitor
  // ======================================================================

  bit             output_old;
  bit             packet_open_out;
  logic           last_valid;
  logic           last_ready;
  logic [63:0]    last_data;
  logic           last_last;
  bit             hold_output;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      m_axis_tready <= 1'b0;
      last_valid    <= 1'b0;
    end else begin
      if (started && ($isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast) || $isunknown(s_axis_tready))) begin
        fail("control output unknown");
      end

      // A word on offer holds until it is taken
      if (last_valid && !last_ready && !(m_axis_tvalid && m_axis_tdata == last_data && m_axis_tlast == last_last)) begin
        fail("m_axis word withdrawn or changed before its transfer");
      end
      last_valid = m_axis_tvalid;
      last_ready = m_axis_tready;
      last_data  = m_axis_tdata;
      last_last  = m_axis_tlast;

      if (m_axis_tvalid && m_axis_tready) begin
        check_word(m_axis_tdata, m_axis_tlast);
      end
      m_axis_tready <= !hold_output && (($urandom % 100) >= output_stall);
    end
  end

  task automatic check_word(input logic [63:0] word, input logic last);
    if (last != (word[63:60] != 4'h0)) fail($sformatf("tlast %0b on word %h", last, word));

    if (output_old) begin
      if (old_expected.size() > 0 && word == old_expected[0]) begin
        void'(old_expected.pop_front());
        packet_open_out = !last;
        words_checked++;
        return;
      end
      if (word == {4'h3, 59'd0, 1'b1}) begin
        if (!packet_open_out) fail("cut word without an open packet");
        cuts_seen++;
        output_old      = 1'b0;
        packet_open_out = 1'b0;
        return;
      end
      if (packet_open_out) fail($sformatf("packet cut without a cut word, got %h", word));
      output_old = 1'b0;
    end

    if (expected.size() == 0) begin
      fail($sformatf("unexpected word %h", word));
    end else if (word != expected[0]) begin
      fail($sformatf("word %h, expected %h", word, expected[0]));
      void'(expected.pop_front());
    end else begin
      void'(expected.pop_front());
      words_checked++;
    end
    packet_open_out = !last;
  endtask

  // ======================================================================
  // Reset checks
  // ======================================================================

  // No port accepts a transfer while the logic behind it is in reset
  always @(fabric_rst_n) begin
    #0.001;
    if (!fabric_rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0)) begin
      fail("fabric reset did not lower tready, tvalid and tlast at once");
    end
  end

  task automatic core_reset_pulse(input int cycles);
    int waited;
    #0.123;
    old_expected      = expected;
    expected.delete();
    output_old        = 1'b1;
    core_reset_window = 1'b1;
    core_rst_n        = 1'b0;
    waited     = 0;
    while (s_axis_tready !== 1'b0) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (waited > 4) fail($sformatf("s_axis_tready fell %0d fabric cycles after the core reset", waited));
    for (int i = 0; i < cycles; i++) begin
      @(posedge core_clk);
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high during the core reset");
    end
    reset_configuration();
    reset_counters();
    new_epoch         = 1'b1;
    core_reset_window = 1'b0;
    #0.2;
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    #0.077;
    expected.delete();
    old_expected.delete();
    output_old      = 1'b0;
    packet_open_out = 1'b0;
    packet_open_in  = 1'b0;
    dropping        = 1'b0;
    to_send.delete();
    fabric_rst_n = 1'b0;
    reset_counters();
    repeat (cycles) @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((to_send.size() > 0 || offering || expected.size() > 0) && cycles < limit) begin
      @(posedge fabric_clk);
      cycles++;
    end
    if (cycles >= limit) fail($sformatf("not drained: %0d to send, %0d expected", to_send.size(), expected.size()));
  endtask

  // ======================================================================
  // Runs
  // ======================================================================

  initial begin
    reset_configuration();
    reset_counters();
    m_axis_tready = 1'b0;
    offering      = 1'b0;
    offered       = '0;
    #20;
    core_rst_n   = 1'b1;
    #0.3;
    fabric_rst_n = 1'b1;

    // First beat in the first cycle that s_axis_tready is high
    make_read(8'h00);
    make_read(8'h04);
    @(posedge fabric_clk);
    started = 1'b1;

    case (test_name)
      "traffic": begin
        make_traffic(400, 1'b1);
        wait_drained(400000);
        make_read(8'h02);
        make_read(8'h03);
        wait_drained(20000);
      end

      "full": begin
        // Four slices busy and a full tile waiting in staging, then a new configuration and
        // a read queued behind it, then empty tiles and a read.
        for (int i = 0; i < 6; i++) make_tile(512, 2048, 0);
        make_config(1'b1);
        make_read(8'h01);
        make_tile(7, 9, 0);
        make_tile(0, 0, 0);
        make_tile(0, 512, 0);
        make_read(8'h02);
        make_tile(512, 2048, 1);
        make_tile(3, 3, 0);
        wait_drained(400000);
      end

      "core_reset": begin
        make_traffic(60, 1'b1);
        wait_drained(200000);

        // Output held across the reset in the middle of an output packet
        make_tile(300, 20, 0);
        make_traffic(20, 1'b1);
        while (!(m_axis_tvalid && m_axis_tready && !m_axis_tlast)) @(posedge fabric_clk);
        hold_output = 1'b1;
        repeat (8) @(posedge fabric_clk);
        core_reset_pulse(40);
        make_read(8'h01);
        make_traffic(30, 1'b1);
        repeat (300) @(posedge fabric_clk);
        hold_output = 1'b0;
        wait_drained(200000);
        if (cuts_seen != 1) fail($sformatf("%0d cut words after the held reset", cuts_seen));

        // Reset in the middle of an input packet
        make_tile(200, 900, 0);
        make_traffic(10, 1'b1);
        repeat (120) @(posedge fabric_clk);
        if (!packet_open_in) fail("no input packet open at the core reset");
        core_reset_pulse(20);
        make_read(8'h02);
        make_traffic(40, 1'b1);
        wait_drained(200000);
      end

      "fabric_reset": begin
        make_config(1'b1);
        make_read(8'h01);
        wait_drained(20000);
        make_traffic(80, 1'b0);
        repeat (1500) @(posedge fabric_clk);
        fabric_reset_pulse(20);
        make_read(8'h01);
        make_read(8'h02);
        make_traffic(60, 1'b0);
        wait_drained(200000);
      end

      default: fail({"unknown test ", test_name});
    endcase

    repeat (50) @(posedge fabric_clk);
    if (expected.size() != 0) fail($sformatf("%0d expected words never came", expected.size()));
    $display("checked %0d words, %0d tiles made, %0d cut words", words_checked, tiles_made, cuts_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
