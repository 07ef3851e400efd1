// ----------------------------------------------------------------------
// cand_store.sv          Point stores, tile load and candidate broadcast
// ----------------------------------------------------------------------
module cand_store #(
  parameter int LANES = 3
) (
  input  logic           clk,
  input  logic           rst_n,

  // Load words
  input  logic           load_valid,
  input  logic           load_last,
  input  logic [127:0]   load_data,
  output logic           load_pop,

  // Tile
  output logic           tile_start,
  output logic           load_done,
  input  logic           tile_end,
  output logic [9:0]     tile_reconstructed,
  output logic [11:0]    tile_originals,
  output logic [2:0]     tile_cell_shift,
  output logic           tile_weight_mode,
  output logic [7:0]     tile_forward_weight,
  output logic [7:0]     tile_backward_weight,
  output logic [15:0]    tile_sequence,
  output logic           tile_unsorted,

  // Cell runs for the bucket table, in list order
  input  logic           run_room,
  output logic [1:0]     run_valid,
  output logic           run_original,
  output logic           run_end   [2],
  output logic [23:0]    run_cell  [2],
  output logic [11:0]    run_start [2],

  // Query fetch into the batch queue
  input  logic           cmd_fetch,
  input  logic           cmd_forward,
  input  logic           cmd_step,
  input  logic [2:0]     cmd_slot,
  input  logic [10:0]    cmd_base,
  input  logic [2:0]     cmd_count,
  input  logic [1:0]     cmd_level,
  input  logic           cmd_epoch,

  // Batch queue reads
  input  logic [2:0]     issue_slot,
  output logic [29:0]    issue_coords[4],
  output logic [2:0]     issue_count,
  output logic [1:0]     issue_level,
  input  logic [2:0]     merge_slot,
  output logic [1:0]     merge_level,
  input  logic [2:0]     collect_slot,
  output logic [29:0]    collect_coords[4],
  output logic [23:0]    collect_color [4],
  output logic [10:0]    collect_base,
  output logic [2:0]     collect_count,
  output logic [1:0]     collect_level,
  output logic           collect_epoch,
  output logic           collect_forward,

  // Candidate ranges of each batch, closed by an end marker
  input  logic           range_valid,
  input  logic           range_end,
  input  logic           range_last,
  input  logic           range_packed,
  input  logic [10:0]    range_start,
  input  logic [11:0]    range_count,
  input  logic [2:0]     range_low  [4],
  input  logic [3:0]     range_mask,
  input  logic [2:0]     range_slot,
  input  logic           range_forward,
  output logic           range_ready,
  input  logic           entry_free,

  // Broadcast to the lanes
  output logic [29:0]    cast_coords[4],
  output logic [29:0]    cast_query [LANES],

  // Candidate flags and indexes three cycles behind the broadcast, indexes again four
  // cycles behind, and colors five
  output logic           late_valid,
  output logic           late_first,
  output logic           late_last,
  output logic [3:0]     late_mask,
  output logic [10:0]    late_index[4],
  output logic [10:0]    sort_index[4],
  output logic [23:0]    pick_color[4]
);

  // ----------------------------------------------------------------------
  // Load sequence
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    LOAD_HEADER,
    LOAD_RECONSTRUCTED,
    LOAD_RECONSTRUCTED_END,
    LOAD_ORIGINALS,
    LOAD_ORIGINALS_END,
    LOAD_DONE
  } load_state_t;

  load_state_t load_state;
  logic [9:0]  beat_count;
  logic [9:0]  recon_beats;
  logic [10:0] orig_beats;
  logic        last_recon_beat;
  logic        last_orig_beat;
  logic        header_pop;
  logic        recon_pop;
  logic        orig_pop;
  logic        list_end;

  assign load_pop   = load_valid && run_room
                      && ((load_state == LOAD_HEADER) || (load_state == LOAD_RECONSTRUCTED)
                          || (load_state == LOAD_ORIGINALS));
  assign header_pop = load_pop && (load_state == LOAD_HEADER);
  assign recon_pop  = load_pop && (load_state == LOAD_RECONSTRUCTED);
  assign orig_pop   = load_pop && (load_state == LOAD_ORIGINALS);
  assign tile_start = header_pop;
  assign load_done  = (load_state == LOAD_DONE);
  assign list_end   = run_room && ((load_state == LOAD_RECONSTRUCTED_END)
                                   || (load_state == LOAD_ORIGINALS_END));

  assign recon_beats     = (load_data[9:0] + 10'd1) >> 1;
  assign orig_beats      = 11'((13'(load_data[21:10]) + 13'd1) >> 1);
  assign last_recon_beat = (beat_count == ((tile_reconstructed + 10'd1) >> 1) - 10'd1);
  assign last_orig_beat  = (11'(beat_count) == 11'((13'(tile_originals) + 13'd1) >> 1) - 11'd1);

  // Header fields
  always_ff @(posedge clk) begin
    if (header_pop) begin
      tile_reconstructed   <= load_data[9:0];
      tile_originals       <= load_data[21:10];
      tile_cell_shift      <= load_data[24:22];
      tile_weight_mode     <= load_data[26];
      tile_forward_weight  <= load_data[35:28];
      tile_backward_weight <= load_data[43:36];
      tile_sequence        <= load_data[59:44];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_HEADER;
      beat_count <= '0;
    end else begin
      case (load_state)
        LOAD_HEADER: begin
          beat_count <= '0;
          if (header_pop) begin
            if (recon_beats != 10'd0) begin
              load_state <= LOAD_RECONSTRUCTED;
            end else if (orig_beats != 11'd0) begin
              load_state <= LOAD_ORIGINALS;
            end else begin
              load_state <= LOAD_DONE;
            end
          end
        end
        LOAD_RECONSTRUCTED: begin
          if (recon_pop) begin
            beat_count <= beat_count + 10'd1;
            if (last_recon_beat) begin
              load_state <= LOAD_RECONSTRUCTED_END;
            end
          end
        end
        LOAD_RECONSTRUCTED_END: begin
          beat_count <= '0;
          if (list_end) begin
            load_state <= (tile_originals != 12'd0) ? LOAD_ORIGINALS : LOAD_DONE;
          end
        end
        LOAD_ORIGINALS: begin
          if (orig_pop) begin
            beat_count <= beat_count + 10'd1;
            if (last_orig_beat) begin
              load_state <= LOAD_ORIGINALS_END;
            end
          end
        end
        LOAD_ORIGINALS_END: begin
          if (list_end) begin
            load_state <= LOAD_DONE;
          end
        end
        default: begin
          if (tile_end) begin
            load_state <= LOAD_HEADER;
          end
        end
      endcase
    end
  end

  // The dispatcher marks the tile's last word, which the header's counts also give
  logic tile_last_word;

  assign tile_last_word = (header_pop && (recon_beats == 10'd0) && (orig_beats == 11'd0))
                          || (recon_pop && last_recon_beat && (tile_originals == 12'd0))
                          || (orig_pop && last_orig_beat);

  always_ff @(posedge clk) begin
    if (rst_n && load_pop) begin
      assert (load_last == tile_last_word);
    end
  end

  // ----------------------------------------------------------------------
  // Morton order and cell runs
  // ----------------------------------------------------------------------

  logic        point_pop;
  logic        upper_valid;
  logic        list_first;
  logic [29:0] lower_code;
  logic [29:0] upper_code;
  logic [29:0] previous_code;
  logic [23:0] lower_cell;
  logic [23:0] upper_cell;
  logic [29:0] previous_point;
  logic [29:0] cell_mask;
  logic [10:0] lower_index;

  function automatic logic [29:0] morton(input logic [29:0] coords);
    for (int i = 0; i < 10; i++) begin
      morton[3*i]   = coords[i];
      morton[3*i+1] = coords[10+i];
      morton[3*i+2] = coords[20+i];
    end
  endfunction

  function automatic logic [23:0] cell_of(input logic [29:0] coords, input logic [2:0] shift);
    cell_of[7:0]   = 8'(coords[9:0] >> shift);
    cell_of[15:8]  = 8'(coords[19:10] >> shift);
    cell_of[23:16] = 8'(coords[29:20] >> shift);
  endfunction

  assign point_pop   = recon_pop || orig_pop;
  assign lower_code  = morton(load_data[29:0]);
  assign upper_code  = morton(load_data[93:64]);
  assign lower_cell  = cell_of(load_data[29:0], tile_cell_shift);
  assign upper_cell  = cell_of(load_data[93:64], tile_cell_shift);
  assign upper_valid = recon_pop ? !(last_recon_beat && tile_reconstructed[0])
                                 : !(last_orig_beat && tile_originals[0]);
  assign list_first  = (beat_count == 10'd0);
  assign lower_index = {beat_count, 1'b0};

  // The order check runs one cycle behind the load on registered codes
  logic        check_valid;
  logic        check_first;
  logic        check_upper;
  logic [29:0] check_lower;
  logic [29:0] check_higher;
  logic        lower_before;
  logic        upper_before;

  always_ff @(posedge clk) begin
    if (!rst_n || header_pop) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= point_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (point_pop) begin
      check_first  <= list_first;
      check_upper  <= upper_valid;
      check_lower  <= lower_code;
      check_higher <= upper_code;
    end
  end

  key_less #(
    .WIDTH (30)
  ) u_lower_order (
    .a    (check_lower),
    .b    (previous_code),
    .less (lower_before)
  );

  key_less #(
    .WIDTH (30)
  ) u_upper_order (
    .a    (check_higher),
    .b    (check_lower),
    .less (upper_before)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_unsorted <= 1'b0;
    end else if (header_pop) begin
      tile_unsorted <= 1'b0;
    end else if (check_valid) begin
      if (!check_first && lower_before) begin
        tile_unsorted <= 1'b1;
      end
      if (check_upper && upper_before) begin
        tile_unsorted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      previous_code <= check_upper ? check_higher : check_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (point_pop) begin
      previous_point <= upper_valid ? load_data[93:64] : load_data[29:0];
    end
  end

  // A record for each point that starts a cell, and one that ends each list
  logic lower_starts;
  logic upper_starts;

  // Two points share a cell when the coordinate bits that form the cell agree, which is
  // tested on the points themselves rather than on shifted copies
  assign cell_mask    = {3{10'(10'hFF << tile_cell_shift)}};
  assign lower_starts = list_first || (((load_data[29:0] ^ previous_point) & cell_mask) != 30'd0);
  assign upper_starts = upper_valid && (((load_data[93:64] ^ load_data[29:0]) & cell_mask) != 30'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= '0;
    end else if (list_end) begin
      run_valid <= 2'b01;
    end else if (point_pop) begin
      run_valid <= {lower_starts && upper_starts, lower_starts || upper_starts};
    end else begin
      run_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    run_original <= orig_pop || (load_state == LOAD_ORIGINALS_END);
    run_end[0]   <= list_end;
    run_end[1]   <= 1'b0;
    run_cell[0]  <= lower_starts ? lower_cell : upper_cell;
    run_start[0] <= lower_starts ? 12'(lower_index) : 12'(lower_index) + 12'd1;
    run_cell[1]  <= upper_cell;
    run_start[1] <= 12'(lower_index) + 12'd1;
    if (list_end) begin
      run_start[0] <= (load_state == LOAD_ORIGINALS_END) ? tile_originals
                                                          : 12'(tile_reconstructed);
    end
  end

  // ----------------------------------------------------------------------
  // Reconstructed point store
  // ----------------------------------------------------------------------

  logic [239:0] recon_assembly;
  logic         recon_write;
  logic [5:0]   recon_write_address;
  logic         recon_ce;
  logic [5:0]   recon_address;
  logic [255:0] recon_rdata;

  // Eight coordinates a word, written once the word is full or the list ends
  always_ff @(posedge clk) begin
    if (recon_pop) begin
      case (beat_count[1:0])
        2'd0: recon_assembly[59:0]    <= {load_data[93:64], load_data[29:0]};
        2'd1: recon_assembly[119:60]  <= {load_data[93:64], load_data[29:0]};
        2'd2: recon_assembly[179:120] <= {load_data[93:64], load_data[29:0]};
        default: recon_assembly[239:180] <= {load_data[93:64], load_data[29:0]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_write <= 1'b0;
    end else begin
      recon_write <= recon_pop && ((beat_count[1:0] == 2'd3) || last_recon_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (recon_pop) begin
      recon_write_address <= beat_count[7:2];
    end
  end

  // ----------------------------------------------------------------------
  // Streamer
  // ----------------------------------------------------------------------

  logic        stream_fresh;
  logic [10:0] stream_next;
  logic [11:0] stream_rest;
  logic [10:0] stream_position;
  logic [11:0] stream_left;
  logic [2:0]  stream_step;
  logic [3:0]  word_room;
  logic        stream_first_pending;
  logic        stream_go;
  logic        stream_done;

  logic        group_valid;
  logic        group_forward;
  logic [10:0] group_base;
  logic [2:0]  group_low[4];
  logic        group_packed;
  logic [3:0]  group_mask;
  logic        group_first;
  logic        group_last;
  logic [2:0]  group_slot;

  // A range's first group takes its start and count straight from the merge's registers, and
  // later groups take the position and the points left from registers of their own
  assign stream_position = stream_fresh ? range_start : stream_next;
  assign stream_left     = stream_fresh ? range_count : stream_rest;
  assign word_room       = 4'd8 - 4'(stream_position[2:0]);

  // Four points a cycle; a reconstructed word ends a group early
  always_comb begin
    stream_step = (stream_left > 12'd4) ? 3'd4 : 3'(stream_left);
    if (!range_forward && (4'(stream_step) > word_room)) begin
      stream_step = 3'(word_room);
    end
  end

  // A packed group or an end marker takes one cycle. A scan's last group waits until a
  // result entry is free for it, so that its results are never lost.
  localparam logic [1:0] LEVEL_SCAN = 2'd2;

  logic close_room;

  assign close_room  = entry_free || (batch_level[range_slot] != LEVEL_SCAN);
  assign stream_done = range_end || range_packed
                       || ((stream_left <= 12'd4)
                           && (range_forward || (4'(stream_position[2:0]) + 4'(stream_left[2:0]) <= 4'd8)));
  assign stream_go   = range_valid && (close_room || !(range_end || (range_last && stream_done)));
  assign range_ready = stream_go && stream_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_fresh         <= 1'b1;
      stream_first_pending <= 1'b1;
    end else if (stream_go) begin
      stream_fresh         <= stream_done;
      stream_first_pending <= range_end || (range_last && stream_done);
    end
  end

  always_ff @(posedge clk) begin
    if (stream_go) begin
      stream_next <= stream_position + 11'(stream_step);
      stream_rest <= stream_left - 12'(stream_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= stream_go;
    end
  end

  always_ff @(posedge clk) begin
    group_forward <= range_forward;
    group_first   <= stream_first_pending;
    group_last    <= range_end || (range_last && stream_done);
    group_slot    <= range_slot;
    group_base    <= stream_position;
    group_packed  <= range_packed;
    for (int k = 0; k < 4; k++) begin
      group_low[k] <= range_packed ? range_low[k] : 3'(k);
    end
    if (range_end) begin
      group_mask <= 4'd0;
    end else if (range_packed) begin
      group_mask <= range_mask;
    end else begin
      group_mask <= 4'((5'd1 << stream_step) - 5'd1);
    end
  end

  // ----------------------------------------------------------------------
  // Original point stores
  // ----------------------------------------------------------------------

  // Word w holds points 2w and 2w+1 and lives in bank w[1:0] at address w[9:2]
  logic         orig_ce     [4];
  logic         orig_we     [4];
  logic [7:0]   orig_address[4];
  logic [127:0] orig_rdata  [4];
  logic [9:0]   fetch_word;
  logic [9:0]   group_word;
  logic [1:0]   fetch_offset[4];
  logic [1:0]   group_offset[4];

  assign fetch_word = cmd_base[10:1];
  assign group_word = group_base[10:1];

  // Bank b holds the word that lies b - first word mod 4 words on
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fetch_offset[b] = 2'(b) - fetch_word[1:0];
      group_offset[b] = 2'(b) - group_word[1:0];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      orig_ce[b]      = 1'b0;
      orig_we[b]      = 1'b0;
      orig_address[b] = beat_count[9:2];
      if (orig_pop) begin
        orig_ce[b] = (beat_count[1:0] == 2'(b));
        orig_we[b] = (beat_count[1:0] == 2'(b));
      end else if (cmd_fetch && !cmd_forward) begin
        orig_ce[b]      = 1'b1;
        orig_address[b] = 8'((fetch_word + 10'(fetch_offset[b])) >> 2);
      end else if (group_valid && group_forward) begin
        orig_ce[b]      = (group_offset[b] != 2'd3);
        orig_address[b] = 8'((group_word + 10'(group_offset[b])) >> 2);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_orig
    sram_sp_256x128 u_orig (
      .clk   (clk),
      .ce    (orig_ce[b]),
      .we    (orig_we[b]),
      .addr  (orig_address[b]),
      .wdata (load_data),
      .rdata (orig_rdata[b])
    );
  end

  // Reconstructed store access
  always_comb begin
    recon_ce      = 1'b0;
    recon_address = recon_write_address;
    if (recon_write) begin
      recon_ce = 1'b1;
    end else if (cmd_fetch && cmd_forward) begin
      recon_ce      = 1'b1;
      recon_address = 6'(cmd_base[10:3] + 8'(cmd_step));
    end else if (group_valid && !group_forward) begin
      recon_ce      = 1'b1;
      recon_address = group_base[8:3];
    end
  end

  sram_sp_64x256 u_recon (
    .clk   (clk),
    .ce    (recon_ce),
    .we    (recon_write),
    .addr  (recon_address),
    .wdata ({16'd0, recon_assembly}),
    .rdata (recon_rdata)
  );

  // ----------------------------------------------------------------------
  // Batch queue, filled by query fetches
  // ----------------------------------------------------------------------

  logic [29:0] batch_coords[8][LANES];
  logic [23:0] batch_color [8][LANES];
  logic [10:0] batch_base  [8];
  logic [2:0]  batch_count [8];
  logic [1:0]  batch_level [8];
  logic        batch_epoch [8];
  logic        batch_forward[8];

  logic        read_fetch;
  logic        read_forward;
  logic        read_step;
  logic [2:0]  read_slot;
  logic [10:0] read_base;
  logic [2:0]  read_count;
  logic [1:0]  read_level;
  logic        read_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fetch <= 1'b0;
    end else begin
      read_fetch <= cmd_fetch;
    end
  end

  always_ff @(posedge clk) begin
    read_forward <= cmd_forward;
    read_step    <= cmd_step;
    read_slot    <= cmd_slot;
    read_base    <= cmd_base;
    read_count   <= cmd_count;
    read_level   <= cmd_level;
    read_epoch   <= cmd_epoch;
  end

  // Query i of a batch is point base + i
  logic [11:0] query_point[4];
  logic [1:0]  query_bank [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      query_point[i] = 12'(read_base) + 12'(i);
      query_bank[i]  = 2'(query_point[i][11:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_fetch && !read_step) begin
      batch_base[read_slot]    <= read_base;
      batch_count[read_slot]   <= read_count;
      batch_level[read_slot]   <= read_level;
      batch_epoch[read_slot]   <= read_epoch;
      batch_forward[read_slot] <= read_forward;
    end
    for (int i = 0; i < LANES; i++) begin
      if (read_fetch && !read_forward) begin
        batch_coords[read_slot][i] <= orig_rdata[query_bank[i]][64*query_point[i][0] +: 30];
        batch_color[read_slot][i]  <= orig_rdata[query_bank[i]][64*query_point[i][0] + 30 +: 24];
      end
      if (read_fetch && read_forward && (query_point[i][3] == (read_base[3] ^ read_step))) begin
        batch_coords[read_slot][i] <= recon_rdata[30*query_point[i][2:0] +: 30];
        batch_color[read_slot][i]  <= 24'd0;
      end
    end
  end

  // A batch holds at most LANES queries
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      issue_coords[i]   = '0;
      collect_coords[i] = '0;
      collect_color[i]  = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      issue_coords[i]   = batch_coords[issue_slot][i];
      collect_coords[i] = batch_coords[collect_slot][i];
      collect_color[i]  = batch_color[collect_slot][i];
    end
  end

  assign issue_count     = batch_count[issue_slot];
  assign issue_level     = batch_level[issue_slot];
  assign merge_level     = batch_level[merge_slot];
  assign collect_base    = batch_base[collect_slot];
  assign collect_count   = batch_count[collect_slot];
  assign collect_level   = batch_level[collect_slot];
  assign collect_epoch   = batch_epoch[collect_slot];
  assign collect_forward = batch_forward[collect_slot];

  // ----------------------------------------------------------------------
  // Read stage of the stream
  // ----------------------------------------------------------------------

  logic        fetch_valid;
  logic        fetch_forward;
  logic [10:0] fetch_base;
  logic [2:0]  fetch_low[4];
  logic        fetch_packed;
  logic [3:0]  fetch_mask;
  logic        fetch_first;
  logic        fetch_last;
  logic [2:0]  fetch_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_forward  <= group_forward;
    fetch_base     <= group_base;
    fetch_low      <= group_low;
    fetch_packed   <= group_packed;
    fetch_mask     <= group_mask;
    fetch_first    <= group_first;
    fetch_last     <= group_last;
    fetch_slot     <= group_slot;
  end

  // ----------------------------------------------------------------------
  // Candidate alignment and broadcast
  // ----------------------------------------------------------------------

  logic        cast_valid;
  logic        cast_first;
  logic        cast_last;
  logic [3:0]  cast_mask;
  logic [10:0] cast_base;
  logic [2:0]  cast_low[4];
  logic        cast_packed;
  logic [23:0] cast_color[4];

  // A group's points are its first point and three more in a row, or points of the first
  // point's word. Only the low three bits pick a point from the words read, and the whole
  // index is formed just before the lanes need it.
  logic [2:0]  candidate_point[4];
  logic [1:0]  candidate_bank [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate_point[k] = fetch_packed ? fetch_low[k] : fetch_base[2:0] + fetch_low[k];
      candidate_bank[k]  = candidate_point[k][2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cast_valid <= 1'b0;
    end else begin
      cast_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    cast_first  <= fetch_first;
    cast_last   <= fetch_last;
    cast_mask   <= fetch_mask;
    cast_base   <= fetch_base;
    cast_low    <= fetch_low;
    cast_packed <= fetch_packed;
    for (int i = 0; i < LANES; i++) begin
      cast_query[i] <= batch_coords[fetch_slot][i];
    end
    for (int k = 0; k < 4; k++) begin
      if (fetch_forward) begin
        cast_coords[k] <= orig_rdata[candidate_bank[k]][64*candidate_point[k][0] +: 30];
        cast_color[k]  <= orig_rdata[candidate_bank[k]][64*candidate_point[k][0] + 30 +: 24];
      end else begin
        cast_coords[k] <= recon_rdata[30*candidate_point[k][2:0] +: 30];
        cast_color[k]  <= 24'd0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Flags and data beside the distance units, shared by every lane
  // ----------------------------------------------------------------------

  localparam int LATE_STAGES  = 3;
  localparam int COLOR_STAGES = 5;

  logic        delay_valid[LATE_STAGES];
  logic        delay_first[LATE_STAGES];
  logic        delay_last [LATE_STAGES];
  logic [3:0]  delay_mask [LATE_STAGES];
  logic [10:0] delay_base  [LATE_STAGES-1];
  logic [2:0]  delay_low   [LATE_STAGES-1][4];
  logic        delay_packed[LATE_STAGES-1];
  logic [10:0] delay_index [4];
  logic [23:0] delay_color[COLOR_STAGES][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < LATE_STAGES; s++) begin
        delay_valid[s] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= cast_valid;
      for (int s = 1; s < LATE_STAGES; s++) begin
        delay_valid[s] <= delay_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_first[0] <= cast_first;
    delay_last[0]  <= cast_last;
    delay_mask[0]  <= cast_mask;
    delay_base[0]   <= cast_base;
    delay_low[0]    <= cast_low;
    delay_packed[0] <= cast_packed;
    for (int k = 0; k < 4; k++) begin
      delay_color[0][k] <= cast_mask[k] ? cast_color[k] : 24'd0;
    end
    for (int s = 1; s < LATE_STAGES; s++) begin
      delay_first[s] <= delay_first[s-1];
      delay_last[s]  <= delay_last[s-1];
      delay_mask[s]  <= delay_mask[s-1];
    end
    for (int s = 1; s < LATE_STAGES - 1; s++) begin
      delay_base[s]   <= delay_base[s-1];
      delay_low[s]    <= delay_low[s-1];
      delay_packed[s] <= delay_packed[s-1];
    end
    for (int k = 0; k < 4; k++) begin
      if (delay_packed[LATE_STAGES-2]) begin
        delay_index[k] <= {delay_base[LATE_STAGES-2][10:3], delay_low[LATE_STAGES-2][k]};
      end else begin
        delay_index[k] <= delay_base[LATE_STAGES-2] + 11'(delay_low[LATE_STAGES-2][k]);
      end
    end
    for (int s = 1; s < COLOR_STAGES; s++) begin
      delay_color[s] <= delay_color[s-1];
    end
  end

  assign late_valid = delay_valid[LATE_STAGES-1];
  assign late_first = delay_first[LATE_STAGES-1];
  assign late_last  = delay_last[LATE_STAGES-1];
  assign late_mask  = delay_mask[LATE_STAGES-1];
  assign late_index = delay_index;

  always_ff @(posedge clk) begin
    sort_index <= delay_index;
  end
  assign pick_color = delay_color[COLOR_STAGES-1];

endmodule
