// ----------------------------------------------------------------------
// result_collect.sv      Bound test, accumulator updates and blend input
// ----------------------------------------------------------------------
module result_collect #(
  parameter int LANES = 3
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,
  input  logic [11:0]    tile_originals,
  input  logic [2:0]     tile_cell_shift,
  input  logic           epoch,

  // Head batch of the batch queue
  output logic [2:0]     collect_slot,
  input  logic [29:0]    collect_coords[4],
  input  logic [23:0]    collect_color [4],
  input  logic [10:0]    collect_base,
  input  logic [2:0]     collect_count,
  input  logic [1:0]     collect_level,
  input  logic           collect_epoch,
  input  logic           collect_forward,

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
  output logic           rewind,
  output logic           retry,
  input  logic           retry_room,
  output logic [10:0]    rewind_base,
  output logic [2:0]     rewind_count,
  output logic [1:0]     rewind_level,
  output logic           idle
);

  localparam int         DEPTH      = 8;
  localparam logic [1:0] LEVEL_RING = 2'd1;
  localparam logic [1:0] LEVEL_SCAN = 2'd2;

  // ----------------------------------------------------------------------
  // Lane results
  // ----------------------------------------------------------------------

  logic [33:0] result_key  [DEPTH][4][3];
  logic [23:0] result_color[DEPTH][4][3];
  logic [2:0]  result_write;
  logic [3:0]  result_level;
  logic [2:0]  read_pointer;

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
  // Bound test of the head batch
  // ----------------------------------------------------------------------

  // A result is exact when the K-th distance is below the square of the distance from the
  // query to the nearest block side that does not meet the tile's edge. The test takes four
  // registered steps once a batch reaches the head: blocks, margins, squares, the compare.
  logic [1:0]  needed;
  logic [7:0]  block_low [4][3];
  logic [7:0]  block_high[4][3];
  logic [7:0]  block_low_q [4][3];
  logic [7:0]  block_high_q[4][3];
  logic [7:0]  cell_last;
  logic [10:0] margin    [4];
  logic        bounded   [4];
  logic [33:0] kth_key   [4];
  logic [2:0]  check_age;
  logic        head_valid;
  logic        head_done;
  logic [10:0] margin_q  [4];
  logic        bounded_q [4];
  logic [22:0] kth_q     [4];
  logic [21:0] bound_q   [4];
  logic        head_exact;
  logic        checked;

  assign needed = collect_forward ? ((tile_originals > 12'd3) ? 2'd3 : tile_originals[1:0]) : 2'd1;

  for (genvar i = 0; i < 4; i++) begin : g_block
    query_block u_block (
      .coords     (collect_coords[i]),
      .cell_shift (tile_cell_shift),
      .centred    (collect_level == LEVEL_RING),
      .low        (block_low[i]),
      .high       (block_high[i])
    );
  end

  assign cell_last = 8'(10'h3FF >> tile_cell_shift);

  always_ff @(posedge clk) begin
    block_low_q  <= block_low;
    block_high_q <= block_high;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      margin[i]  = 11'd1023;
      bounded[i] = 1'b0;
      for (int axis = 0; axis < 3; axis++) begin
        logic [10:0] point;
        logic [10:0] side_low;
        logic [10:0] side_high;
        point     = 11'(collect_coords[i][10*axis +: 10]);
        side_low  = point - (11'(block_low_q[i][axis]) << tile_cell_shift);
        side_high = ((11'(block_high_q[i][axis]) + 11'd1) << tile_cell_shift) - 11'd1 - point;
        if (block_low_q[i][axis] != 8'd0) begin
          bounded[i] = 1'b1;
          if (side_low < margin[i]) begin
            margin[i] = side_low;
          end
        end
        if (block_high_q[i][axis] != cell_last) begin
          bounded[i] = 1'b1;
          if (side_high < margin[i]) begin
            margin[i] = side_high;
          end
        end
      end
      kth_key[i] = result_key[read_pointer][i][0];
      if (needed == 2'd2) begin
        kth_key[i] = result_key[read_pointer][i][1];
      end
      if (needed == 2'd3) begin
        kth_key[i] = result_key[read_pointer][i][2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      margin_q[i]  <= margin[i];
      bounded_q[i] <= bounded[i] && (collect_level != LEVEL_SCAN) && (needed != 2'd0)
                      && (3'(i) < collect_count);
      kth_q[i]     <= kth_key[i][33:11];
      bound_q[i]   <= (22'(margin_q[i]) + 22'd1) * (22'(margin_q[i]) + 22'd1);
    end
  end

  always_ff @(posedge clk) begin
    head_exact <= 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (bounded_q[i] && (kth_q[i][22] || (kth_q[i][21:0] >= bound_q[i]))) begin
        head_exact <= 1'b0;
      end
    end
  end

  // Age of the head batch, so that its test has run through all four steps
  always_ff @(posedge clk) begin
    if (!rst_n || clear || head_done || !head_valid) begin
      check_age <= '0;
    end else if (!checked) begin
      check_age <= check_age + 3'd1;
    end
  end

  assign checked = (check_age == 3'd4);

  // ----------------------------------------------------------------------
  // One result a cycle, lanes in order
  // ----------------------------------------------------------------------

  logic [1:0] lane;
  logic       head_stale;
  logic       head_drop;
  logic       out_valid;
  logic       out_forward;
  logic       out_taken;
  logic       out_free;
  logic       take;

  assign collect_slot = read_pointer;
  assign head_valid   = (result_level != 4'd0);
  assign head_stale   = (collect_epoch != epoch);
  assign head_drop    = head_valid && (head_stale || (checked && !head_exact && (collect_forward || retry_room)));
  assign out_taken    = out_forward ? fwd_ready : upd_ready;
  assign out_free     = !out_valid || out_taken;
  assign take         = head_valid && !head_stale && checked && head_exact && out_free;
  assign head_done    = head_drop || (take && (3'(lane) == collect_count - 3'd1));
  assign retire       = head_done;
  assign idle         = !out_valid;

  // A batch that fails its bound runs again one level wider. Forward results must stay in
  // index order, so every later forward batch is dropped and fetched again; a backward batch
  // is only fetched again, because accumulation does not depend on order.
  assign rewind       = head_valid && !head_stale && checked && !head_exact && collect_forward;
  assign retry        = head_valid && !head_stale && checked && !head_exact && !collect_forward && retry_room;
  assign rewind_base  = collect_base;
  assign rewind_count = collect_count;
  assign rewind_level = collect_level + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      result_write <= '0;
      read_pointer <= '0;
      result_level <= '0;
      lane         <= '0;
    end else begin
      if (lane_valid) begin
        result_write <= result_write + 3'd1;
      end
      if (lane_valid && !head_done) begin
        result_level <= result_level + 4'd1;
      end else if (head_done && !lane_valid) begin
        result_level <= result_level - 4'd1;
      end
      if (head_done) begin
        read_pointer <= read_pointer + 3'd1;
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
      out_valid <= take;
    end
  end

  assign upd_valid = out_valid && !out_forward;
  assign fwd_valid = out_valid && out_forward;

  always_ff @(posedge clk) begin
    if (take) begin
      out_forward <= collect_forward;
      upd_index   <= result_key[read_pointer][lane][0][8:0];
      upd_color   <= collect_color[lane];
      fwd_coords  <= collect_coords[lane];
      fwd_index   <= 9'(collect_base + 11'(lane));
      for (int k = 0; k < 3; k++) begin
        fwd_dist[22*k +: 22]  <= result_key[read_pointer][lane][k][32:11];
        fwd_color[24*k +: 24] <= result_color[read_pointer][lane][k];
      end
    end
  end

  assign fwd_count = (tile_originals > 12'd3) ? 2'd3 : tile_originals[1:0];

endmodule
