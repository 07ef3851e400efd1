// ----------------------------------------------------------------------
// stream_parser.sv       Packet decoder, configuration and output order
// ----------------------------------------------------------------------
module stream_parser #(
  parameter int LANES = 3
) (
  input  logic           core_clk,
  input  logic           core_reset_n,
  input  logic           core_run,

  input  logic           beat_valid,
  input  logic [127:0]   beat_data,
  input  logic           beat_last,
  output logic           beat_ready,

  output logic           stage_write_valid,
  output logic [127:0]   stage_write_data,
  output logic           stage_commit,
  output logic [59:0]    stage_header,
  output logic           stage_rollback,
  input  logic [10:0]    stage_used,
  input  logic [3:0]     header_count,

  output logic           order_valid,
  output logic           order_is_answer,
  input  logic           order_pop,
  output logic [63:0]    answer_word,
  input  logic           answer_pop
);

  localparam logic [31:0] REGISTER_ID    = 32'h4152_4301;
  localparam logic [10:0] STAGE_WORDS    = 11'd1280;

  typedef enum logic [1:0] {
    HEADER,
    BODY,
    DISCARD
  } state_t;

  // ======================================================================
  // Input register
  // ======================================================================

  logic           ready_q;
  logic           take;
  logic           beat_valid_q;
  logic [127:0]   beat_data_q;
  logic           beat_last_q;

  assign take = beat_valid & ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      beat_data_q <= beat_data;
      beat_last_q <= beat_last;
    end
  end

  // ======================================================================
  // Field decode
  // ======================================================================

  logic [7:0]     packet_type;
  logic [3:0]     new_cell_shift;
  logic [1:0]     new_weight_mode;
  logic [7:0]     new_forward_weight;
  logic [7:0]     new_backward_weight;
  logic           config_ok;
  logic [7:0]     read_address;
  logic [9:0]     tile_reconstructed;
  logic [11:0]    tile_original;
  logic           tile_ok;
  logic [10:0]    body_words;

  assign packet_type         = beat_data_q[7:0];
  assign new_cell_shift      = beat_data_q[11:8];
  assign new_weight_mode     = beat_data_q[13:12];
  assign new_forward_weight  = beat_data_q[23:16];
  assign new_backward_weight = beat_data_q[31:24];
  assign config_ok           = (new_cell_shift >= 4'd2) & (new_cell_shift <= 4'd7) & !new_weight_mode[1];
  assign read_address        = beat_data_q[15:8];
  assign tile_reconstructed  = beat_data_q[17:8];
  assign tile_original       = beat_data_q[29:18];
  assign tile_ok             = (tile_reconstructed <= 10'd512) & (tile_original <= 12'd2048);

  // Beats of the two lists, each rounded up to whole beats
  assign body_words = {2'b0, tile_reconstructed[9:1]} + {10'b0, tile_reconstructed[0]}
                    + tile_original[11:1] + {10'b0, tile_original[0]};

  // ======================================================================
  // Packet state
  // ======================================================================

  state_t         state_q;
  state_t         state_next;
  logic [10:0]    remaining_q;
  logic [10:0]    remaining_next;
  logic           do_write;
  logic           do_commit;
  logic           do_rollback;
  logic           do_error;
  logic           do_answer;
  logic           do_config;
  logic           do_header;

  always_comb begin
    state_next     = state_q;
    remaining_next = remaining_q;
    do_write       = 1'b0;
    do_commit      = 1'b0;
    do_rollback    = 1'b0;
    do_error       = 1'b0;
    do_answer      = 1'b0;
    do_config      = 1'b0;
    do_header      = 1'b0;

    if (beat_valid_q) begin
      case (state_q)
        HEADER: begin
          case (packet_type)
            8'h01: begin
              if (!beat_last_q) begin
                do_error   = 1'b1;
                state_next = DISCARD;
              end else if (config_ok) begin
                do_config = 1'b1;
              end else begin
                do_error = 1'b1;
              end
            end
            8'h02: begin
              if (!beat_last_q) begin
                do_error   = 1'b1;
                state_next = DISCARD;
              end else begin
                do_answer = 1'b1;
              end
            end
            8'h03: begin
              do_header = 1'b1;
              if (!tile_ok || (body_words == 11'd0) != beat_last_q) begin
                do_error = 1'b1;
                if (!beat_last_q) begin
                  state_next = DISCARD;
                end
              end else if (beat_last_q) begin
                do_commit = 1'b1;
              end else begin
                state_next     = BODY;
                remaining_next = body_words;
              end
            end
            default: begin
              do_error = 1'b1;
              if (!beat_last_q) begin
                state_next = DISCARD;
              end
            end
          endcase
        end

        BODY: begin
          do_write       = 1'b1;
          remaining_next = remaining_q - 11'd1;
          if (remaining_q == 11'd1) begin
            if (beat_last_q) begin
              do_commit  = 1'b1;
              state_next = HEADER;
            end else begin
              do_rollback = 1'b1;
              do_error    = 1'b1;
              state_next  = DISCARD;
            end
          end else if (beat_last_q) begin
            do_rollback = 1'b1;
            do_error    = 1'b1;
            state_next  = HEADER;
          end
        end

        default: begin
          if (beat_last_q) begin
            state_next = HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      state_q <= HEADER;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge core_clk) begin
    remaining_q <= remaining_next;
  end

  // ======================================================================
  // Configuration, kept through a flush
  // ======================================================================

  logic [3:0]     cell_shift_q;
  logic [1:0]     weight_mode_q;
  logic [7:0]     forward_weight_q;
  logic [7:0]     backward_weight_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cell_shift_q      <= 4'd3;
      weight_mode_q     <= 2'd0;
      forward_weight_q  <= 8'd16;
      backward_weight_q <= 8'd16;
    end else if (do_config) begin
      cell_shift_q      <= new_cell_shift;
      weight_mode_q     <= new_weight_mode;
      forward_weight_q  <= new_forward_weight;
      backward_weight_q <= new_backward_weight;
    end
  end

  // ======================================================================
  // Counters and sequence number
  // ======================================================================

  logic [15:0]    sequence_q;
  logic [31:0]    tile_count_q;
  logic [31:0]    error_count_q;

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      sequence_q    <= '0;
      tile_count_q  <= '0;
      error_count_q <= '0;
    end else begin
      if (do_commit || do_answer) begin
        sequence_q <= sequence_q + 16'd1;
      end
      if (do_commit) begin
        tile_count_q <= tile_count_q + 32'd1;
      end
      if (do_error) begin
        error_count_q <= error_count_q + 32'd1;
      end
    end
  end

  // ======================================================================
  // Tile header and staging writes
  // ======================================================================

  logic [43:0]    header_fields_q;
  logic [43:0]    header_fields;
  logic           write_valid_q;
  logic [127:0]   write_data_q;
  logic           commit_q;
  logic           rollback_q;
  logic [59:0]    commit_header_q;

  // Configuration snapshot taken with the tile header
  assign header_fields = {backward_weight_q, forward_weight_q, weight_mode_q, cell_shift_q,
                          tile_original, tile_reconstructed};

  always_ff @(posedge core_clk) begin
    if (do_header) begin
      header_fields_q <= header_fields;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      write_valid_q <= 1'b0;
      commit_q      <= 1'b0;
      rollback_q    <= 1'b0;
    end else begin
      write_valid_q <= do_write;
      commit_q      <= do_commit;
      rollback_q    <= do_rollback;
    end
  end

  always_ff @(posedge core_clk) begin
    if (do_write) begin
      write_data_q <= beat_data_q;
    end
  end

  // An empty tile commits on its own header beat
  always_ff @(posedge core_clk) begin
    if (do_commit) begin
      commit_header_q <= {sequence_q, (state_q == HEADER) ? header_fields : header_fields_q};
    end
  end

  assign stage_write_valid = write_valid_q;
  assign stage_write_data  = write_data_q;
  assign stage_commit      = commit_q;
  assign stage_header      = commit_header_q;
  assign stage_rollback    = rollback_q;

  // ======================================================================
  // Register answers
  // ======================================================================

  logic [31:0]    register_value;
  logic           unknown_address;

  always_comb begin
    unknown_address = 1'b0;
    case (read_address)
      8'h00:   register_value = REGISTER_ID;
      8'h01:   register_value = {8'd0, backward_weight_q, forward_weight_q, 2'd0, weight_mode_q, cell_shift_q};
      8'h02:   register_value = tile_count_q;
      8'h03:   register_value = error_count_q;
      8'h04:   register_value = {16'd0, 8'd4, 8'(LANES)};
      default: begin
        register_value  = '0;
        unknown_address = 1'b1;
      end
    endcase
  end

  // ======================================================================
  // Output order
  // ======================================================================

  logic [4:0]     order_count;
  logic [3:0]     answer_count;
  logic           answer_valid;

  flop_fifo #(
    .WIDTH (1),
    .DEPTH (16)
  ) u_order_queue (
    .clk        (core_clk),
    .run        (core_run),
    .push       (do_commit | do_answer),
    .push_data  (do_answer),
    .pop        (order_pop),
    .head_valid (order_valid),
    .head_data  (order_is_answer),
    .count      (order_count)
  );

  flop_fifo #(
    .WIDTH (64),
    .DEPTH (8)
  ) u_answer_queue (
    .clk        (core_clk),
    .run        (core_run),
    .push       (do_answer),
    .push_data  ({4'h2, 3'd0, unknown_address, sequence_q, read_address, register_value}),
    .pop        (answer_pop),
    .head_valid (answer_valid),
    .head_data  (answer_word),
    .count      (answer_count)
  );

  // An answer at the head of the order always has its word waiting
  always_ff @(posedge core_clk) begin
    if (core_run) begin
      assert (!(order_valid && order_is_answer && !answer_valid));
    end
  end

  // ======================================================================
  // Ready
  // ======================================================================

  // Staging room is counted exactly, since a full tile fills the whole ring. Beats not yet
  // in stage_used are the staging write, the input register and the beat being taken.
  logic [10:0]    stage_free;
  logic [10:0]    stage_in_flight;
  logic           stage_room;
  logic           queue_room;

  assign stage_free      = STAGE_WORDS - stage_used;
  assign stage_in_flight = {10'd0, write_valid_q} + {10'd0, beat_valid_q} + {10'd0, take};
  assign stage_room      = (stage_free > stage_in_flight);
  assign queue_room      = (order_count <= 5'd12) & (answer_count <= 4'd4) & (header_count <= 4'd4);

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= stage_room & queue_room;
    end
  end

  assign beat_ready = ready_q;

endmodule
