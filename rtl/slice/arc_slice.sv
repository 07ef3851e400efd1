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
  logic [2:0]  tile_cell_shift;
  logic        tile_weight_mode;
  logic [7:0]  tile_forward_weight;
  logic [7:0]  tile_backward_weight;
  logic [15:0] tile_sequence;
  logic        tile_unsorted;

  logic        run_room;
  logic [1:0]  run_valid;
  logic        run_original;
  logic        run_end  [2];
  logic [23:0] run_cell [2];
  logic [11:0] run_start[2];

  logic        cmd_fetch;
  logic        cmd_forward;
  logic        cmd_step;
  logic [2:0]  cmd_slot;
  logic [10:0] cmd_base;
  logic [2:0]  cmd_count;
  logic [1:0]  cmd_level;
  logic        cmd_epoch;

  logic [2:0]  issue_slot;
  logic [29:0] issue_coords[4];
  logic [2:0]  issue_count;
  logic [1:0]  issue_level;
  logic [2:0]  collect_slot;
  logic [29:0] collect_coords[4];
  logic [23:0] collect_color [4];
  logic [10:0] collect_base;
  logic [2:0]  collect_count;
  logic [1:0]  collect_level;
  logic        collect_epoch;
  logic        collect_forward;
  logic        collect_short;

  logic        range_valid;
  logic        range_end;
  logic        range_last;
  logic        range_packed;
  logic [10:0] range_start;
  logic [11:0] range_count;
  logic [2:0]  range_low  [4];
  logic [3:0]  range_mask;
  logic [2:0]  range_slot;
  logic        range_forward;
  logic        range_ready;
  logic        entry_free;
  logic [2:0]  merge_slot;
  logic [1:0]  merge_level;

  logic [29:0] cast_coords[4];
  logic [29:0] cast_query [LANES];
  logic        late_valid;
  logic        late_first;
  logic        late_last;
  logic [3:0]  late_mask;
  logic [10:0] late_index[4];
  logic [10:0] sort_index[4];
  logic [23:0] pick_color[4];

  logic        clear_busy;
  logic        upd_idle;
  logic        retire;
  logic        rewind;
  logic        retry;
  logic        retry_room;
  logic        escalate;
  logic        settle;
  logic [2:0]  rewind_count;
  logic [10:0] rewind_base;
  logic [1:0]  rewind_level;
  logic        collect_idle;
  logic        epoch;
  logic        status_valid;
  logic        status_ready;

  cand_store #(
    .LANES (LANES)
  ) u_store (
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
    .tile_cell_shift      (tile_cell_shift),
    .tile_weight_mode     (tile_weight_mode),
    .tile_forward_weight  (tile_forward_weight),
    .tile_backward_weight (tile_backward_weight),
    .tile_sequence        (tile_sequence),
    .tile_unsorted        (tile_unsorted),
    .run_room             (run_room),
    .run_valid            (run_valid),
    .run_original         (run_original),
    .run_end              (run_end),
    .run_cell             (run_cell),
    .run_start            (run_start),
    .cmd_fetch            (cmd_fetch),
    .cmd_forward          (cmd_forward),
    .cmd_step             (cmd_step),
    .cmd_slot             (cmd_slot),
    .cmd_base             (cmd_base),
    .cmd_count            (cmd_count),
    .cmd_level            (cmd_level),
    .cmd_epoch            (cmd_epoch),
    .issue_slot           (issue_slot),
    .issue_coords         (issue_coords),
    .issue_count          (issue_count),
    .issue_level          (issue_level),
    .collect_slot         (collect_slot),
    .collect_coords       (collect_coords),
    .collect_color        (collect_color),
    .collect_base         (collect_base),
    .collect_count        (collect_count),
    .collect_level        (collect_level),
    .collect_epoch        (collect_epoch),
    .collect_forward      (collect_forward),
    .range_valid          (range_valid),
    .range_end            (range_end),
    .range_last           (range_last),
    .range_packed         (range_packed),
    .range_start          (range_start),
    .range_count          (range_count),
    .range_low            (range_low),
    .range_mask           (range_mask),
    .range_slot           (range_slot),
    .range_forward        (range_forward),
    .range_ready          (range_ready),
    .merge_slot           (merge_slot),
    .merge_level          (merge_level),
    .entry_free           (entry_free),
    .cast_coords          (cast_coords),
    .cast_query           (cast_query),
    .late_valid           (late_valid),
    .late_first           (late_first),
    .late_last            (late_last),
    .late_mask            (late_mask),
    .late_index           (late_index),
    .sort_index           (sort_index),
    .pick_color           (pick_color)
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
    .tile_cell_shift    (tile_cell_shift),
    .tile_unsorted      (tile_unsorted),
    .tile_end           (tile_end),
    .run_room           (run_room),
    .run_valid          (run_valid),
    .run_original       (run_original),
    .run_end            (run_end),
    .run_cell           (run_cell),
    .run_start          (run_start),
    .cmd_fetch          (cmd_fetch),
    .cmd_forward        (cmd_forward),
    .cmd_step           (cmd_step),
    .cmd_slot           (cmd_slot),
    .cmd_base           (cmd_base),
    .cmd_count          (cmd_count),
    .cmd_level          (cmd_level),
    .cmd_epoch          (cmd_epoch),
    .issue_slot         (issue_slot),
    .issue_coords       (issue_coords),
    .issue_count        (issue_count),
    .issue_level        (issue_level),
    .range_valid        (range_valid),
    .range_end          (range_end),
    .range_last         (range_last),
    .range_packed       (range_packed),
    .range_start        (range_start),
    .range_count        (range_count),
    .range_low          (range_low),
    .range_mask         (range_mask),
    .range_slot         (range_slot),
    .range_forward      (range_forward),
    .range_ready        (range_ready),
    .merge_slot         (merge_slot),
    .merge_level        (merge_level),
    .entry_free         (entry_free),
    .clear_busy         (clear_busy),
    .upd_idle           (upd_idle),
    .retire             (retire),
    .rewind             (rewind),
    .retry              (retry),
    .escalate           (escalate),
    .settle             (settle),
    .retry_room         (retry_room),
    .rewind_base        (rewind_base),
    .rewind_count       (rewind_count),
    .rewind_level       (rewind_level),
    .collect_idle       (collect_idle),
    .collect_slot       (collect_slot),
    .collect_short      (collect_short),
    .epoch              (epoch),
    .status_valid       (status_valid),
    .status_ready       (status_ready)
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
      .in_query     (cast_query[i]),
      .in_coords    (cast_coords),
      .late_valid   (late_valid),
      .late_first   (late_first),
      .late_last    (late_last),
      .late_mask    (late_mask),
      .late_index   (late_index),
      .sort_index   (sort_index),
      .pick_color   (pick_color),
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
    .clk             (slice_clk),
    .rst_n           (slice_rst_n),
    .clear           (tile_start),
    .tile_originals  (tile_originals),
    .tile_cell_shift (tile_cell_shift),
    .epoch           (epoch),
    .collect_slot    (collect_slot),
    .collect_coords  (collect_coords),
    .collect_color   (collect_color),
    .collect_base    (collect_base),
    .collect_count   (collect_count),
    .collect_level   (collect_level),
    .collect_epoch   (collect_epoch),
    .collect_forward (collect_forward),
    .collect_short   (collect_short),
    .lane_valid      (lane_valid[0]),
    .lane_key        (lane_key),
    .lane_color      (lane_color),
    .upd_valid       (upd_valid),
    .upd_index       (upd_index),
    .upd_color       (upd_color),
    .upd_ready       (upd_ready),
    .fwd_valid       (fwd_valid),
    .fwd_coords      (fwd_coords),
    .fwd_index       (fwd_index),
    .fwd_count       (fwd_count),
    .fwd_dist        (fwd_dist),
    .fwd_color       (fwd_color),
    .fwd_ready       (fwd_ready),
    .retire          (retire),
    .rewind          (rewind),
    .retry           (retry),
    .escalate        (escalate),
    .settle          (settle),
    .retry_room      (retry_room),
    .rewind_base     (rewind_base),
    .rewind_count    (rewind_count),
    .rewind_level    (rewind_level),
    .idle            (collect_idle)
  );

  logic        acc_rd_valid;
  logic [8:0]  acc_rd_index;
  logic        acc_rd_data_valid;
  logic [9:0]  acc_rd_count;
  logic [17:0] acc_rd_sum_r;
  logic [17:0] acc_rd_sum_g;
  logic [17:0] acc_rd_sum_b;
  logic        park_valid;
  logic [8:0]  park_index;
  logic [63:0] park_word;
  logic        drain_valid;
  logic [8:0]  drain_index;
  logic        drain_data_valid;
  logic [63:0] drain_word;
  logic        saturated;

  acc_update u_acc (
    .clk              (slice_clk),
    .rst_n            (slice_rst_n),
    .clear            (tile_start),
    .clear_busy       (clear_busy),
    .upd_valid        (upd_valid),
    .upd_index        (upd_index),
    .upd_color        (upd_color),
    .upd_ready        (upd_ready),
    .upd_idle         (upd_idle),
    .rd_valid         (acc_rd_valid),
    .rd_index         (acc_rd_index),
    .rd_data_valid    (acc_rd_data_valid),
    .rd_count         (acc_rd_count),
    .rd_sum_r         (acc_rd_sum_r),
    .rd_sum_g         (acc_rd_sum_g),
    .rd_sum_b         (acc_rd_sum_b),
    .park_valid       (park_valid),
    .park_index       (park_index),
    .park_word        (park_word),
    .drain_valid      (drain_valid),
    .drain_index      (drain_index),
    .drain_data_valid (drain_data_valid),
    .drain_word       (drain_word),
    .saturated        (saturated)
  );

  // Tile status word
  logic [63:0] status_word;

  assign status_word = {4'h1, 9'd0, (tile_originals == 12'd0), tile_unsorted, saturated,
                        10'd0, tile_originals, tile_reconstructed, tile_sequence};

  logic        blend_busy;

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
    .park_valid        (park_valid),
    .park_word         (park_word),
    .busy              (blend_busy)
  );

  // ----------------------------------------------------------------------
  // Drain of parked words
  // ----------------------------------------------------------------------

  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic        out_taken;

  result_drain u_drain (
    .clk              (slice_clk),
    .rst_n            (slice_rst_n),
    .park_valid       (park_valid),
    .park_index       (park_index),
    .blend_read       (acc_rd_valid),
    .blend_busy       (blend_busy),
    .drain_valid      (drain_valid),
    .drain_index      (drain_index),
    .drain_data_valid (drain_data_valid),
    .drain_word       (drain_word),
    .status_valid     (status_valid),
    .status_ready     (status_ready),
    .status_word      (status_word),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_data         (out_data),
    .out_taken        (out_taken)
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
    .out_taken   (out_taken),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .result_end  (result_end),
    .result_held (result_held)
  );

endmodule
