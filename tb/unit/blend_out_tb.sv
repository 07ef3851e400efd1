// ----------------------------------------------------------------------
// blend_out_tb.sv        Unit testbench of blend_out
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module blend_out_tb;

  localparam int  MAX_POINTS = 4096;
  localparam int  MAX_TILES  = 256;
  localparam int  LATENCY    = 24;
  localparam real PERIOD     = 0.689655;

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  logic [27:0]  tiles  [MAX_TILES];
  logic [307:0] points [MAX_POINTS];

  int gap_percent;
  int reset_tile;
  int seed;

  // ----------------------------------------------------------------------
  // Unit
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        weight_mode;
  logic [7:0]  forward_weight;
  logic [7:0]  backward_weight;
  logic        fwd_valid;
  logic        fwd_ready;
  logic [29:0] fwd_coords;
  logic [8:0]  fwd_index;
  logic [1:0]  fwd_count;
  logic [65:0] fwd_dist;
  logic [71:0] fwd_color;
  logic        acc_rd_valid;
  logic [8:0]  acc_rd_index;
  logic        acc_rd_data_valid;
  logic [9:0]  acc_rd_count;
  logic [17:0] acc_rd_sum_r;
  logic [17:0] acc_rd_sum_g;
  logic [17:0] acc_rd_sum_b;
  logic        park_valid;
  logic [63:0] park_word;
  logic        busy;

  always #(PERIOD / 2) clk = !clk;

  blend_out dut (.*);

  // ----------------------------------------------------------------------
  // Accumulator model
  // ----------------------------------------------------------------------

  logic [63:0] acc_table [512];
  logic [1:0]  read_pipe_valid;
  logic [8:0]  read_pipe_index [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_valid <= '0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[0], acc_rd_valid};
    end
    read_pipe_index[0] <= acc_rd_index;
    read_pipe_index[1] <= read_pipe_index[0];
  end

  // Junk on the data lines outside the valid cycle
  always_comb begin
    acc_rd_data_valid = read_pipe_valid[1];
    if (read_pipe_valid[1]) begin
      {acc_rd_count, acc_rd_sum_r, acc_rd_sum_g, acc_rd_sum_b} = acc_table[read_pipe_index[1]];
    end else begin
      {acc_rd_count, acc_rd_sum_r, acc_rd_sum_g, acc_rd_sum_b} = {10'h2a5, 54'h15a5a5a5a5a5a5};
    end
  end

  // ----------------------------------------------------------------------
  // Checker
  // ----------------------------------------------------------------------

  logic [63:0] expected [$];
  int          words_checked;
  int          errors;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && park_valid) begin
      if (expected.size() == 0) begin
        $display("BENCH FAIL: unexpected word %h", park_word);
        errors++;
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        if (park_word !== want) begin
          $display("BENCH FAIL: word %0d is %h, expected %h", words_checked, park_word, want);
          errors++;
        end
        words_checked++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Timing figures
  // ----------------------------------------------------------------------

  int first_accept_cycle;
  int first_out_cycle = -1;
  int accepts = 0;
  int last_accept_cycle;

  always @(posedge clk) begin
    if (rst_n && fwd_valid && fwd_ready) begin
      if (accepts == 0) begin
        first_accept_cycle <= cycle;
      end
      last_accept_cycle <= cycle;
      accepts <= accepts + 1;
    end
    if (rst_n && park_valid && first_out_cycle < 0) begin
      first_out_cycle <= cycle;
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // Inputs change on the falling edge, so the unit samples them half a cycle later
  task automatic reset_unit(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    if (park_valid || fwd_ready || busy || acc_rd_valid) begin
      $display("BENCH FAIL: a handshake output is high in reset");
      errors++;
    end
    rst_n = 1'b1;
  endtask

  task automatic check_full_rate(int tile_points, int start_cycle);
    if (gap_percent == 0 && tile_points == 512) begin
      $display("interval %0d cycles for %0d results", last_accept_cycle - start_cycle,
               tile_points - 1);
      if (last_accept_cycle - start_cycle != 2 * (tile_points - 1)) begin
        $display("BENCH FAIL: results were not taken every second cycle");
        errors++;
      end
    end
  endtask

  initial begin
    int  point_number;
    int  tile_number;
    int  tile_points;
    int  start_cycle;
    logic taken;

    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("reset_tile=%d", reset_tile)) reset_tile = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh("tests/cases/unit_blend/tiles.hex", tiles);
    $readmemh("tests/cases/unit_blend/points.hex", points);

    errors          = 0;
    words_checked   = 0;
    fwd_valid       = 1'b0;
    weight_mode     = 1'b0;
    forward_weight  = 8'd0;
    backward_weight = 8'd0;
    fwd_coords      = '0;
    fwd_index       = '0;
    fwd_count       = '0;
    fwd_dist        = '0;
    fwd_color       = '0;
    @(negedge clk);
    reset_unit(8);

    point_number = 0;
    for (tile_number = 0; !tiles[tile_number][27]; tile_number++) begin
      tile_points     = int'(tiles[tile_number][9:0]);
      weight_mode     = tiles[tile_number][26];
      forward_weight  = tiles[tile_number][25:18];
      backward_weight = tiles[tile_number][17:10];
      for (int p = 0; p < tile_points; p++) begin
        acc_table[points[point_number + p][276:268]] = points[point_number + p][127:64];
      end

      // Point results
      start_cycle = -1;
      for (int p = 0; p < tile_points; p++) begin
        logic [307:0] record;
        record = points[point_number + p];
        while ($urandom_range(99) < gap_percent) @(negedge clk);
        fwd_valid  = 1'b1;
        fwd_coords = record[306:277];
        fwd_index  = record[276:268];
        fwd_count  = record[267:266];
        fwd_dist   = record[265:200];
        fwd_color  = record[199:128];
        expected.push_back(record[63:0]);
        do begin
          taken = fwd_ready;
          @(negedge clk);
        end while (!taken);
        if (start_cycle < 0) start_cycle = cycle - 1;
        fwd_valid  = 1'b0;
        fwd_coords = 30'h2aaaaaaa;
        fwd_dist   = {66{1'b1}};

        // Reset in the middle of a tile, then a point in the first cycle after it
        if (tile_number == reset_tile && p == tile_points / 2) begin
          reset_unit(5);
          expected.delete();
          break;
        end
      end
      if (tile_number == reset_tile) begin
        point_number += tile_points;
        continue;
      end
      check_full_rate(tile_points, start_cycle);

      // The weights hold until the tile's last word is parked
      while (busy) @(negedge clk);
      point_number += tile_points;
    end

    // Drain
    repeat (200) @(negedge clk);
    if (expected.size() != 0) begin
      $display("BENCH FAIL: %0d words never came", expected.size());
      errors++;
    end
    if (gap_percent == 0 && reset_tile < 0) begin
      $display("latency %0d cycles", first_out_cycle - first_accept_cycle);
      if (first_out_cycle - first_accept_cycle != LATENCY) begin
        $display("BENCH FAIL: latency is not %0d cycles", LATENCY);
        errors++;
      end
    end
    $display("checked %0d words in %0d tiles, %0d errors", words_checked, tile_number, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
