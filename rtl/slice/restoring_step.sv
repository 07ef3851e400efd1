// ----------------------------------------------------------------------
// restoring_step.sv      One quotient bit of a restoring division
// ----------------------------------------------------------------------
module restoring_step #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0]  remainder_in,
  input  logic              dividend_bit,
  input  logic [WIDTH-1:0]  divisor,
  output logic [WIDTH-1:0]  remainder_out,
  output logic              quotient_bit
);

  logic [WIDTH:0] shifted;
  logic [WIDTH:0] trial;

  // remainder_in is below the divisor, so neither result needs the top bit
  assign shifted       = {remainder_in, dividend_bit};
  assign trial         = shifted - {1'b0, divisor};
  assign quotient_bit  = !trial[WIDTH];
  assign remainder_out = quotient_bit ? trial[WIDTH-1:0] : shifted[WIDTH-1:0];

endmodule
