// ----------------------------------------------------------------------
// bucket_sched.sv        Tile phases and query batches of one slice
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
  output logic           tile_end,

  // Accumulators and results
  input  logic           clear_busy,
  input  logic           upd_idle,
  input  logic           retire,
  input  logic           collect_idle,
  output logic           status_valid,
  input  logic           status_ready,

  // Commands to the candidate store
  output logic           cmd_fetch,
  output logic           cmd_stream,
  output logic           cmd_forward,
  output logic           cmd_step,
  output logic [8:0]     cmd_group,
  output logic [3:0]     cmd_mask,
  output logic           cmd_first,
  output logic           cmd_last,
  output logic [10:0]    cmd_base,
  output logic [2:0]     cmd_count
);

  localparam int OUTSTANDING_LIMIT = 4;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_BACKWARD,
    PHASE_BACKWARD_DRAIN,
    PHASE_FORWARD,
    PHASE_FORWARD_DRAIN,
    PHASE_STATUS
  } phase_t;

  typedef enum logic [1:0] {
    BATCH_FETCH,
    BATCH_FETCH_UPPER,
    BATCH_STREAM
  } batch_t;

  phase_t      phase;
  batch_t      batch;
  logic [11:0] query_next;
  logic [11:0] query_total;
  logic [9:0]  group_next;
  logic [9:0]  group_total;
  logic [1:0]  group_tail;
  logic [2:0]  batch_count;
  logic [2:0]  outstanding;
  logic        searching;
  logic        batch_ready;
  logic        final_group;

  // ----------------------------------------------------------------------
  // Batch sizes
  // ----------------------------------------------------------------------

  logic [11:0] queries_left;

  assign queries_left = query_total - query_next;
  assign searching    = (phase == PHASE_BACKWARD) || (phase == PHASE_FORWARD);
  assign batch_ready  = searching && (batch == BATCH_FETCH) && (query_next < query_total)
                        && (outstanding < 3'(OUTSTANDING_LIMIT));
  assign final_group  = (group_next == group_total - 10'd1);

  // Candidate groups of four cover the whole list; a tile without originals streams one empty group
  logic [9:0] backward_groups;
  logic [9:0] forward_groups;

  assign backward_groups = 10'((11'(tile_reconstructed) + 11'd3) >> 2);
  assign forward_groups  = (tile_originals == 12'd0) ? 10'd1 : 10'((13'(tile_originals) + 13'd3) >> 2);

  // ----------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------

  logic phase_search_end;
  logic drained;

  assign drained = (outstanding == 3'd0) && collect_idle;

  assign phase_search_end = searching && (batch == BATCH_FETCH) && (query_next >= query_total);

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
          if (load_done && !clear_busy) begin
            phase <= PHASE_BACKWARD;
          end
        end
        PHASE_BACKWARD: begin
          if (phase_search_end) begin
            phase <= PHASE_BACKWARD_DRAIN;
          end
        end
        PHASE_BACKWARD_DRAIN: begin
          if (drained && upd_idle) begin
            phase <= PHASE_FORWARD;
          end
        end
        PHASE_FORWARD: begin
          if (phase_search_end) begin
            phase <= PHASE_FORWARD_DRAIN;
          end
        end
        PHASE_FORWARD_DRAIN: begin
          if (drained) begin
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

  // Query list and candidate groups of the phase; the backward search needs R of at least 1
  always_ff @(posedge clk) begin
    if ((phase == PHASE_LOAD) && load_done) begin
      query_next  <= '0;
      query_total <= (tile_reconstructed == 10'd0) ? 12'd0 : tile_originals;
      group_total <= backward_groups;
      group_tail  <= tile_reconstructed[1:0];
    end else if ((phase == PHASE_BACKWARD_DRAIN) && drained && upd_idle) begin
      query_next  <= '0;
      query_total <= 12'(tile_reconstructed);
      group_total <= forward_groups;
      group_tail  <= tile_originals[1:0];
    end else if ((batch == BATCH_STREAM) && final_group) begin
      query_next  <= query_next + 12'(batch_count);
    end
  end

  // ----------------------------------------------------------------------
  // Batches
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch <= BATCH_FETCH;
    end else begin
      case (batch)
        BATCH_FETCH: begin
          if (batch_ready) begin
            batch <= (phase == PHASE_FORWARD) ? BATCH_FETCH_UPPER : BATCH_STREAM;
          end
        end
        BATCH_FETCH_UPPER: begin
          batch <= BATCH_STREAM;
        end
        default: begin
          if (final_group) begin
            batch <= BATCH_FETCH;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (batch_ready) begin
      batch_count <= (queries_left < 12'(LANES)) ? 3'(queries_left) : 3'(LANES);
      group_next  <= '0;
    end else if (batch == BATCH_STREAM) begin
      group_next  <= group_next + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (batch_ready && !retire) begin
      outstanding <= outstanding + 3'd1;
    end else if (retire && !batch_ready) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_fetch  <= 1'b0;
      cmd_stream <= 1'b0;
    end else begin
      cmd_fetch  <= batch_ready || (batch == BATCH_FETCH_UPPER);
      cmd_stream <= (batch == BATCH_STREAM);
    end
  end

  always_ff @(posedge clk) begin
    cmd_forward <= (phase == PHASE_FORWARD);
    cmd_step    <= (batch == BATCH_FETCH_UPPER);
    cmd_group   <= group_next[8:0];
    cmd_first   <= (group_next == 10'd0);
    cmd_last    <= final_group;
    cmd_base    <= query_next[10:0];
    cmd_count   <= batch_count;
    cmd_mask    <= 4'b1111;
    if (final_group && (group_tail != 2'd0)) begin
      cmd_mask  <= 4'((5'd1 << group_tail) - 5'd1);
    end
    if (phase == PHASE_FORWARD && tile_originals == 12'd0) begin
      cmd_mask  <= 4'd0;
    end
  end

endmodule
