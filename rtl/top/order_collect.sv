// ----------------------------------------------------------------------
// order_collect.sv       Output packets taken in sequence order
// ----------------------------------------------------------------------
module order_collect (
  input  logic           core_clk,
  input  logic           core_run,

  input  logic           order_valid,
  input  logic           order_is_answer,
  output logic           order_pop,
  input  logic [63:0]    answer_word,
  output logic           answer_pop,

  input  logic           record_valid,
  input  logic [1:0]     record_slice,
  output logic           record_pop,

  input  logic [3:0]     result_valid,
  input  logic [3:0]     result_last,
  input  logic [63:0]    result_data [4],
  output logic [3:0]     result_ready,

  input  logic           write_space,
  output logic           write_valid,
  output logic [63:0]    write_word
);

  logic           collecting_q;
  logic [1:0]     current_q;
  logic           land_push;
  logic [64:0]    land_word;
  logic           land_valid;
  logic [64:0]    land_head;
  logic           land_pop;
  logic [3:0]     land_count;
  logic           emit_answer;
  logic           emit_result;
  logic           start_tile;
  logic           write_valid_q;
  logic           last_landed;
  logic           tile_landed_q;
  logic [63:0]    write_word_q;

  // ======================================================================
  // Landing buffer
  // ======================================================================

  // Six words can still arrive after a decision to hold ready: the one in the spine
  // register, the one at the pin and four more allowed by ready, so ready stays high
  // only while six entries are free.
  assign land_push = collecting_q & result_valid[current_q];
  assign land_word = {result_last[current_q], result_data[current_q]};

  flop_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_landing (
    .clk        (core_clk),
    .run        (core_run),
    .push       (land_push),
    .push_data  (land_word),
    .pop        (land_pop),
    .head_valid (land_valid),
    .head_data  (land_head),
    .count      (land_count)
  );

  // Permission ends with the tile's last word, because the slice may take its next tile
  // while that word still waits here.
  assign last_landed = land_push & result_last[current_q];

  always_ff @(posedge core_clk) begin
    if (!core_run || start_tile) begin
      tile_landed_q <= 1'b0;
    end else if (last_landed) begin
      tile_landed_q <= 1'b1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_ready
    assign result_ready[s] = collecting_q & (current_q == 2'(s)) & !tile_landed_q & !last_landed
                           & (land_count <= 4'd2);
  end

  // ======================================================================
  // Order
  // ======================================================================

  assign emit_answer = !collecting_q & order_valid & order_is_answer & write_space;
  assign start_tile  = !collecting_q & order_valid & !order_is_answer & record_valid;
  assign emit_result = collecting_q & land_valid & write_space;

  assign answer_pop = emit_answer;
  assign record_pop = start_tile;
  assign land_pop   = emit_result;
  assign order_pop  = emit_answer | (emit_result & land_head[64]);

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      collecting_q <= 1'b0;
      current_q    <= '0;
    end else if (start_tile) begin
      collecting_q <= 1'b1;
      current_q    <= record_slice;
    end else if (emit_result && land_head[64]) begin
      collecting_q <= 1'b0;
    end
  end

  // ======================================================================
  // Write register toward the reorder buffer
  // ======================================================================

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= emit_answer | emit_result;
    end
  end

  always_ff @(posedge core_clk) begin
    if (emit_answer) begin
      write_word_q <= answer_word;
    end else if (emit_result) begin
      write_word_q <= land_head[63:0];
    end
  end

  assign write_valid = write_valid_q;
  assign write_word  = write_word_q;

  // Only the slice being collected has permission to send
  for (genvar s = 0; s < 4; s++) begin : g_check
    always_ff @(posedge core_clk) begin
      if (core_run) begin
        assert (!(result_valid[s] && !(collecting_q && current_q == 2'(s) && !tile_landed_q)));
      end
    end
  end

endmodule
