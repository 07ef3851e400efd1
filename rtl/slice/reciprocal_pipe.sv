// ----------------------------------------------------------------------
// reciprocal_pipe.sv     Inverse-distance weight 65536 / (d + 1)
// ----------------------------------------------------------------------
module reciprocal_pipe (
  input  logic              clk,
  input  logic              advance,
  input  logic              phase,
  input  logic [4:0]        stage_valid,
  input  logic [3:0][15:0]  distance,
  output logic [15:0]       quotient
);

  // The dividend is 1 followed by 16 zero bits and the divisor is distance + 1, so for
  // every distance from 1 to 65535 the remainder fits 16 bits and the quotient 16 bits.
  // Registers hold only the quotient bits found so far.
  logic [3:0][15:0] remainder;
  logic [3:0][15:0] next_remainder;
  logic [3:0][1:0]  step_bits;
  logic [3:0][1:0]  held_bits;

  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic [15:0]      middle_remainder;
    logic [4*s+3:0]   leaving_bits;

    restoring_step #(
      .WIDTH  (16),
      .OFFSET (1)
    ) u_first (
      .remainder_in  (remainder[s]),
      .dividend_bit  (1'b0),
      .divisor       (distance[s]),
      .remainder_out (middle_remainder),
      .quotient_bit  (step_bits[s][1])
    );

    restoring_step #(
      .WIDTH  (16),
      .OFFSET (1)
    ) u_second (
      .remainder_in  (middle_remainder),
      .dividend_bit  (1'b0),
      .divisor       (distance[s]),
      .remainder_out (next_remainder[s]),
      .quotient_bit  (step_bits[s][0])
    );

    always_ff @(posedge clk) begin
      if (advance && !phase && stage_valid[s+1]) begin
        held_bits[s] <= step_bits[s];
      end
    end

    if (s == 0) begin : g_first
      assign leaving_bits = {held_bits[0], step_bits[0]};

      always_ff @(posedge clk) begin
        if (advance && phase && stage_valid[0]) begin
          remainder[0] <= 16'd1;
        end else if (advance && !phase && stage_valid[1]) begin
          remainder[0] <= next_remainder[0];
        end
      end
    end else begin : g_next
      logic [4*s-1:0] entry_bits;

      assign leaving_bits = {entry_bits, held_bits[s], step_bits[s]};

      always_ff @(posedge clk) begin
        if (advance && phase && stage_valid[s]) begin
          remainder[s] <= next_remainder[s-1];
          entry_bits   <= g_stage[s-1].leaving_bits;
        end else if (advance && !phase && stage_valid[s+1]) begin
          remainder[s] <= next_remainder[s];
        end
      end
    end
  end

  assign quotient = g_stage[3].leaving_bits;

endmodule
