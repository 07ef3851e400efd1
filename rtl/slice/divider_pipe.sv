// ----------------------------------------------------------------------
// divider_pipe.sv        Restoring divider, four steps per stage
// ----------------------------------------------------------------------
module divider_pipe #(
  parameter int WIDTH  = 18,
  parameter int STEPS  = 8,
  parameter int STAGES = STEPS / 4
) (
  input  logic                           clk,
  input  logic                           phase,
  input  logic [STAGES:0]                stage_valid,
  input  logic [WIDTH-1:0]               load_remainder,
  input  logic [STEPS-1:0]               load_dividend,
  input  logic [STAGES-1:0][WIDTH-1:0]   divisor,
  input  logic [STAGES-1:0][WIDTH+1:0]   triple_divisor,
  output logic [STEPS-1:0]               quotient
);

  // Each stage register holds the remainder and one word whose upper bits are the
  // dividend bits still to enter and whose lower bits are the quotient so far
  logic [STAGES-1:0][WIDTH-1:0] remainder;
  logic [STAGES-1:0][STEPS-1:0] bits;
  logic [STAGES-1:0][WIDTH-1:0] next_remainder;
  logic [STAGES-1:0][STEPS-1:0] next_bits;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [1:0] quotient_bits;

    restoring_pair #(
      .WIDTH (WIDTH)
    ) u_pair (
      .remainder_in   (remainder[s]),
      .dividend_bits  (bits[s][STEPS-1:STEPS-2]),
      .divisor        (divisor[s]),
      .triple_divisor (triple_divisor[s]),
      .remainder_out  (next_remainder[s]),
      .quotient_bits  (quotient_bits)
    );

    assign next_bits[s] = {bits[s][STEPS-3:0], quotient_bits};

    // Two steps in place, then two more on the way into the next stage
    if (s == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (phase && stage_valid[0]) begin
          remainder[0] <= load_remainder;
          bits[0]      <= load_dividend;
        end else if (!phase && stage_valid[1]) begin
          remainder[0] <= next_remainder[0];
          bits[0]      <= next_bits[0];
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (phase && stage_valid[s]) begin
          remainder[s] <= next_remainder[s-1];
          bits[s]      <= next_bits[s-1];
        end else if (!phase && stage_valid[s+1]) begin
          remainder[s] <= next_remainder[s];
          bits[s]      <= next_bits[s];
        end
      end
    end
  end

  assign quotient = next_bits[STAGES-1];

endmodule
