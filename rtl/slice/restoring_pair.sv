// ----------------------------------------------------------------------
// restoring_pair.sv      Two quotient bits of a restoring division
// ----------------------------------------------------------------------
module restoring_pair #(
  parameter int WIDTH  = 18,
  parameter int OFFSET = 0
) (
  input  logic [WIDTH-1:0]  remainder_in,
  input  logic [1:0]        dividend_bits,
  input  logic [WIDTH-1:0]  divisor,
  input  logic [WIDTH+1:0]  triple_divisor,
  output logic [WIDTH-1:0]  remainder_out,
  output logic [1:0]        quotient_bits
);

  // The divisor is divisor + OFFSET, at most 2^WIDTH, and remainder_in is below it.
  // triple_divisor is three times that divisor. The second step's trial is taken against
  // one and three divisors at once, beside the first step's, so that the two steps cost one
  // subtraction in depth rather than two.
  logic [WIDTH:0]   shifted_once;
  logic [WIDTH+1:0] shifted_twice;
  logic [WIDTH+1:0] first_trial;
  logic [WIDTH+2:0] single_trial;
  logic [WIDTH+2:0] triple_trial;

  assign shifted_once  = {remainder_in, dividend_bits[1]};
  assign shifted_twice = {remainder_in, dividend_bits};

  assign first_trial   = {1'b0, shifted_once} - {2'b0, divisor} - (WIDTH + 2)'(OFFSET);
  assign single_trial  = {1'b0, shifted_twice} - {3'b0, divisor} - (WIDTH + 3)'(OFFSET);
  assign triple_trial  = {1'b0, shifted_twice} - {1'b0, triple_divisor};

  // The remainder is picked by the trials' signs themselves, so that the quotient bits,
  // which leave the stage, do not wait behind the select of every remainder bit
  assign quotient_bits[1] = !first_trial[WIDTH+1];
  assign quotient_bits[0] = quotient_bits[1] ? !triple_trial[WIDTH+2] : !single_trial[WIDTH+2];

  always_comb begin
    if (!first_trial[WIDTH+1]) begin
      remainder_out = triple_trial[WIDTH+2] ? {first_trial[WIDTH-2:0], dividend_bits[0]}
                                            : triple_trial[WIDTH-1:0];
    end else begin
      remainder_out = single_trial[WIDTH+2] ? shifted_twice[WIDTH-1:0] : single_trial[WIDTH-1:0];
    end
  end

endmodule
