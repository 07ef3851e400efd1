// ----------------------------------------------------------------------
// fabric_reset_ctrl.sv   Fabric side of the stream flush handshake
// ----------------------------------------------------------------------
module fabric_reset_ctrl (
  input  logic           fabric_clk,
  input  logic           fabric_reset_n,
  input  logic           request_seen,
  input  logic           side_quiet,
  output logic           flush_acknowledge,
  output logic           fabric_clear,
  output logic           fabric_run
);

  typedef enum logic [1:0] {
    WAIT,
    FLUSH,
    ACKNOWLEDGE,
    RUN
  } state_t;

  state_t       state_q;
  state_t       state_next;
  logic         acknowledge_q;

  // Handshake sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      WAIT: begin
        if (request_seen) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (side_quiet) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_seen) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (request_seen) begin
          state_next = FLUSH;
        end
      end
      default: begin
        state_next = WAIT;
      end
    endcase
  end

  // After its own reset the fabric side waits for a whole handshake before it runs
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      state_q       <= WAIT;
      acknowledge_q <= 1'b0;
    end else begin
      state_q       <= state_next;
      acknowledge_q <= (state_next == ACKNOWLEDGE);
    end
  end

  assign flush_acknowledge = acknowledge_q;
  assign fabric_clear      = (state_q == FLUSH);
  assign fabric_run        = (state_q == RUN);

endmodule
