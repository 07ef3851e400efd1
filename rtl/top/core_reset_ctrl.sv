// ----------------------------------------------------------------------
// core_reset_ctrl.sv     Core side of the stream flush handshake
// ----------------------------------------------------------------------
module core_reset_ctrl (
  input  logic           core_clk,
  input  logic           core_reset_n,
  input  logic           fabric_reset_seen_n,
  input  logic           acknowledge_seen,
  output logic           flush_request,
  output logic           pointer_clear,
  output logic           stream_run
);

  typedef enum logic [1:0] {
    REQUEST,
    CLEAR,
    RELEASE,
    RUN
  } state_t;

  state_t       state_q;
  state_t       state_next;
  logic [1:0]   clear_count_q;
  logic         request_q;
  logic         run_q;

  // Handshake sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      REQUEST: begin
        if (acknowledge_seen) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (clear_count_q == 2'd3) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!acknowledge_seen) begin
          state_next = RUN;
        end
      end
      RUN: begin
        state_next = RUN;
      end
      default: begin
        state_next = REQUEST;
      end
    endcase
    if (!fabric_reset_seen_n) begin
      state_next = REQUEST;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state_q <= REQUEST;
    end else begin
      state_q <= state_next;
    end
  end

  // The pointers stay cleared for four cycles before the request falls, so that the fabric
  // side sees them settled at zero before it runs again.
  always_ff @(posedge core_clk) begin
    if (state_q != CLEAR) begin
      clear_count_q <= '0;
    end else begin
      clear_count_q <= clear_count_q + 2'd1;
    end
  end

  // Registered outputs
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      request_q <= 1'b1;
      run_q     <= 1'b0;
    end else begin
      request_q <= (state_next == REQUEST) | (state_next == CLEAR);
      run_q     <= (state_next == RUN);
    end
  end

  assign flush_request = request_q;
  assign pointer_clear = (state_q == CLEAR);
  assign stream_run    = run_q;

endmodule
