// ----------------------------------------------------------------------
// arc_slice_standin.sv   Behavioural slice for the top's unit tests
// ----------------------------------------------------------------------
// verilator lint_off DECLFILENAME
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNUSEDPARAM
module arc_slice #(
  parameter int LANES = 3
) (
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic           ld_valid,
  input  logic           ld_last,
  input  logic [127:0]   ld_data,
  output logic           ld_ready,
  output logic           res_valid,
  output logic           res_last,
  output logic [63:0]    res_data,
  input  logic           res_ready,
  output logic           st_idle,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  // Stand-in result: the point with its color replaced by its coordinates mixed with the
  // tile's configuration, then the status word. The top's testbench computes the same.
  logic [63:0]    results [$];
  logic [127:0]   words [$];
  int             wake_count;
  int             loaded;
  int             expected;
  logic [9:0]     tile_r;
  logic [11:0]    tile_o;
  logic [2:0]     ready_history;
  logic [2:0]     load_history;
  logic           holding;
  int             busy_cycles;

  int             slice_delay;

  assign scan_out = '0;

  initial begin
    if (!$value$plusargs("slice_delay=%d", slice_delay)) begin
      slice_delay = 20;
    end
  end

  function automatic logic [63:0] colored(input logic [63:0] point, input logic [127:0] header);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    red   = point[7:0]   ^ {2'b0, header[27:26], header[25:22]};
    green = point[17:10] ^ header[35:28];
    blue  = point[27:20] ^ header[43:36];
    return {10'd0, blue, green, red, point[29:0]};
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ld_ready      <= 1'b0;
      res_valid     <= 1'b0;
      res_last      <= 1'b0;
      st_idle       <= 1'b0;
      wake_count    <= 0;
      holding       <= 1'b0;
      loaded        <= 0;
      ready_history <= '0;
      load_history  <= '0;
      results.delete();
      words.delete();
    end else begin
      ready_history <= {ready_history[1:0], res_ready};
      load_history  <= {load_history[1:0], ld_ready};

      // Clock runs 16 cycles before ld_ready rises
      if (wake_count < 16) begin
        wake_count <= wake_count + 1;
      end else if (!holding) begin
        ld_ready <= 1'b1;
        st_idle  <= 1'b1;
      end

      // Load
      if (ld_valid) begin
        assert (|load_history) else $error("load word without permission");
        if (!holding) begin
          holding  <= 1'b1;
          st_idle  <= 1'b0;
          tile_r   = ld_data[9:0];
          tile_o   = ld_data[21:10];
          expected = (int'(tile_r) + 1) / 2 + (int'(tile_o) + 1) / 2;
          words.delete();
          words.push_back(ld_data);
          loaded   = 0;
          assert (ld_last == (expected == 0)) else $error("ld_last misplaced on header");
        end else begin
          words.push_back(ld_data);
          loaded = loaded + 1;
          assert (loaded <= expected) else $error("too many load words");
          assert (ld_last == (loaded == expected)) else $error("ld_last misplaced");
        end
        if (ld_last) begin
          for (int i = 0; i < int'(tile_r); i++) begin
            results.push_back(colored(words[1 + i / 2][64 * (i % 2) +: 64], words[0]));
          end
          results.push_back({4'h1, 9'd0, (tile_o == 0), 1'b0, 1'b0, 10'd0, tile_o, tile_r, words[0][59:44]});
          busy_cycles <= slice_delay + ($urandom % 60);
        end
      end

      // Random back-pressure on loads, always within the three-word margin
      if (holding && !(ld_valid && ld_last) && results.size() == 0 && wake_count >= 16) begin
        ld_ready <= ($urandom % 8) != 0;
      end else if (holding) begin
        ld_ready <= 1'b0;
      end

      // Results
      res_valid <= 1'b0;
      if (results.size() > 0) begin
        if (busy_cycles > 0) begin
          busy_cycles <= busy_cycles - 1;
        end else if ((|{ready_history[1:0], res_ready}) && ($urandom % 4) != 0) begin
          res_valid <= 1'b1;
          res_data  <= results[0];
          res_last  <= (results.size() == 1);
          if (results.size() == 1) begin
            holding <= 1'b0;
          end
          void'(results.pop_front());
        end
      end
    end
  end

endmodule
