// ----------------------------------------------------------------------
// arc_slice.sv           Search slice: stores, lanes, accumulators, blend
// ----------------------------------------------------------------------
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]     scan_out
);

  localparam int LOAD_DEPTH = 8;

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------------
  // Control, root clock gate and load port registers
  // ----------------------------------------------------------------------

  logic         slice_clk;
  logic         slice_rst_n;
  logic         gate_enable;
  logic         load_word;
  logic         load_word_last;
  logic [127:0] load_word_data;
  logic [3:0]   load_level;
  logic         result_end;
  logic         result_held;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_word <= 1'b0;
    end else begin
      load_word <= ld_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ld_valid) begin
      load_word_last <= ld_last;
      load_word_data <= ld_data;
    end
  end

  slice_ctrl #(
    .LOAD_DEPTH (LOAD_DEPTH)
  ) u_ctrl (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .load_word   (load_word),
    .load_level  (load_level),
    .result_end  (result_end),
    .result_held (result_held),
    .gate_enable (gate_enable),
    .ld_ready    (ld_ready),
    .st_idle     (st_idle)
  );

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (test_mode | scan_en),
    .gated_clk   (slice_clk)
  );

  // ----------------------------------------------------------------------
  // Load words
  // ----------------------------------------------------------------------

  logic         load_valid;
  logic         load_last;
  logic [127:0] load_data;
  logic         load_pop;

  load_fifo #(
    .DEPTH (LOAD_DEPTH)
  ) u_load_fifo (
    .clk        (slice_clk),
    .rst_n      (slice_rst_n),
    .write      (load_word),
    .write_last (load_word_last),
    .write_data (load_word_data),
    .read       (load_pop),
    .read_valid (load_valid),
    .read_last  (load_last),
    .read_data  (load_data),
    .level      (load_level)
  );

  // ----------------------------------------------------------------------
  // Candidate store and scheduler
  // ----------------------------------------------------------------------

  logic        tile_start;
  logic        load_done;
  logic        tile_end;
  logic [9:0]  tile_reconstructed;
  logic [11:0] tile_originals;
  logic        tile_weight_mode;
  logic [7:0]  tile_forward_weight;
  logic [7:0]  tile_backward_weight;
  logic [15:0] tile_sequence;
  logic        tile_unsorted;

  logic        cmd_fetch;
  logic        cmd_stream;
  logic        cmd_forward;
  logic        cmd_step;
  logic [8:0]  cmd_group;
  logic [3:0]  cmd_mask;
  logic        cmd_first;
  logic        cmd_last;
  logic [10:0] cmd_base;
  logic [2:0]  cmd_count;

  logic        cast_valid;
  logic        cast_first;
  logic        cast_last;
  logic        cast_forward;
  logic [3:0]  cast_mask;
  logic [10:0] cast_base;
  logic [2:0]  cast_count;
  logic [29:0] cast_coords[4];
  logic [10:0] cast_index [4];
  logic [23:0] cast_color [4];
  logic [29:0] cast_query_coords[4];
  logic [23:0] cast_query_color [4];

  logic        clear_busy;
  logic        upd_idle;
  logic        retire;
  logic        collect_idle;
  logic        status_valid;
  logic        status_ready;

  cand_store u_store (
    .clk                  (slice_clk),
    .rst_n                (slice_rst_n),
    .load_valid           (load_valid),
    .load_last            (load_last),
    .load_data            (load_data),
    .load_pop             (load_pop),
    .tile_start           (tile_start),
    .load_done            (load_done),
    .tile_end             (tile_end),
    .tile_reconstructed   (tile_reconstructed),
    .tile_originals       (tile_originals),
    .tile_weight_mode     (tile_weight_mode),
    .tile_forward_weight  (tile_forward_weight),
    .tile_backward_weight (tile_backward_weight),
    .tile_sequence        (tile_sequence),
    .tile_unsorted        (tile_unsorted),
    .cmd_fetch            (cmd_fetch),
    .cmd_stream           (cmd_stream),
    .cmd_forward          (cmd_forward),
    .cmd_step             (cmd_step),
    .cmd_group            (cmd_group),
    .cmd_mask             (cmd_mask),
    .cmd_first            (cmd_first),
    .cmd_last             (cmd_last),
    .cmd_base             (cmd_base),
    .cmd_count            (cmd_count),
    .cast_valid           (cast_valid),
    .cast_first           (cast_first),
    .cast_last            (cast_last),
    .cast_forward         (cast_forward),
    .cast_mask            (cast_mask),
    .cast_base            (cast_base),
    .cast_count           (cast_count),
    .cast_coords          (cast_coords),
    .cast_index           (cast_index),
    .cast_color           (cast_color),
    .cast_query_coords    (cast_query_coords),
    .cast_query_color     (cast_query_color)
  );

  bucket_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                (slice_clk),
    .rst_n              (slice_rst_n),
    .tile_start         (tile_start),
    .load_done          (load_done),
    .tile_reconstructed (tile_reconstructed),
    .tile_originals     (tile_originals),
    .tile_end           (tile_end),
    .clear_busy         (clear_busy),
    .upd_idle           (upd_idle),
    .retire             (retire),
    .collect_idle       (collect_idle),
    .status_valid       (status_valid),
    .status_ready       (status_ready),
    .cmd_fetch          (cmd_fetch),
    .cmd_stream         (cmd_stream),
    .cmd_forward        (cmd_forward),
    .cmd_step           (cmd_step),
    .cmd_group          (cmd_group),
    .cmd_mask           (cmd_mask),
    .cmd_first          (cmd_first),
    .cmd_last           (cmd_last),
    .cmd_base           (cmd_base),
    .cmd_count          (cmd_count)
  );

  // ----------------------------------------------------------------------
  // Query lanes
  // ----------------------------------------------------------------------

  logic        lane_valid[LANES];
  logic [33:0] lane_key  [LANES][3];
  logic [23:0] lane_color[LANES][3];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    query_lane u_lane (
      .clk          (slice_clk),
      .rst_n        (slice_rst_n),
      .in_valid     (cast_valid),
      .in_first     (cast_first),
      .in_last      (cast_last),
      .in_mask      (cast_mask),
      .in_query     (cast_query_coords[i]),
      .in_coords    (cast_coords),
      .in_index     (cast_index),
      .in_color     (cast_color),
      .result_valid (lane_valid[i]),
      .result_key   (lane_key[i]),
      .result_color (lane_color[i])
    );
  end

  // ----------------------------------------------------------------------
  // Results, accumulators and blend
  // ----------------------------------------------------------------------

  logic        upd_valid;
  logic [8:0]  upd_index;
  logic [23:0] upd_color;
  logic        upd_ready;
  logic        fwd_valid;
  logic        fwd_ready;
  logic [29:0] fwd_coords;
  logic [8:0]  fwd_index;
  logic [1:0]  fwd_count;
  logic [65:0] fwd_dist;
  logic [71:0] fwd_color;

  result_collect #(
    .LANES (LANES)
  ) u_collect (
    .clk               (slice_clk),
    .rst_n             (slice_rst_n),
    .tile_originals    (tile_originals),
    .cast_valid        (cast_valid),
    .cast_first        (cast_first),
    .cast_forward      (cast_forward),
    .cast_base         (cast_base),
    .cast_count        (cast_count),
    .cast_query_coords (cast_query_coords),
    .cast_query_color  (cast_query_color),
    .lane_valid        (lane_valid[0]),
    .lane_key          (lane_key),
    .lane_color        (lane_color),
    .upd_valid         (upd_valid),
    .upd_index         (upd_index),
    .upd_color         (upd_color),
    .upd_ready         (upd_ready),
    .fwd_valid         (fwd_valid),
    .fwd_coords        (fwd_coords),
    .fwd_index         (fwd_index),
    .fwd_count         (fwd_count),
    .fwd_dist          (fwd_dist),
    .fwd_color         (fwd_color),
    .fwd_ready         (fwd_ready),
    .retire            (retire),
    .idle              (collect_idle)
  );

  logic        acc_rd_valid;
  logic [8:0]  acc_rd_index;
  logic        acc_rd_data_valid;
  logic [9:0]  acc_rd_count;
  logic [17:0] acc_rd_sum_r;
  logic [17:0] acc_rd_sum_g;
  logic [17:0] acc_rd_sum_b;
  logic        saturated;

  acc_update u_acc (
    .clk           (slice_clk),
    .rst_n         (slice_rst_n),
    .clear         (tile_start),
    .clear_busy    (clear_busy),
    .upd_valid     (upd_valid),
    .upd_index     (upd_index),
    .upd_color     (upd_color),
    .upd_ready     (upd_ready),
    .upd_idle      (upd_idle),
    .rd_valid      (acc_rd_valid),
    .rd_index      (acc_rd_index),
    .rd_data_valid (acc_rd_data_valid),
    .rd_count      (acc_rd_count),
    .rd_sum_r      (acc_rd_sum_r),
    .rd_sum_g      (acc_rd_sum_g),
    .rd_sum_b      (acc_rd_sum_b),
    .saturated     (saturated)
  );

  // Tile status word
  logic [63:0] status_word;

  assign status_word = {4'h1, 9'd0, (tile_originals == 12'd0), tile_unsorted, saturated,
                        10'd0, tile_originals, tile_reconstructed, tile_sequence};

  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic        out_ready;

  blend_out u_blend (
    .clk               (slice_clk),
    .rst_n             (slice_rst_n),
    .weight_mode       (tile_weight_mode),
    .forward_weight    (tile_forward_weight),
    .backward_weight   (tile_backward_weight),
    .fwd_valid         (fwd_valid),
    .fwd_ready         (fwd_ready),
    .fwd_coords        (fwd_coords),
    .fwd_index         (fwd_index),
    .fwd_count         (fwd_count),
    .fwd_dist          (fwd_dist),
    .fwd_color         (fwd_color),
    .acc_rd_valid      (acc_rd_valid),
    .acc_rd_index      (acc_rd_index),
    .acc_rd_data_valid (acc_rd_data_valid),
    .acc_rd_count      (acc_rd_count),
    .acc_rd_sum_r      (acc_rd_sum_r),
    .acc_rd_sum_g      (acc_rd_sum_g),
    .acc_rd_sum_b      (acc_rd_sum_b),
    .status_valid      (status_valid),
    .status_ready      (status_ready),
    .status_word       (status_word),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_data          (out_data),
    .out_ready         (out_ready)
  );

  // ----------------------------------------------------------------------
  // Result port
  // ----------------------------------------------------------------------

  result_port u_result (
    .clk         (core_clk),
    .gated_clk   (slice_clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .result_end  (result_end),
    .result_held (result_held)
  );

endmodule
