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
  input  logic           collect_short,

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
  output logic           escalate,
  output logic           settle,
  input  logic           retry_room,
  output logic [10:0]    rewind_base,
  output logic [2:0]     rewind_count,
  output logic [1:0]     rewind_level,
  output logic           idle
);

  localparam int         BATCHES    = 8;
  localparam int         ENTRIES    = 2;
  localparam int         ENTRY_BITS = $clog2(ENTRIES);
  localparam logic [1:0] LEVEL_RING = 2'd1;
  localparam logic [1:0] LEVEL_SCAN = 2'd2;

  // ----------------------------------------------------------------------
  // Batch order and result entries
  // ----------------------------------------------------------------------

  // Every batch in flight has a place in batch order, but only ENTRIES of them keep their
  // lane results. A batch that finds every entry taken is marked lost and, at the head,
  // runs again at its own level like a batch that failed its bound. Only batches at the
  // block or ring level can be lost, in rare bursts, because a scan's last candidate group
  // waits in cand_store until an entry is free for it.
  logic [2:0]            batch_write;
  logic [2:0]            batch_read;
  logic [3:0]            batch_level;
  logic                  batch_lost[BATCHES];
  logic [ENTRY_BITS-1:0] entry_write;
  logic [ENTRY_BITS-1:0] entry_read;
  logic [ENTRY_BITS:0]   entry_level;
  logic                  entry_room;

  // A distance is kept as far (65536 or more, or a masked slot) and its low 16 bits
  logic [8:0]            entry_index   [ENTRIES][LANES];
  logic                  entry_far     [ENTRIES][LANES][3];
  logic [15:0]           entry_distance[ENTRIES][LANES][3];
  logic [23:0]           entry_color   [ENTRIES][LANES][3];

  assign entry_room = (entry_level != (ENTRY_BITS + 1)'(ENTRIES));

  always_ff @(posedge clk) begin
    if (lane_valid && entry_room) begin
      for (int i = 0; i < LANES; i++) begin
        entry_index[entry_write][i] <= lane_key[i][0][8:0];
        for (int k = 0; k < 3; k++) begin
          entry_far[entry_write][i][k]      <= lane_key[i][k][33] || (lane_key[i][k][32:27] != 6'd0);
          entry_distance[entry_write][i][k] <= lane_key[i][k][26:11];
          entry_color[entry_write][i][k]    <= lane_color[i][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      batch_lost[batch_write] <= !entry_room;
    end
  end

  // ----------------------------------------------------------------------
  // Bound test of the head batch
  // ----------------------------------------------------------------------

  // A result is exact when the K-th distance is below the square of the distance from the
  // query to the nearest block side that does not meet the tile's edge. A block reaches at
  // most one cell beyond the query's own, so that distance is below 2^(cell_shift+1), at
  // most 255, and the test needs only distances below 65536. It takes four registered
  // steps once a batch reaches the head: axes, queries, square terms with the K-th
  // distance, the compare.
  logic [1:0]  needed;
  logic        centred;
  logic [7:0]  axis_margin   [4][3];
  logic        axis_bounded  [4][3];
  logic [7:0]  axis_margin_q [4][3];
  logic        axis_bounded_q[4][3];
  logic [7:0]  margin        [4];
  logic        bounded       [4];
  logic [7:0]  margin_q      [4];
  logic        bounded_q     [4];
  logic [12:0] square_cross_q[4];
  logic        test_q        [4];
  logic        kth_far_q     [LANES];
  logic [17:0] kth_excess_q  [LANES];
  logic        fail          [4];
  logic [2:0]  check_age;
  logic        head_valid;
  logic        head_done;
  logic        head_exact;
  logic        checked;

  assign needed  = collect_forward ? fwd_count : 2'd1;
  assign centred = (collect_level == LEVEL_RING);

  // Cell mask, registered apart because it fans out to every axis of every query
  logic [9:0] cell_mask;
  logic [9:0] pair_mask;
  logic [7:0] cell_edge;
  logic [7:0] half_edge;

  always_ff @(posedge clk) begin
    cell_mask <= 10'((11'd1 << tile_cell_shift) - 11'd1);
  end

  assign pair_mask = {cell_mask[8:0], 1'b1};
  assign cell_edge = 8'(pair_mask & ~cell_mask);
  assign half_edge = 8'(cell_mask & ~{1'b0, cell_mask[9:1]});

  // The block holds the query's cell and reaches one cell further on the nearer side of each
  // axis, or on both sides at the ring level. A side that meets the tile's edge bounds nothing.
  // The nearer side is the low one exactly when the block reaches further on the other side,
  // or, at the ring level, when the query lies in the lower half of its cell. Both halves are
  // worked out side by side and the half the query lies in picks one at the end.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int axis = 0; axis < 3; axis++) begin
        logic [9:0] point;
        logic [7:0] offset;
        logic       upper_half;
        logic       low_reaches_out;
        logic       low_stays_in;
        logic       high_reaches_out;
        logic       high_stays_in;
        logic [7:0] margin_by_half [2];
        logic       bounded_by_half[2];

        point            = collect_coords[i][10*axis +: 10];
        offset           = point[7:0] & cell_mask[7:0];
        upper_half       = ((point[7:0] & half_edge) != 8'd0);
        low_reaches_out  = ((point & ~pair_mask) != 10'd0);
        low_stays_in     = ((point & ~cell_mask) != 10'd0);
        high_reaches_out = ((point | pair_mask) != 10'h3FF);
        high_stays_in    = ((point | cell_mask) != 10'h3FF);

        for (int half = 0; half < 2; half++) begin
          logic       reach_low;
          logic       reach_high;
          logic       prefer_low;
          logic       low_bounded;
          logic       high_bounded;
          logic [7:0] low_side;
          logic [7:0] high_side;

          reach_low    = centred || (half == 0);
          reach_high   = centred || (half == 1);
          prefer_low   = centred ? (half == 0) : (half == 1);
          low_bounded  = reach_low ? low_reaches_out : low_stays_in;
          high_bounded = reach_high ? high_reaches_out : high_stays_in;
          low_side     = offset | (reach_low ? cell_edge : 8'd0);
          high_side    = (cell_mask[7:0] & ~offset) | (reach_high ? cell_edge : 8'd0);

          bounded_by_half[half] = low_bounded || high_bounded;
          if (low_bounded && (!high_bounded || prefer_low)) begin
            margin_by_half[half] = low_side;
          end else begin
            margin_by_half[half] = high_side;
          end
        end

        axis_bounded[i][axis] = bounded_by_half[upper_half];
        axis_margin[i][axis]  = margin_by_half[upper_half];
      end
    end
  end

  always_ff @(posedge clk) begin
    axis_margin_q  <= axis_margin;
    axis_bounded_q <= axis_bounded;
  end

  // Least margin of the bounded axes, by three compares side by side
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] side[3];
      logic       below_01;
      logic       below_02;
      logic       below_12;
      for (int axis = 0; axis < 3; axis++) begin
        side[axis] = axis_margin_q[i][axis] | {8{!axis_bounded_q[i][axis]}};
      end
      below_01   = (side[0] < side[1]);
      below_02   = (side[0] < side[2]);
      below_12   = (side[1] < side[2]);
      bounded[i] = axis_bounded_q[i][0] || axis_bounded_q[i][1] || axis_bounded_q[i][2];
      if (below_01 && below_02) begin
        margin[i] = side[0];
      end else if (below_12) begin
        margin[i] = side[1];
      end else begin
        margin[i] = side[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      margin_q[i]  <= margin[i];
      bounded_q[i] <= bounded[i] && (collect_level != LEVEL_SCAN) && (needed != 2'd0)
                      && (3'(i) < collect_count);
      test_q[i]    <= bounded_q[i];
    end
  end

  // (m + 1)^2 with m = 16a + b is 256a^2 + b^2 + 32ab + 2m + 1. The first two terms do not
  // overlap, and the K-th distance of the lane less them is taken in this step. The rest
  // is kept as a second term for the compare.
  logic [15:0] square_outer[4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] upper;
      logic [3:0] lower;
      upper           = margin_q[i][7:4];
      lower           = margin_q[i][3:0];
      square_outer[i] = {{4'd0, upper} * {4'd0, upper}, {4'd0, lower} * {4'd0, lower}};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      square_cross_q[i] <= {{4'd0, margin_q[i][7:4]} * {4'd0, margin_q[i][3:0]}, 5'd0}
                           + {4'd0, margin_q[i], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic        kth_far;
      logic [15:0] kth_distance;
      kth_far      = entry_far[entry_read][i][0];
      kth_distance = entry_distance[entry_read][i][0];
      if (needed == 2'd2) begin
        kth_far      = entry_far[entry_read][i][1];
        kth_distance = entry_distance[entry_read][i][1];
      end
      if (needed == 2'd3) begin
        kth_far      = entry_far[entry_read][i][2];
        kth_distance = entry_distance[entry_read][i][2];
      end
      kth_far_q[i]    <= kth_far;
      kth_excess_q[i] <= {2'd0, kth_distance} - {2'd0, square_outer[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fail[i] = 1'b0;
    end
    for (int i = 0; i < LANES; i++) begin
      logic [17:0] excess;
      excess  = kth_excess_q[i] - {5'd0, square_cross_q[i]};
      fail[i] = test_q[i] && (kth_far_q[i] || !excess[17]);
    end
  end

  always_ff @(posedge clk) begin
    head_exact <= !(fail[0] || fail[1] || fail[2] || fail[3] || collect_short);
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
  logic       head_lost;
  logic       head_stored;
  logic       head_again;
  logic       head_drop;
  logic       present;
  logic       take;

  assign collect_slot = batch_read;
  assign head_valid   = (batch_level != 4'd0);
  assign head_stale   = (collect_epoch != epoch);
  assign head_lost    = batch_lost[batch_read];
  assign head_stored  = head_valid && !head_lost;
  assign head_again   = head_valid && !head_stale && (head_lost || (checked && !head_exact));
  assign head_drop    = head_valid && (head_stale || (head_again && (collect_forward || retry_room)));
  assign present      = head_valid && !head_stale && !head_lost && checked && head_exact;
  assign take         = present && (collect_forward ? fwd_ready : upd_ready);
  assign head_done    = head_drop || (take && (3'(lane) == collect_count - 3'd1));
  assign retire       = head_done;
  assign idle         = !head_valid;

  // A batch that fails its bound runs again one level wider, and a lost batch at its own
  // level. Forward results must stay in index order, so every later forward batch is dropped
  // and fetched again; a backward batch is only fetched again, because accumulation does not
  // depend on order.
  assign rewind       = head_again && collect_forward;
  assign retry        = head_again && !collect_forward && retry_room;
  assign rewind_base  = collect_base;
  assign rewind_count = collect_count;
  assign rewind_level = head_lost ? collect_level : (collect_short ? LEVEL_SCAN : collect_level + 2'd1);

  // A batch that goes on to a scan from the block or ring level, and one that ends exact at
  // either, for the scheduler's choice of a scan for the rest of the search
  assign escalate     = (rewind || retry) && !head_lost && (collect_level != LEVEL_SCAN)
                        && (rewind_level == LEVEL_SCAN);
  assign settle       = take && (3'(lane) == collect_count - 3'd1) && (collect_level != LEVEL_SCAN);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      batch_write <= '0;
      batch_read  <= '0;
      batch_level <= '0;
      entry_write <= '0;
      entry_read  <= '0;
      entry_level <= '0;
      lane        <= '0;
    end else begin
      if (lane_valid) begin
        batch_write <= batch_write + 3'd1;
      end
      if (lane_valid && !head_done) begin
        batch_level <= batch_level + 4'd1;
      end else if (head_done && !lane_valid) begin
        batch_level <= batch_level - 4'd1;
      end

      if (lane_valid && entry_room) begin
        entry_write <= (entry_write == ENTRY_BITS'(ENTRIES - 1)) ? '0 : entry_write + 1'b1;
      end
      if (head_done && head_stored) begin
        entry_read <= (entry_read == ENTRY_BITS'(ENTRIES - 1)) ? '0 : entry_read + 1'b1;
      end
      entry_level <= entry_level + (ENTRY_BITS + 1)'(lane_valid && entry_room)
                                 - (ENTRY_BITS + 1)'(head_done && head_stored);

      if (head_done) begin
        batch_read <= batch_read + 3'd1;
        lane       <= '0;
      end else if (take) begin
        lane       <= lane + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Result ports, straight from the head entry
  // ----------------------------------------------------------------------

  assign upd_valid  = present && !collect_forward;
  assign upd_index  = entry_index[entry_read][lane];
  assign upd_color  = collect_color[lane];

  assign fwd_valid  = present && collect_forward;
  assign fwd_coords = collect_coords[lane];
  assign fwd_index  = 9'(collect_base + 11'(lane));
  assign fwd_count  = (tile_originals > 12'd3) ? 2'd3 : tile_originals[1:0];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      fwd_dist[22*k +: 22]  = {5'd0, entry_far[entry_read][lane][k], entry_distance[entry_read][lane][k]};
      fwd_color[24*k +: 24] = entry_color[entry_read][lane][k];
    end
  end

endmodule
