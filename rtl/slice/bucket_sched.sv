// ----------------------------------------------------------------------
// bucket_sched.sv        Bucket table, tile phases and query batches
// ----------------------------------------------------------------------
module bucket_sched #(
  parameter int LANES = 3
) (
  input  logic           clk,
  input  logic           rst_n,

  // Tile
  input  logic           tile_start,
  input  logic           load_done,
  input  logic [9:0]     tile_reconstructed,
  input  logic [11:0]    tile_originals,
  input  logic [2:0]     tile_cell_shift,
  input  logic           tile_unsorted,
  output logic           tile_end,

  // Cell runs
  output logic           run_room,
  input  logic [1:0]     run_valid,
  input  logic           run_original,
  input  logic           run_end   [2],
  input  logic [23:0]    run_cell  [2],
  input  logic [11:0]    run_start [2],

  // Query fetch
  output logic           cmd_fetch,
  output logic           cmd_forward,
  output logic           cmd_step,
  output logic [2:0]     cmd_slot,
  output logic [10:0]    cmd_base,
  output logic [2:0]     cmd_count,
  output logic [1:0]     cmd_level,
  output logic           cmd_epoch,

  // Batch queries for lookups
  output logic [2:0]     issue_slot,
  input  logic [29:0]    issue_coords[4],
  input  logic [2:0]     issue_count,
  input  logic [1:0]     issue_level,

  // Candidate ranges
  output logic           range_valid,
  output logic           range_end,
  output logic           range_last,
  output logic           range_packed,
  output logic [10:0]    range_start,
  output logic [11:0]    range_count,
  output logic [2:0]     range_low  [4],
  output logic [3:0]     range_mask,
  output logic [2:0]     range_slot,
  output logic           range_forward,
  input  logic           range_ready,
  output logic           entry_free,
  output logic [2:0]     merge_slot,
  input  logic [1:0]     merge_level,

  // Results
  input  logic           clear_busy,
  input  logic           upd_idle,
  input  logic           retire,
  input  logic           rewind,
  input  logic           retry,
  input  logic           escalate,
  input  logic           settle,
  output logic           retry_room,
  input  logic [10:0]    rewind_base,
  input  logic [2:0]     rewind_count,
  input  logic [1:0]     rewind_level,
  input  logic           collect_idle,
  input  logic [2:0]     collect_slot,
  output logic           collect_short,
  output logic           epoch,
  output logic           status_valid,
  input  logic           status_ready
);

  localparam int          SLOTS       = 8;
  localparam logic [1:0]  LEVEL_BLOCK = 2'd0;
  localparam logic [1:0]  LEVEL_RING  = 2'd1;
  localparam logic [1:0]  LEVEL_SCAN  = 2'd2;

  localparam logic [2:0]  KIND_CELL   = 3'd0;
  localparam logic [2:0]  KIND_END    = 3'd1;
  localparam logic [2:0]  KIND_RANGE  = 3'd2;
  localparam logic [2:0]  KIND_INSERT = 3'd3;
  localparam logic [2:0]  KIND_MERGE  = 3'd4;

  // Groups of a box with one to four groups an axis, by the three counts less one
  localparam logic [6:0]  BOX_GROUPS [64] = '{
    7'd1,  7'd2,  7'd3,  7'd4,  7'd2,  7'd4,  7'd6,  7'd8,
    7'd3,  7'd6,  7'd9,  7'd12, 7'd4,  7'd8,  7'd12, 7'd16,
    7'd2,  7'd4,  7'd6,  7'd8,  7'd4,  7'd8,  7'd12, 7'd16,
    7'd6,  7'd12, 7'd18, 7'd24, 7'd8,  7'd16, 7'd24, 7'd32,
    7'd3,  7'd6,  7'd9,  7'd12, 7'd6,  7'd12, 7'd18, 7'd24,
    7'd9,  7'd18, 7'd27, 7'd36, 7'd12, 7'd24, 7'd36, 7'd48,
    7'd4,  7'd8,  7'd12, 7'd16, 7'd8,  7'd16, 7'd24, 7'd32,
    7'd12, 7'd24, 7'd36, 7'd48, 7'd16, 7'd32, 7'd48, 7'd64
  };

  // ----------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_BACKWARD,
    PHASE_FORWARD,
    PHASE_STATUS
  } phase_t;

  phase_t      phase;
  logic        searching;
  logic        forward;
  logic [11:0] query_next;
  logic [11:0] query_total;
  logic [3:0]  outstanding;
  logic        drained;
  logic        issued;
  logic        table_failed;
  logic        build_idle;
  logic        bank_idle[4];
  logic        bank_full[4];
  logic        bank_inserted[4];
  logic        bank_joined[4];
  logic        bank_alone[4];
  logic        count_overflow;
  logic        again_valid[2];
  logic [10:0] again_base [2];
  logic [2:0]  again_count[2];
  logic [1:0]  again_level[2];
  logic        fetch_again;

  assign searching = (phase == PHASE_BACKWARD) || (phase == PHASE_FORWARD);
  assign forward   = (phase == PHASE_FORWARD);

  // Length of the candidate list of the search: originals forward, reconstructed points backward
  logic [11:0] scan_count;

  assign scan_count = forward ? tile_originals : 12'(tile_reconstructed);

  assign drained   = (outstanding == 4'd0) && collect_idle;
  assign issued    = (query_next >= query_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (tile_start) begin
            phase <= PHASE_LOAD;
          end
        end
        PHASE_LOAD: begin
          if (load_done && build_idle && !clear_busy) begin
            phase <= PHASE_BACKWARD;
          end
        end
        PHASE_BACKWARD: begin
          if (issued && drained && upd_idle && !again_valid[0]) begin
            phase <= PHASE_FORWARD;
          end
        end
        PHASE_FORWARD: begin
          if (issued && drained) begin
            phase <= PHASE_STATUS;
          end
        end
        default: begin
          if (status_ready) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign status_valid = (phase == PHASE_STATUS);
  assign tile_end     = status_valid && status_ready;

  // ----------------------------------------------------------------------
  // Table build from cell runs
  // ----------------------------------------------------------------------

  // A run is complete when the next record of its list comes; its count is the difference of starts
  logic        pending_valid;
  logic        pending_original;
  logic [23:0] pending_cell;
  logic [10:0] pending_start;
  logic        job_valid   [2];
  logic        job_original[2];
  logic [23:0] job_cell    [2];
  logic [10:0] job_start   [2];
  logic [11:0] job_count   [2];
  logic        job_overflow[2];

  always_comb begin
    job_valid[0]    = run_valid[0] && pending_valid;
    job_original[0] = pending_original;
    job_cell[0]     = pending_cell;
    job_start[0]    = pending_start;
    job_count[0]    = run_start[0] - 12'(pending_start);
    job_valid[1]    = run_valid[1] && !run_end[0];
    job_original[1] = run_original;
    job_cell[1]     = run_cell[0];
    job_start[1]    = 11'(run_start[0]);
    job_count[1]    = run_start[1] - run_start[0];
    for (int j = 0; j < 2; j++) begin
      job_overflow[j] = job_original[j] ? job_count[j][11] : (job_count[j] > 12'd511);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      pending_valid <= 1'b0;
    end else if (run_valid[1]) begin
      pending_valid <= !run_end[1];
    end else if (run_valid[0]) begin
      pending_valid <= !run_end[0];
    end
  end

  always_ff @(posedge clk) begin
    if (run_valid[1]) begin
      pending_original <= run_original;
      pending_cell     <= run_cell[1];
      pending_start    <= 11'(run_start[1]);
    end else if (run_valid[0]) begin
      pending_original <= run_original;
      pending_cell     <= run_cell[0];
      pending_start    <= 11'(run_start[0]);
    end
  end

  // The table is used only if every cell found room and the lists were in Morton order
  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      count_overflow <= 1'b0;
    end else if (job_valid[0] && job_overflow[0]) begin
      count_overflow <= 1'b1;
    end else if (job_valid[1] && job_overflow[1]) begin
      count_overflow <= 1'b1;
    end
  end

  assign table_failed = count_overflow || tile_unsorted
                        || bank_full[0] || bank_full[1] || bank_full[2] || bank_full[3];

  // A table is sparse when fewer than one in sixteen of the cells of either list also hold
  // points of the other list, since a search then fails at the block and ring levels and
  // widens to a scan. Each count is the list's cells less sixteen times the shared cells.
  // It stops at minus the most cells a list can have, which cannot change the sign at the end.
  logic signed [12:0] sparse_originals;
  logic signed [10:0] sparse_reconstructed;
  logic               sparse_table;

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      sparse_originals     <= '0;
      sparse_reconstructed <= '0;
    end else begin
      logic signed [14:0] originals_next;
      logic signed [12:0] reconstructed_next;
      originals_next     = 15'(sparse_originals);
      reconstructed_next = 13'(sparse_reconstructed);
      for (int b = 0; b < 4; b++) begin
        originals_next     = originals_next + (bank_alone[b] ? 15'sd1 : 15'sd0)
                             - (bank_joined[b] ? 15'sd15 : 15'sd0);
        reconstructed_next = reconstructed_next + (bank_inserted[b] ? 13'sd1 : 13'sd0)
                             - (bank_joined[b] ? 13'sd16 : 13'sd0);
      end
      sparse_originals     <= (originals_next < -15'sd2048) ? -13'sd2048 : 13'(originals_next);
      sparse_reconstructed <= (reconstructed_next < -13'sd512) ? -11'sd512 : 11'(reconstructed_next);
    end
  end

  assign sparse_table = (sparse_originals > 13'sd0) && (sparse_reconstructed > 11'sd0);

  logic [1:0]  job_bank[2];
  logic [23:0] job_tag [2];

  for (genvar j = 0; j < 2; j++) begin : g_job_hash
    cell_hash u_hash (
      .cell_x (job_cell[j][7:0]),
      .cell_y (job_cell[j][15:8]),
      .cell_z (job_cell[j][23:16]),
      .bank   (job_bank[j]),
      .home   (),
      .tag    (job_tag[j])
    );
  end

  // ----------------------------------------------------------------------
  // Query fetch
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_UPPER,
    FETCH_WAIT
  } fetch_t;

  fetch_t      fetch_state;
  logic        fetch_start;
  logic [2:0]  fetch_slot;
  logic [2:0]  fetch_count;
  logic [1:0]  fetch_level;
  logic [11:0] queries_left;
  logic        retry_pending;
  logic [10:0] retry_base;
  logic [1:0]  retry_level;
  logic [3:0]  slot_ready;
  logic        issue_done;

  // Backward batches that failed their bound, fetched again ahead of new ones

  assign retry_room  = !again_valid[1];
  assign fetch_again = again_valid[0];

  assign queries_left = query_total - query_next;
  assign fetch_start  = searching && !rewind && (fetch_state == FETCH_IDLE)
                        && (!issued || fetch_again) && (outstanding < 4'(SLOTS));
  assign fetch_count  = (queries_left < 12'(LANES)) ? 3'(queries_left) : 3'(LANES);

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      again_valid[0] <= 1'b0;
      again_valid[1] <= 1'b0;
    end else begin
      if (fetch_start && fetch_again) begin
        again_valid[0] <= again_valid[1] || retry;
        again_valid[1] <= again_valid[1] && retry;
        again_base[0]  <= again_valid[1] ? again_base[1] : rewind_base;
        again_count[0] <= again_valid[1] ? again_count[1] : rewind_count;
        again_level[0] <= again_valid[1] ? again_level[1] : rewind_level;
        again_base[1]  <= rewind_base;
        again_count[1] <= rewind_count;
        again_level[1] <= rewind_level;
      end else if (retry) begin
        again_valid[0] <= 1'b1;
        again_valid[1] <= again_valid[0];
        if (again_valid[0]) begin
          again_base[1]  <= rewind_base;
          again_count[1] <= rewind_count;
          again_level[1] <= rewind_level;
        end else begin
          again_base[0]  <= rewind_base;
          again_count[0] <= rewind_count;
          again_level[0] <= rewind_level;
        end
      end
    end
  end

  // A search runs every batch as a scan when the table is unusable or sparse, when its
  // candidate list holds at most 128 points, so that a scan takes at most 32 cycles, or once
  // the tile's
  // batches have gone on to a scan three times more often than they ended exact at the block
  // or ring level. The count starts with the tile, runs on from the backward search into the
  // forward search, and stays at three once there.
  logic [1:0]  scan_votes;
  logic        scan_all;
  logic        short_list;

  assign scan_all   = (scan_votes == 2'd3);
  assign short_list = (scan_count <= 12'd128);

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      scan_votes <= '0;
    end else if (escalate && !scan_all) begin
      scan_votes <= scan_votes + 2'd1;
    end else if (settle && !scan_all && (scan_votes != 2'd0)) begin
      scan_votes <= scan_votes - 2'd1;
    end
  end

  // A failed batch runs again at the next ring, or as a scan once the ring has failed
  always_comb begin
    fetch_level = (table_failed || sparse_table || short_list || scan_all) ? LEVEL_SCAN
                  : (forward ? LEVEL_RING : LEVEL_BLOCK);
    if (retry_pending && (11'(query_next) == retry_base)) begin
      fetch_level = retry_level;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_start) begin
            fetch_state <= forward ? FETCH_UPPER : FETCH_WAIT;
          end
        end
        FETCH_UPPER: begin
          fetch_state <= FETCH_WAIT;
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      query_next    <= '0;
      query_total   <= '0;
      retry_pending <= 1'b0;
      epoch         <= 1'b0;
      fetch_slot    <= '0;
    end else if ((phase == PHASE_LOAD) && load_done && build_idle && !clear_busy) begin
      query_next    <= '0;
      query_total   <= (tile_reconstructed == 10'd0) ? 12'd0 : tile_originals;
    end else if ((phase == PHASE_BACKWARD) && issued && drained && upd_idle && !again_valid[0]) begin
      query_next    <= '0;
      query_total   <= 12'(tile_reconstructed);
    end else if (rewind) begin
      query_next    <= 12'(rewind_base);
      retry_pending <= 1'b1;
      retry_base    <= rewind_base;
      retry_level   <= rewind_level;
      epoch         <= !epoch;
    end else if (fetch_start && fetch_again) begin
      fetch_slot    <= fetch_slot + 3'd1;
    end else if (fetch_start) begin
      query_next    <= query_next + 12'(fetch_count);
      fetch_slot    <= fetch_slot + 3'd1;
      if (retry_pending && (11'(query_next) == retry_base)) begin
        retry_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_fetch <= 1'b0;
    end else begin
      cmd_fetch <= fetch_start || (fetch_state == FETCH_UPPER);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      cmd_forward <= forward;
      cmd_step    <= 1'b0;
      cmd_slot    <= fetch_slot;
      cmd_base    <= fetch_again ? again_base[0] : query_next[10:0];
      cmd_count   <= fetch_again ? again_count[0] : fetch_count;
      cmd_level   <= fetch_again ? again_level[0] : fetch_level;
      cmd_epoch   <= epoch;
    end else if (fetch_state == FETCH_UPPER) begin
      cmd_step    <= 1'b1;
    end
  end

  // Batches in flight, from fetch to retire
  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      outstanding <= '0;
    end else if (fetch_start && !retire) begin
      outstanding <= outstanding + 4'd1;
    end else if (retire && !fetch_start) begin
      outstanding <= outstanding - 4'd1;
    end
  end

  // A fetched batch can be issued once its queries are in the batch queue
  logic fetch_landed;
  logic landed_delay;

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      landed_delay <= 1'b0;
      fetch_landed <= 1'b0;
    end else begin
      landed_delay <= (fetch_state == FETCH_WAIT);
      fetch_landed <= landed_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      slot_ready <= '0;
    end else if (fetch_landed && !issue_done) begin
      slot_ready <= slot_ready + 4'd1;
    end else if (issue_done && !fetch_landed) begin
      slot_ready <= slot_ready - 4'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Lookup issue: one 2x2x2 group of cells a cycle
  // ----------------------------------------------------------------------

  // Blocks, then the box, then its size against the blocks one by one, then each group's cells
  // are registered before the cells are hashed and pushed, so that no step of the issue takes
  // more than one cycle
  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_BLOCKS,
    ISSUE_PLAN,
    ISSUE_SIZE,
    ISSUE_CELLS,
    ISSUE_DRAIN,
    ISSUE_END
  } issue_t;

  issue_t     issue_state;
  logic       issue_box;
  logic [1:0] issue_lane;
  logic [1:0] group_step[3];
  logic       banks_room;
  logic       bank_room[4];
  logic [7:0] block_low   [4][3];
  logic [7:0] block_high  [4][3];
  logic [7:0] block_low_q [4][3];
  logic [7:0] block_high_q[4][3];
  logic [7:0] lane_low_q  [LANES][3];
  logic [7:0] lane_high_q [LANES][3];
  logic       lane_used   [4];
  logic [7:0] box_low     [3];
  logic [7:0] box_high    [3];
  logic [7:0] box_low_q   [3];
  logic [7:0] box_high_q  [3];
  logic       box_cheaper;
  logic [7:0] region_low  [3];
  logic [7:0] region_high [3];
  logic [1:0] region_last [3];
  logic       last_lane;
  logic       merge_cut;

  assign banks_room = bank_room[0] && bank_room[1] && bank_room[2] && bank_room[3];

  // Blocks are registered for the lanes that exist; the others read as unused
  for (genvar i = 0; i < 4; i++) begin : g_block
    if (i < LANES) begin : g_lane
      query_block u_block (
        .coords     (issue_coords[i]),
        .cell_shift (tile_cell_shift),
        .centred    (issue_level == LEVEL_RING),
        .low        (block_low[i]),
        .high       (block_high[i])
      );

      always_ff @(posedge clk) begin
        if (issue_state == ISSUE_BLOCKS) begin
          lane_low_q[i]  <= block_low[i];
          lane_high_q[i] <= block_high[i];
        end
      end

      assign block_low_q[i]  = lane_low_q[i];
      assign block_high_q[i] = lane_high_q[i];
    end else begin : g_absent
      assign block_low[i]    = '{default: '0};
      assign block_high[i]   = '{default: '0};
      assign block_low_q[i]  = '{default: '0};
      assign block_high_q[i] = '{default: '0};
    end
  end

  // Bounding box of the batch's blocks as a tree of pairs, and its groups of two cells an axis
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_used[i] = (i < LANES) && (3'(i) < issue_count);
    end
    for (int axis = 0; axis < 3; axis++) begin
      logic [7:0] low_pair [2];
      logic [7:0] high_pair[2];
      for (int pair = 0; pair < 2; pair++) begin
        low_pair[pair]  = block_low_q[2*pair][axis];
        high_pair[pair] = block_high_q[2*pair][axis];
        if (lane_used[2*pair+1] && (block_low_q[2*pair+1][axis] < block_low_q[2*pair][axis])) begin
          low_pair[pair] = block_low_q[2*pair+1][axis];
        end
        if (lane_used[2*pair+1] && (block_high_q[2*pair+1][axis] > block_high_q[2*pair][axis])) begin
          high_pair[pair] = block_high_q[2*pair+1][axis];
        end
      end
      box_low[axis]  = (lane_used[2] && (low_pair[1] < low_pair[0])) ? low_pair[1] : low_pair[0];
      box_high[axis] = (lane_used[2] && (high_pair[1] > high_pair[0])) ? high_pair[1] : high_pair[0];
    end
  end

  // The box is walked once when that takes fewer groups than the blocks one by one. An axis
  // spans at most seven cells when the upper five bits of its ends agree, or differ by one
  // with a borrow from the lower three, and those three give its count of groups less one.
  // The size test is then a table of the three counts and the lanes' total.
  always_comb begin
    logic [3:0] low_part  [3];
    logic [2:0] span_part [3];
    logic       box_narrow;
    logic [1:0] box_extra [3];
    logic [5:0] lanes_size;
    box_narrow = 1'b1;
    for (int axis = 0; axis < 3; axis++) begin
      low_part[axis]  = {1'b0, box_high_q[axis][2:0]} - {1'b0, box_low_q[axis][2:0]};
      span_part[axis] = box_high_q[axis][2:0] - box_low_q[axis][2:0];
      box_extra[axis] = span_part[axis][2:1];
      if (!((box_high_q[axis][7:3] == box_low_q[axis][7:3])
            || (low_part[axis][3] && (box_high_q[axis][7:3] == box_low_q[axis][7:3] + 5'd1)))) begin
        box_narrow = 1'b0;
      end
    end
    lanes_size  = 6'(issue_count) * ((issue_level == LEVEL_RING) ? 6'd8 : 6'd1);
    box_cheaper = box_narrow && (BOX_GROUPS[{box_extra[2], box_extra[1], box_extra[0]}] <= 7'(lanes_size));
  end

  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_PLAN) begin
      box_low_q  <= box_low;
      box_high_q <= box_high;
    end
    if (issue_state == ISSUE_SIZE) begin
      issue_box  <= box_cheaper;
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      region_low[axis]  = issue_box ? box_low_q[axis] : block_low_q[issue_lane][axis];
      region_high[axis] = issue_box ? box_high_q[axis] : block_high_q[issue_lane][axis];
      region_last[axis] = 2'((region_high[axis] - region_low[axis]) >> 1);
    end
  end

  assign last_lane = issue_box || (3'(issue_lane) + 3'd1 >= issue_count);

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      issue_state <= ISSUE_IDLE;
      issue_slot  <= '0;
      issue_lane  <= '0;
      for (int axis = 0; axis < 3; axis++) begin
        group_step[axis] <= '0;
      end
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          issue_lane <= '0;
          for (int axis = 0; axis < 3; axis++) begin
            group_step[axis] <= '0;
          end
          if (slot_ready != 4'd0) begin
            issue_state <= ISSUE_BLOCKS;
          end
        end
        ISSUE_BLOCKS: begin
          issue_state <= (issue_level == LEVEL_SCAN) ? ISSUE_END : ISSUE_PLAN;
        end
        ISSUE_PLAN: begin
          issue_state <= ISSUE_SIZE;
        end
        ISSUE_SIZE: begin
          issue_state <= ISSUE_CELLS;
        end
        ISSUE_CELLS: begin
          if (banks_room) begin
            if (group_step[0] != region_last[0]) begin
              group_step[0] <= group_step[0] + 2'd1;
            end else if (group_step[1] != region_last[1]) begin
              group_step[0] <= '0;
              group_step[1] <= group_step[1] + 2'd1;
            end else if (group_step[2] != region_last[2]) begin
              group_step[0] <= '0;
              group_step[1] <= '0;
              group_step[2] <= group_step[2] + 2'd1;
            end else begin
              for (int axis = 0; axis < 3; axis++) begin
                group_step[axis] <= '0;
              end
              issue_lane <= issue_lane + 2'd1;
              if (last_lane) begin
                issue_state <= ISSUE_DRAIN;
              end
            end
          end
        end
        ISSUE_DRAIN: begin
          issue_state <= ISSUE_END;
        end
        default: begin
          // The next batch's blocks follow at once when its queries are in
          if (banks_room) begin
            issue_state <= (slot_ready > 4'd1) ? ISSUE_BLOCKS : ISSUE_IDLE;
            issue_slot  <= issue_slot + 3'd1;
            issue_lane  <= '0;
            for (int axis = 0; axis < 3; axis++) begin
              group_step[axis] <= '0;
            end
          end
        end
      endcase

      // A batch that the merge cuts while its cells are still being issued ends at once
      if (merge_cut && (issue_slot == merge_slot)
          && ((issue_state == ISSUE_PLAN) || (issue_state == ISSUE_SIZE) || (issue_state == ISSUE_CELLS))) begin
        issue_state <= ISSUE_DRAIN;
      end
    end
  end

  assign issue_done = (issue_state == ISSUE_END) && banks_room;

  // Cells of the group that some query searches, each cell once a batch. The group's lowest
  // cell and its region's high corner are kept in registers, so that the tests below compare
  // registers with the blocks and need no sum. The first block is loaded while the box plan
  // is made, a box walk's first group takes the box instead, and the next lane's block is
  // loaded as a lane ends.
  logic        walk_box;
  logic [7:0]  walk_cell  [3];
  logic [7:0]  walk_high  [3];
  logic [7:0]  walk_base  [3];
  logic [7:0]  walk_limit [3];
  logic        odd_inside [3];
  logic        even_in    [4][3];
  logic        odd_in     [4][3];
  logic        next_valid [8];
  logic        in_block   [8][4];
  logic [7:0]  group_cell [8][3];
  logic        group_valid[8];
  logic [1:0]  group_bank [8];
  logic [23:0] group_tag  [8];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (walk_box) begin
        walk_base[axis]  = box_low_q[axis];
        walk_limit[axis] = box_high_q[axis];
      end else begin
        walk_base[axis]  = walk_cell[axis];
        walk_limit[axis] = walk_high[axis];
      end
      odd_inside[axis] = (walk_base[axis] != walk_limit[axis]);
      for (int j = 0; j < 4; j++) begin
        even_in[j][axis] = (walk_base[axis] >= block_low_q[j][axis]) && (walk_base[axis] <= block_high_q[j][axis]);
        odd_in[j][axis]  = (9'(walk_base[axis]) + 9'd1 >= 9'(block_low_q[j][axis]))
                           && (walk_base[axis] < block_high_q[j][axis]);
      end
    end

    for (int c = 0; c < 8; c++) begin
      next_valid[c] = (issue_state == ISSUE_CELLS) && banks_room;
      for (int axis = 0; axis < 3; axis++) begin
        if (((c >> axis) & 1) == 1 && !odd_inside[axis]) begin
          next_valid[c] = 1'b0;
        end
      end
      for (int j = 0; j < 4; j++) begin
        in_block[c][j] = lane_used[j];
        for (int axis = 0; axis < 3; axis++) begin
          if (((c >> axis) & 1) == 1 ? !odd_in[j][axis] : !even_in[j][axis]) begin
            in_block[c][j] = 1'b0;
          end
        end
      end
      if (issue_box) begin
        if (!(in_block[c][0] || in_block[c][1] || in_block[c][2] || in_block[c][3])) begin
          next_valid[c] = 1'b0;
        end
      end else begin
        for (int j = 0; j < 4; j++) begin
          if ((2'(j) < issue_lane) && in_block[c][j]) begin
            next_valid[c] = 1'b0;
          end
        end
      end
    end
  end

  // The walk follows the group steps above, axis 0 fastest
  always_ff @(posedge clk) begin
    walk_box <= (issue_state == ISSUE_SIZE) ? box_cheaper : (walk_box && !banks_room);
  end

  always_ff @(posedge clk) begin
    walk_cell <= walk_base;
    walk_high <= walk_limit;
    if (issue_state == ISSUE_SIZE) begin
      for (int axis = 0; axis < 3; axis++) begin
        walk_cell[axis] <= block_low_q[0][axis];
        walk_high[axis] <= block_high_q[0][axis];
      end
    end else if ((issue_state == ISSUE_CELLS) && banks_room) begin
      if (group_step[0] != region_last[0]) begin
        walk_cell[0] <= walk_base[0] + 8'd2;
      end else if (group_step[1] != region_last[1]) begin
        walk_cell[0] <= region_low[0];
        walk_cell[1] <= walk_base[1] + 8'd2;
      end else if (group_step[2] != region_last[2]) begin
        walk_cell[0] <= region_low[0];
        walk_cell[1] <= region_low[1];
        walk_cell[2] <= walk_base[2] + 8'd2;
      end else begin
        for (int axis = 0; axis < 3; axis++) begin
          walk_cell[axis] <= block_low_q[2'(issue_lane + 2'd1)][axis];
          walk_high[axis] <= block_high_q[2'(issue_lane + 2'd1)][axis];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      for (int c = 0; c < 8; c++) begin
        group_valid[c] <= 1'b0;
      end
    end else begin
      group_valid <= next_valid;
    end
  end

  // Only the group's lowest cell is registered; its neighbours are one more on each axis
  logic [7:0] group_base[3];

  always_ff @(posedge clk) begin
    group_base <= walk_base;
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int axis = 0; axis < 3; axis++) begin
        group_cell[c][axis] = group_base[axis] + 8'((c >> axis) & 1);
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_group_hash
    cell_hash u_hash (
      .cell_x (group_cell[c][0]),
      .cell_y (group_cell[c][1]),
      .cell_z (group_cell[c][2]),
      .bank   (group_bank[c]),
      .home   (),
      .tag    (group_tag[c])
    );
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  logic [1:0]  push_valid[4];
  logic [2:0]  push_kind [4][2];
  logic [23:0] push_tag  [4][2];
  logic [10:0] push_start[4][2];
  logic [10:0] push_count[4][2];

  logic        bank_range_valid[4];
  logic        bank_range_end  [4];
  logic [10:0] bank_range_start[4];
  logic [11:0] bank_range_count[4];
  logic        bank_range_small[4];
  logic        bank_range_next [4];
  logic        bank_range_pop  [4];

  // Budget of a batch at the block or ring level, in steps of four cycles: the cycles of a
  // scan of the list, at most 508
  logic [6:0] lookup_budget;

  always_ff @(posedge clk) begin
    lookup_budget <= (scan_count > 12'd2032) ? 7'd127 : 7'((scan_count + 12'd15) >> 4);
  end

  // Two pushes a bank a cycle: build jobs, the cells of a group, or a scan range and the end marker
  logic second;

  always_comb begin
    second = 1'b0;
    for (int b = 0; b < 4; b++) begin
      push_valid[b] = '0;
      for (int p = 0; p < 2; p++) begin
        push_kind[b][p]  = KIND_CELL;
        push_tag[b][p]   = '0;
        push_start[b][p] = '0;
        push_count[b][p] = '0;
      end
    end

    for (int j = 0; j < 2; j++) begin
      if (job_valid[j]) begin
        for (int b = 0; b < 4; b++) begin
          if (job_bank[j] == 2'(b)) begin
            second                = push_valid[b][0];
            push_valid[b][second] = 1'b1;
            push_kind[b][second]  = job_original[j] ? KIND_MERGE : KIND_INSERT;
            push_tag[b][second]   = job_tag[j];
            push_start[b][second] = job_start[j];
            push_count[b][second] = job_count[j][10:0];
          end
        end
      end
    end

    for (int c = 0; c < 8; c++) begin
      if (group_valid[c]) begin
        for (int b = 0; b < 4; b++) begin
          if (group_bank[c] == 2'(b)) begin
            second                = push_valid[b][0];
            push_valid[b][second] = 1'b1;
            push_kind[b][second]  = KIND_CELL;
            push_tag[b][second]   = group_tag[c];
          end
        end
      end
    end

    if ((issue_state == ISSUE_END) && banks_room) begin
      for (int b = 0; b < 4; b++) begin
        push_valid[b][0] = 1'b1;
        push_kind[b][0]  = KIND_END;
      end
      if (issue_level == LEVEL_SCAN) begin
        push_valid[0]    = 2'b11;
        push_kind[0][0]  = KIND_RANGE;
        push_start[0][0] = '0;
        push_kind[0][1]  = KIND_END;
      end
      if ((issue_level == LEVEL_SCAN) && (forward ? (tile_originals == 12'd0)
                                                  : (tile_reconstructed == 10'd0))) begin
        push_valid[0]    = 2'b01;
        push_kind[0][0]  = KIND_END;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bucket_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .clear          (tile_start),
      .search_forward (forward),
      .scan_count     (scan_count),
      .table_unusable (table_failed),
      .push_valid     (push_valid[b]),
      .push_kind      (push_kind[b]),
      .push_tag       (push_tag[b]),
      .push_start     (push_start[b]),
      .push_count     (push_count[b]),
      .push_room      (bank_room[b]),
      .range_valid    (bank_range_valid[b]),
      .range_end      (bank_range_end[b]),
      .range_start    (bank_range_start[b]),
      .range_count    (bank_range_count[b]),
      .range_small    (bank_range_small[b]),
      .range_next_end (bank_range_next[b]),
      .range_pop      (bank_range_pop[b]),
      .idle           (bank_idle[b]),
      .full           (bank_full[b]),
      .cell_inserted  (bank_inserted[b]),
      .cell_joined    (bank_joined[b]),
      .cell_alone     (bank_alone[b]),
      .cut_valid      (merge_cut),
      .cut_slot       (merge_slot)
    );
  end

  // Batches that the merge cut short, until their slot is fetched again
  logic [SLOTS-1:0] slot_short;

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      slot_short <= '0;
    end else begin
      if (fetch_start) begin
        slot_short[fetch_slot] <= 1'b0;
      end
      if (merge_cut) begin
        slot_short[merge_slot] <= 1'b1;
      end
    end
  end

  assign collect_short = slot_short[collect_slot];

  assign run_room   = bank_room[0] && bank_room[1] && bank_room[2] && bank_room[3];
  assign build_idle = bank_idle[0] && bank_idle[1] && bank_idle[2] && bank_idle[3]
                      && (run_valid == 2'b00) && !pending_valid;

  // ----------------------------------------------------------------------
  // Range merge: every bank's ranges of a batch, then the batch's close
  // ----------------------------------------------------------------------

  // Small reconstructed ranges at the bank heads that lie in one store word share a group.
  // A batch closes with its last range when every bank's end marker is in view, and the end
  // markers still queued behind the taken ranges are dropped later.
  logic [3:0]  bank_done;
  logic [3:0]  bank_skip;
  logic        active    [4];
  logic        compact   [4];
  logic [2:0]  small_count[4];
  logic        same_word [4][4];
  logic        fits      [16];
  logic        joins     [4][4];
  logic [4:0]  subset_points[16];
  logic        one_point [4];
  logic        two_points[4];
  logic [1:0]  first_slot[4][4];
  logic        take      [4];
  logic        bank_over [4];
  logic        all_done;
  logic        close_with;
  logic        out_free;
  logic        pick_valid;
  logic [3:0]  pick;
  logic [1:0]  pick_bank;
  logic        pick_compact;
  logic [2:0]  pack_low  [4];
  logic [3:0]  pack_mask;

  assign out_free = !range_valid || range_ready;

  // Batch budget at the block and ring levels. The merge counts the cycles from the issue of
  // its batch's first group to the batch's close, and cuts a batch that uses up the budget or
  // whose next range would stream for longer than the budget left: the batch closes at once,
  // its queued lookups and ranges are dropped, and it runs again as a scan. The count waits
  // while the ranges of an earlier cut are still being dropped and while no result entry is
  // free for a scan, so that a batch pays only for its own work.
  //
  // A scan's last candidate group waits until one of the collector's RESULT_ENTRIES is free
  // for it. Scans of a short list end faster than their results leave, and a lost scan
  // would be fetched again with every later forward batch. A batch at the block or ring
  // level goes on and may still be lost, because waiting there costs more than the rare loss.
  localparam int RESULT_ENTRIES = 2;

  logic [6:0]       budget_left;
  logic [1:0]       budget_step;
  logic [3:0]       results_held;
  logic             credit;
  logic             merge_begun;
  logic             budget_run;
  logic             range_long[4];
  logic             cut_want;
  logic             merge_close;
  logic             batch_cast;

  assign credit      = (results_held < 4'(RESULT_ENTRIES));
  assign entry_free  = credit;
  assign batch_cast  = range_valid && range_ready && (range_end || range_last);

  // The merge's batch has begun its issue when the issue has gone past it or is on it. With
  // eight batches issued ahead of the merge the two slots are equal again and the count
  // waits, which only a loaded slice can meet.
  assign merge_begun = (issue_slot != merge_slot) || (issue_state != ISSUE_IDLE);
  assign budget_run  = merge_begun && (merge_level != LEVEL_SCAN) && (bank_skip == 4'd0)
                       && !(range_valid && !range_ready && !credit);

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      results_held <= '0;
    end else begin
      results_held <= results_held + 4'(batch_cast) - 4'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (merge_close || !merge_begun) begin
      budget_left <= lookup_budget;
      budget_step <= '0;
    end else if (budget_run && (budget_left != 7'd0)) begin
      budget_step <= budget_step + 2'd1;
      if (budget_step == 2'd3) begin
        budget_left <= budget_left - 7'd1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      active[b]      = bank_range_valid[b] && !bank_range_end[b] && !bank_done[b] && !bank_skip[b];
      compact[b]     = !forward && bank_range_small[b];
      small_count[b] = bank_range_count[b][2:0];
      bank_over[b]   = bank_done[b] || (bank_range_valid[b] && bank_range_end[b] && !bank_skip[b]);
      for (int a = 0; a < 4; a++) begin
        same_word[a][b] = (bank_range_start[a][8:3] == bank_range_start[b][8:3]);
      end
    end

    all_done = bank_over[0] && bank_over[1] && bank_over[2] && bank_over[3];

    // First active bank whose work queue holds back the issue, else the first active bank,
    // one-hot, so that the bank with the most work is not the last served
    pick       = '0;
    pick_valid = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (active[b] && !bank_room[b] && !pick_valid) begin
        pick[b]    = 1'b1;
        pick_valid = 1'b1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (active[b] && !pick_valid) begin
        pick[b]    = 1'b1;
        pick_valid = 1'b1;
      end
    end
    pick_bank    = {pick[3] || pick[2], pick[3] || pick[1]};
    pick_compact = compact[pick_bank];

    for (int b = 0; b < 4; b++) begin
      range_long[b] = (bank_range_count[b] > {1'b0, budget_left, 4'd0});
    end

    // Points and fit of the ranges of each set of banks, from the head registers alone, so
    // that the joins below only choose among ready answers. A small range holds one to four
    // points, so a set fits the group's four slots as the cases below show.
    for (int subset = 0; subset < 16; subset++) begin
      subset_points[subset] = '0;
      for (int b = 0; b < 4; b++) begin
        if (subset[b]) begin
          subset_points[subset] = subset_points[subset] + 5'(small_count[b]);
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      one_point[b]  = (small_count[b] == 3'd1);
      two_points[b] = (small_count[b] <= 3'd2);
    end
    for (int subset = 0; subset < 16; subset++) begin
      case ($countones(4'(subset)))
        0, 1: begin
          fits[subset] = 1'b1;
        end
        2: begin
          fits[subset] = 1'b0;
          for (int a = 0; a < 4; a++) begin
            for (int b = a + 1; b < 4; b++) begin
              if (subset[a] && subset[b]) begin
                fits[subset] = (one_point[a] && (small_count[b] != 3'd4))
                               || ((small_count[a] == 3'd2) && two_points[b])
                               || ((small_count[a] == 3'd3) && one_point[b]);
              end
            end
          end
        end
        3: begin
          fits[subset] = 1'b1;
          for (int b = 0; b < 4; b++) begin
            if (subset[b] && !two_points[b]) begin
              fits[subset] = 1'b0;
            end
          end
          for (int a = 0; a < 4; a++) begin
            for (int b = a + 1; b < 4; b++) begin
              if (subset[a] && subset[b] && !one_point[a] && !one_point[b]) begin
                fits[subset] = 1'b0;
              end
            end
          end
        end
        default: begin
          fits[subset] = one_point[0] && one_point[1] && one_point[2] && one_point[3];
        end
      endcase
    end

    // For every bank that might be picked, the later banks whose ranges join it, and the
    // first slot that each taken range fills
    for (int p = 0; p < 4; p++) begin
      logic [3:0] members;
      members = 4'(1 << p);
      for (int b = 0; b < 4; b++) begin
        joins[p][b]      = (b == p);
        first_slot[p][b] = '0;
      end
      for (int b = p + 1; b < 4; b++) begin
        if (compact[p] && active[b] && compact[b] && same_word[p][b] && fits[members | 4'(1 << b)]) begin
          joins[p][b]      = 1'b1;
          first_slot[p][b] = 2'(subset_points[members]);
          members          = members | 4'(1 << b);
        end
      end
    end

    for (int b = 0; b < 4; b++) begin
      take[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (pick[p] && joins[p][b]) begin
          take[b] = 1'b1;
        end
      end
    end

    // Slots of a packed group hold points of the picked range's word, so only their low three
    // bits are passed, formed for each first slot that a range could fill
    pack_mask = '0;
    for (int k = 0; k < 4; k++) begin
      pack_low[k] = bank_range_start[pick_bank][2:0] + 3'(k);
      if (3'(k) < small_count[pick_bank]) begin
        pack_mask[k] = 1'b1;
      end
    end
    for (int b = 1; b < 4; b++) begin
      for (int first = 1; first < 4; first++) begin
        for (int k = first; k < 4; k++) begin
          if (take[b] && !pick[b] && (first_slot[pick_bank][b] == 2'(first))
              && (3'(k - first) < small_count[b])) begin
            pack_low[k]  = bank_range_start[b][2:0] + 3'(k - first);
            pack_mask[k]  = 1'b1;
          end
        end
      end
    end

    // Every bank has either taken its last range of the batch or shown its end marker
    close_with = pick_valid;
    for (int b = 0; b < 4; b++) begin
      if (take[b] ? !bank_range_next[b] : !bank_over[b]) begin
        close_with = 1'b0;
      end
    end

    // A spent budget cuts the batch unless it closes now, and a long range cuts it in any case
    cut_want = budget_run
               && ((pick_valid && range_long[pick_bank])
                   || ((budget_left == 7'd0) && !close_with && !(all_done && !pick_valid)));

    for (int b = 0; b < 4; b++) begin
      bank_range_pop[b] = 1'b0;
      if (bank_range_valid[b] && bank_range_end[b] && (bank_skip[b] || !bank_done[b])) begin
        bank_range_pop[b] = 1'b1;
      end
      if (bank_range_valid[b] && bank_skip[b]) begin
        bank_range_pop[b] = 1'b1;
      end
      if (out_free && take[b] && !cut_want) begin
        bank_range_pop[b] = 1'b1;
      end
    end
  end

  assign merge_cut   = out_free && cut_want;
  assign merge_close = merge_cut || (out_free && !cut_want && ((all_done && !pick_valid) || close_with));

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      bank_done  <= '0;
      bank_skip  <= '0;
      merge_slot <= '0;
    end else if (merge_close) begin
      bank_done  <= '0;
      merge_slot <= merge_slot + 3'd1;
      for (int b = 0; b < 4; b++) begin
        if (merge_cut) begin
          bank_skip[b] <= !(bank_done[b] || (bank_range_valid[b] && bank_range_end[b]));
        end else begin
          bank_skip[b] <= take[b] || (bank_skip[b] && !(bank_range_valid[b] && bank_range_end[b]));
        end
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_range_valid[b] && bank_range_end[b] && !bank_skip[b] && !bank_done[b]) begin
          bank_done[b] <= 1'b1;
        end
        if (bank_range_valid[b] && bank_range_end[b] && bank_skip[b]) begin
          bank_skip[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      range_valid <= 1'b0;
    end else if (out_free) begin
      range_valid <= merge_cut || pick_valid || all_done;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      range_end     <= merge_cut || !pick_valid;
      range_last    <= close_with && !cut_want;
      range_packed  <= pick_compact;
      range_start   <= bank_range_start[pick_bank];
      range_count   <= bank_range_count[pick_bank];
      range_low     <= pack_low;
      range_mask    <= pack_mask;
      range_slot    <= merge_slot;
      range_forward <= forward;
    end
  end

endmodule
