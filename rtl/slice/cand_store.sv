// ----------------------------------------------------------------------
// cand_store.sv          Point stores, tile load and candidate broadcast
// ----------------------------------------------------------------------
module cand_store (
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
  output logic           tile_weight_mode,
  output logic [7:0]     tile_forward_weight,
  output logic [7:0]     tile_backward_weight,
  output logic [15:0]    tile_sequence,
  output logic           tile_unsorted,

  // Commands from the scheduler
  input  logic           cmd_fetch,
  input  logic           cmd_stream,
  input  logic           cmd_forward,
  input  logic           cmd_step,
  input  logic [8:0]     cmd_group,
  input  logic [3:0]     cmd_mask,
  input  logic           cmd_first,
  input  logic           cmd_last,
  input  logic [10:0]    cmd_base,
  input  logic [2:0]     cmd_count,

  // Broadcast to the lanes
  output logic           cast_valid,
  output logic           cast_first,
  output logic           cast_last,
  output logic           cast_forward,
  output logic [3:0]     cast_mask,
  output logic [10:0]    cast_base,
  output logic [2:0]     cast_count,
  output logic [29:0]    cast_coords[4],
  output logic [10:0]    cast_index [4],
  output logic [23:0]    cast_color [4],
  output logic [29:0]    cast_query_coords[4],
  output logic [23:0]    cast_query_color [4]
);

  // ----------------------------------------------------------------------
  // Load sequence
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    LOAD_HEADER,
    LOAD_RECONSTRUCTED,
    LOAD_ORIGINALS,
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

  assign load_pop   = load_valid && (load_state != LOAD_DONE);
  assign header_pop = load_pop && (load_state == LOAD_HEADER);
  assign recon_pop  = load_pop && (load_state == LOAD_RECONSTRUCTED);
  assign orig_pop   = load_pop && (load_state == LOAD_ORIGINALS);
  assign tile_start = header_pop;
  assign load_done  = (load_state == LOAD_DONE);

  assign recon_beats     = (load_data[9:0] + 10'd1) >> 1;
  assign orig_beats      = 11'((13'(load_data[21:10]) + 13'd1) >> 1);
  assign last_recon_beat = (beat_count == ((tile_reconstructed + 10'd1) >> 1) - 10'd1);
  assign last_orig_beat  = (11'(beat_count) == 11'((13'(tile_originals) + 13'd1) >> 1) - 11'd1);

  // Header fields
  always_ff @(posedge clk) begin
    if (header_pop) begin
      tile_reconstructed   <= load_data[9:0];
      tile_originals       <= load_data[21:10];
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
              beat_count <= '0;
              load_state <= (tile_originals != 12'd0) ? LOAD_ORIGINALS : LOAD_DONE;
            end
          end
        end
        LOAD_ORIGINALS: begin
          if (orig_pop) begin
            beat_count <= beat_count + 10'd1;
            if (last_orig_beat) begin
              load_state <= LOAD_DONE;
            end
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
  // Morton order check
  // ----------------------------------------------------------------------

  logic        upper_valid;
  logic        list_first;
  logic [29:0] lower_code;
  logic [29:0] upper_code;
  logic [29:0] previous_code;

  function automatic logic [29:0] morton(input logic [29:0] coords);
    for (int i = 0; i < 10; i++) begin
      morton[3*i]   = coords[i];
      morton[3*i+1] = coords[10+i];
      morton[3*i+2] = coords[20+i];
    end
  endfunction

  assign lower_code  = morton(load_data[29:0]);
  assign upper_code  = morton(load_data[93:64]);
  assign upper_valid = recon_pop ? !(last_recon_beat && tile_reconstructed[0])
                                 : !(last_orig_beat && tile_originals[0]);
  assign list_first  = (beat_count == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_unsorted <= 1'b0;
    end else if (header_pop) begin
      tile_unsorted <= 1'b0;
    end else if (recon_pop || orig_pop) begin
      if (!list_first && (lower_code < previous_code)) begin
        tile_unsorted <= 1'b1;
      end
      if (upper_valid && (upper_code < lower_code)) begin
        tile_unsorted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recon_pop || orig_pop) begin
      previous_code <= upper_valid ? upper_code : lower_code;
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
  // Original point stores
  // ----------------------------------------------------------------------

  // Word w holds points 2w and 2w+1 and lives in bank w[1:0] at address w[9:2]
  logic         orig_ce   [4];
  logic         orig_we   [4];
  logic [7:0]   orig_address[4];
  logic [127:0] orig_rdata[4];
  logic [9:0]   fetch_word;

  logic [1:0]   fetch_offset[4];

  assign fetch_word = cmd_base[10:1];

  // Bank b holds the batch's word that lies b - fetch_word mod 4 words on
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fetch_offset[b] = 2'(b) - fetch_word[1:0];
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
      end else if (cmd_stream && cmd_forward) begin
        orig_ce[b]      = (b[1] == cmd_group[0]);
        orig_address[b] = cmd_group[8:1];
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
    end else if (cmd_stream && !cmd_forward) begin
      recon_ce      = 1'b1;
      recon_address = cmd_group[6:1];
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
  // Read stage
  // ----------------------------------------------------------------------

  logic        read_fetch;
  logic        read_stream;
  logic        read_forward;
  logic        read_step;
  logic [8:0]  read_group;
  logic [3:0]  read_mask;
  logic        read_first;
  logic        read_last;
  logic [10:0] read_base;
  logic [2:0]  read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fetch  <= 1'b0;
      read_stream <= 1'b0;
    end else begin
      read_fetch  <= cmd_fetch;
      read_stream <= cmd_stream;
    end
  end

  always_ff @(posedge clk) begin
    read_forward <= cmd_forward;
    read_step    <= cmd_step;
    read_group   <= cmd_group;
    read_mask    <= cmd_mask;
    read_first   <= cmd_first;
    read_last    <= cmd_last;
    read_base    <= cmd_base;
    read_count   <= cmd_count;
  end

  // ----------------------------------------------------------------------
  // Query window
  // ----------------------------------------------------------------------

  // Originals: four words from the batch's first word on; reconstructed: two words
  logic [63:0]  window_point[8];
  logic [29:0]  window_coords[16];
  logic [2:0]   window_base;

  always_ff @(posedge clk) begin
    if (read_fetch && !read_forward) begin
      for (int i = 0; i < 4; i++) begin
        window_point[2*i]   <= orig_rdata[2'(read_base[2:1] + 2'(i))][63:0];
        window_point[2*i+1] <= orig_rdata[2'(read_base[2:1] + 2'(i))][127:64];
      end
    end
    if (read_fetch && read_forward) begin
      for (int i = 0; i < 8; i++) begin
        window_coords[{read_step, 3'(i)}] <= recon_rdata[30*i +: 30];
      end
    end
    if (read_fetch) begin
      window_base <= read_base[2:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cast_query_coords[i] = window_coords[4'(window_base[2:0]) + 4'(i)];
      cast_query_color[i]  = 24'd0;
      if (!cast_forward) begin
        cast_query_coords[i] = window_point[3'(window_base[0]) + 3'(i)][29:0];
        cast_query_color[i]  = window_point[3'(window_base[0]) + 3'(i)][53:30];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Candidate alignment and broadcast
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cast_valid <= 1'b0;
    end else begin
      cast_valid <= read_stream;
    end
  end

  always_ff @(posedge clk) begin
    cast_first   <= read_first;
    cast_last    <= read_last;
    cast_forward <= read_forward;
    cast_mask    <= read_mask;
    cast_base    <= read_base;
    cast_count   <= read_count;
    for (int k = 0; k < 4; k++) begin
      cast_index[k] <= {read_group, 2'(k)};
      if (read_forward) begin
        cast_coords[k] <= orig_rdata[{read_group[0], 1'(k >> 1)}][64*(k%2) +: 30];
        cast_color[k]  <= orig_rdata[{read_group[0], 1'(k >> 1)}][64*(k%2)+30 +: 24];
      end else begin
        cast_coords[k] <= recon_rdata[30*(4*read_group[0]+k) +: 30];
        cast_color[k]  <= 24'd0;
      end
    end
  end

endmodule
