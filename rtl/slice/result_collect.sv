// ----------------------------------------------------------------------
// result_collect.sv      Lane results to accumulator updates and blend
// ----------------------------------------------------------------------
module result_collect #(
  parameter int LANES = 3
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [11:0]    tile_originals,

  // Batch queries at the broadcast
  input  logic           cast_valid,
  input  logic           cast_first,
  input  logic           cast_forward,
  input  logic [10:0]    cast_base,
  input  logic [2:0]     cast_count,
  input  logic [29:0]    cast_query_coords[4],
  input  logic [23:0]    cast_query_color [4],

  // Lane results
  input  logic           lane_valid,
  input  logic [33:0]    lane_key  [LANES][3],
  input  logic [23:0]    lane_color[LANES][3],

  // Backward hits
  output logic           upd_valid,
  output logic [8:0]     upd_index,
  output logic [23:0]    upd_color,
  input  logic           upd_ready,

  // Forward results
  output logic           fwd_valid,
  output logic [29:0]    fwd_coords,
  output logic [8:0]     fwd_index,
  output logic [1:0]     fwd_count,
  output logic [65:0]    fwd_dist,
  output logic [71:0]    fwd_color,
  input  logic           fwd_ready,

  output logic           retire,
  output logic           idle
);

  localparam int DEPTH = 4;

  // ----------------------------------------------------------------------
  // Batch queries
  // ----------------------------------------------------------------------

  logic        query_forward[DEPTH];
  logic [10:0] query_base   [DEPTH];
  logic [2:0]  query_count  [DEPTH];
  logic [29:0] query_coords [DEPTH][4];
  logic [23:0] query_color  [DEPTH][4];
  logic [1:0]  query_write;
  logic [1:0]  read_pointer;
  logic        query_push;

  assign query_push = cast_valid && cast_first;

  always_ff @(posedge clk) begin
    if (query_push) begin
      query_forward[query_write] <= cast_forward;
      query_base[query_write]    <= cast_base;
      query_count[query_write]   <= cast_count;
      for (int i = 0; i < LANES; i++) begin
        query_coords[query_write][i] <= cast_query_coords[i];
        query_color[query_write][i]  <= cast_query_color[i];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lane results
  // ----------------------------------------------------------------------

  logic [33:0] result_key  [DEPTH][4][3];
  logic [23:0] result_color[DEPTH][4][3];
  logic [1:0]  result_write;
  logic [2:0]  result_level;

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      for (int i = 0; i < LANES; i++) begin
        for (int k = 0; k < 3; k++) begin
          result_key[result_write][i][k]   <= lane_key[i][k];
          result_color[result_write][i][k] <= lane_color[i][k];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // One result a cycle, lanes in order
  // ----------------------------------------------------------------------

  logic [1:0] lane;
  logic       head_valid;
  logic       head_done;
  logic       out_valid;
  logic       out_forward;
  logic       out_taken;
  logic       out_free;
  logic       take;

  assign head_valid = (result_level != 3'd0);
  assign out_taken  = out_forward ? fwd_ready : upd_ready;
  assign out_free   = !out_valid || out_taken;
  assign take       = head_valid && out_free;
  assign head_done  = take && (3'(lane) == query_count[read_pointer] - 3'd1);
  assign retire     = head_done;
  assign idle       = !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_write  <= '0;
      result_write <= '0;
      read_pointer <= '0;
      result_level <= '0;
      lane         <= '0;
    end else begin
      if (query_push) begin
        query_write <= query_write + 2'd1;
      end
      if (lane_valid) begin
        result_write <= result_write + 2'd1;
      end
      if (lane_valid && !head_done) begin
        result_level <= result_level + 3'd1;
      end else if (head_done && !lane_valid) begin
        result_level <= result_level - 3'd1;
      end
      if (head_done) begin
        read_pointer <= read_pointer + 2'd1;
        lane         <= '0;
      end else if (take) begin
        lane         <= lane + 2'd1;
      end
    end
  end

  // Output register, which the blend unit needs ahead of its weight decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= head_valid;
    end
  end

  assign upd_valid = out_valid && !out_forward;
  assign fwd_valid = out_valid && out_forward;

  always_ff @(posedge clk) begin
    if (take) begin
      out_forward <= query_forward[read_pointer];
      upd_index   <= result_key[read_pointer][lane][0][8:0];
      upd_color   <= query_color[read_pointer][lane];
      fwd_coords  <= query_coords[read_pointer][lane];
      fwd_index   <= 9'(query_base[read_pointer] + 11'(lane));
      for (int k = 0; k < 3; k++) begin
        fwd_dist[22*k +: 22]  <= result_key[read_pointer][lane][k][32:11];
        fwd_color[24*k +: 24] <= result_color[read_pointer][lane][k];
      end
    end
  end

  assign fwd_count = (tile_originals > 12'd3) ? 2'd3 : tile_originals[1:0];

endmodule
