// ----------------------------------------------------------------------
// reciprocal_pipe.sv     Inverse-distance weight 65536 / (d + 1)
// ----------------------------------------------------------------------
module reciprocal_pipe #(
  parameter int STAGES = 3
) (
  input  logic                        clk,
  input  logic                        phase,
  input  logic [STAGES:0]             stage_valid,
  input  logic [STAGES-1:0][15:0]     distance,
  input  logic [15:0]                 load_remainder,
  input  logic [3:0]                  load_bits,
  output logic [4*STAGES+3:0]         quotient
);

  // The dividend is 1 followed by 16 zero bits and the divisor is distance + 1. The first
  // four quotient bits and their remainder come with the load, so for every distance from 1
  // to 65535 the remainder fits 16 bits. Registers hold only the quotient bits found so far.
  logic [STAGES-1:0][15:0] remainder;
  logic [STAGES-1:0][15:0] next_remainder;
  logic [STAGES-1:0][1:0]  step_bits;
  logic [STAGES-1:0][1:0]  held_bits;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [4*s+3:0] entry_bits;
    logic [4*s+7:0] leaving_bits;

    restoring_pair #(
      .WIDTH  (16),
      .OFFSET (1)
    ) u_pair (
      .remainder_in   (remainder[s]),
      .dividend_bits  (2'b00),
      .divisor        (distance[s]),
      .triple_divisor (18'd3 * ({2'd0, distance[s]} + 18'd1)),
      .remainder_out  (next_remainder[s]),
      .quotient_bits  (step_bits[s])
    );

    assign leaving_bits = {entry_bits, held_bits[s], step_bits[s]};

    always_ff @(posedge clk) begin
      if (!phase && stage_valid[s+1]) begin
        held_bits[s] <= step_bits[s];
      end
    end

    if (s == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (phase && stage_valid[0]) begin
          remainder[0] <= load_remainder;
          entry_bits   <= load_bits;
        end else if (!phase && stage_valid[1]) begin
          remainder[0] <= next_remainder[0];
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (phase && stage_valid[s]) begin
          remainder[s] <= next_remainder[s-1];
          entry_bits   <= g_stage[s-1].leaving_bits;
        end else if (!phase && stage_valid[s+1]) begin
          remainder[s] <= next_remainder[s];
        end
      end
    end
  end

  assign quotient = g_stage[STAGES-1].leaving_bits;

endmodule
