// ----------------------------------------------------------------------
// tile_dispatch.sv       Committed tiles to idle slices in order
// ----------------------------------------------------------------------
module tile_dispatch (
  input  logic           core_clk,
  input  logic           core_run,

  input  logic           header_valid,
  input  logic [59:0]    header_word,
  output logic           header_pop,

  output logic           read_request,
  input  logic           read_grant,
  input  logic           read_data_valid,
  input  logic [127:0]   read_data,

  input  logic [3:0]     slice_ready,
  input  logic [3:0]     slice_idle,
  output logic [3:0]     load_valid,
  output logic           load_last,
  output logic [127:0]   load_data,

  output logic           record_valid,
  output logic [1:0]     record_slice,
  input  logic           record_pop
);

  // ======================================================================
  // Loader
  // ======================================================================

  logic           loading_q;
  logic [10:0]    words_left_q;
  logic           read_last_q;
  logic [10:0]    body_words;
  logic           credit;
  logic           start;
  logic           prefetch_push;
  logic [128:0]   prefetch_word;
  logic           prefetch_valid;
  logic [128:0]   prefetch_head;
  logic           prefetch_pop;
  logic [2:0]     prefetch_count;

  assign body_words = {2'b0, header_word[9:1]} + {10'd0, header_word[0]}
                    + header_word[21:11] + {10'd0, header_word[10]};

  // Room in the prefetch queue for everything already on its way and one more
  assign credit = ({1'b0, prefetch_count} + {3'd0, read_data_valid}) < 4'd4;

  // A tile's header word enters only after its predecessor's last read word
  assign start        = !loading_q & header_valid & credit & !read_data_valid;
  assign header_pop   = start;
  assign read_request = loading_q & credit;

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      loading_q <= 1'b0;
    end else if (start) begin
      loading_q <= (body_words != 11'd0);
    end else if (read_grant && words_left_q == 11'd1) begin
      loading_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      words_left_q <= body_words;
    end else if (read_grant) begin
      words_left_q <= words_left_q - 11'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_grant) begin
      read_last_q <= (words_left_q == 11'd1);
    end
  end

  assign prefetch_push = start | read_data_valid;
  assign prefetch_word = read_data_valid ? {read_last_q, read_data}
                                         : {(body_words == 11'd0), 68'd0, header_word};

  flop_fifo #(
    .WIDTH (129),
    .DEPTH (4)
  ) u_prefetch (
    .clk        (core_clk),
    .run        (core_run),
    .push       (prefetch_push),
    .push_data  (prefetch_word),
    .pop        (prefetch_pop),
    .head_valid (prefetch_valid),
    .head_data  (prefetch_head),
    .count      (prefetch_count)
  );

  // ======================================================================
  // Sender
  // ======================================================================

  logic           sending_q;
  logic [1:0]     current_q;
  logic [3:0]     busy_q;
  logic [3:0]     low_seen_q;
  logic [3:0]     free;
  logic [1:0]     chosen;
  logic [1:0]     target;
  logic           send;
  logic           first;
  logic [3:0]     load_valid_q;
  logic           load_last_q;
  logic [127:0]   load_data_q;

  // A slice is free once its st_idle has fallen and risen again after its last tile
  assign free = ~busy_q & slice_idle;

  always_comb begin
    chosen = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (free[s]) begin
        chosen = 2'(s);
      end
    end
  end

  // A word reaches the slice's pin three cycles after the ld_ready it answers was there
  assign target       = sending_q ? current_q : chosen;
  assign first        = !sending_q & (|free);
  assign send         = prefetch_valid & (sending_q | (|free)) & slice_ready[target];
  assign prefetch_pop = send;

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      sending_q <= 1'b0;
      current_q <= '0;
    end else if (send) begin
      sending_q <= !prefetch_head[128];
      current_q <= target;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_busy
    always_ff @(posedge core_clk) begin
      if (!core_run) begin
        busy_q[s]     <= 1'b0;
        low_seen_q[s] <= 1'b0;
      end else if (send && first && target == 2'(s)) begin
        busy_q[s]     <= 1'b1;
        low_seen_q[s] <= 1'b0;
      end else if (busy_q[s]) begin
        if (!slice_idle[s]) begin
          low_seen_q[s] <= 1'b1;
        end else if (low_seen_q[s]) begin
          busy_q[s] <= 1'b0;
        end
      end
    end
  end

  // Load register shared by the four spine copies
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      load_valid_q <= '0;
    end else begin
      load_valid_q <= send ? (4'b0001 << target) : 4'b0000;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      load_last_q <= prefetch_head[128];
      load_data_q <= prefetch_head[127:0];
    end
  end

  assign load_valid = load_valid_q;
  assign load_last  = load_last_q;
  assign load_data  = load_data_q;

  // ======================================================================
  // Which slice took each tile
  // ======================================================================

  logic [2:0]     record_count;

  flop_fifo #(
    .WIDTH (2),
    .DEPTH (4)
  ) u_record (
    .clk        (core_clk),
    .run        (core_run),
    .push       (send & first),
    .push_data  (target),
    .pop        (record_pop),
    .head_valid (record_valid),
    .head_data  (record_slice),
    .count      (record_count)
  );

  // Every record belongs to a slice still marked busy
  always_ff @(posedge core_clk) begin
    if (core_run) begin
      assert ({1'b0, record_count} <= {3'd0, busy_q[0]} + {3'd0, busy_q[1]} + {3'd0, busy_q[2]} + {3'd0, busy_q[3]});
    end
  end

endmodule
