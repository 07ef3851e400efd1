// ----------------------------------------------------------------------
// key_less.sv            Tree comparator of two search keys
// ----------------------------------------------------------------------
module key_less #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less
);

  localparam int LEAVES = 1 << $clog2(WIDTH);
  localparam int LEVELS = $clog2(WIDTH);

  // Bit pairs decide at the leaves, then each level joins two neighbours, so the depth grows
  // with the log of the width rather than a ripple through every bit
  logic [LEAVES-1:0] below[LEVELS+1];
  logic [LEAVES-1:0] equal[LEVELS+1];

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      if (i < WIDTH) begin
        below[0][i] = !a[i] && b[i];
        equal[0][i] = (a[i] == b[i]);
      end else begin
        below[0][i] = 1'b0;
        equal[0][i] = 1'b1;
      end
    end
    for (int level = 1; level <= LEVELS; level++) begin
      below[level] = '0;
      equal[level] = '0;
      for (int i = 0; i < (LEAVES >> level); i++) begin
        below[level][i] = below[level-1][2*i+1] || (equal[level-1][2*i+1] && below[level-1][2*i]);
        equal[level][i] = equal[level-1][2*i+1] && equal[level-1][2*i];
      end
    end
  end

  assign less = below[LEVELS][0];

endmodule
