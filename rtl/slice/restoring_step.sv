// ----------------------------------------------------------------------
// restoring_step.sv      One quotient bit of a restoring division
// ----------------------------------------------------------------------
module restoring_step #(
  parameter int WIDTH  = 18,
  parameter int OFFSET = 0
) (
  input  logic [WIDTH-1:0]  remainder_in,
  input  logic              dividend_bit,
  input  logic [WIDTH-1:0]  divisor,
  output logic [WIDTH-1:0]  remainder_out,
  output logic              quotient_bit
);

  logic [WIDTH:0] shifted;
  logic [WIDTH:0] trial;

  // The divisor is divisor + OFFSET, at most 2^WIDTH, and remainder_in is below it,
  // so the top bit of trial is the borrow and neither result needs it
  assign shifted       = {remainder_in, dividend_bit};
  assign trial         = shifted - {1'b0, divisor} - (WIDTH + 1)'(OFFSET);
  assign quotient_bit  = !trial[WIDTH];
  assign remainder_out = quotient_bit ? trial[WIDTH-1:0] : shifted[WIDTH-1:0];

endmodule
