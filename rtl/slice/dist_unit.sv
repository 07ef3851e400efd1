// ----------------------------------------------------------------------
// dist_unit.sv           Pipelined squared distance of two points
// ----------------------------------------------------------------------
module dist_unit (
  input  logic           clk,
  input  logic [29:0]    query,
  input  logic [29:0]    candidate,
  output logic [21:0]    distance
);

  logic [9:0]  difference_x;
  logic [9:0]  difference_y;
  logic [9:0]  difference_z;
  logic [19:0] square_x;
  logic [19:0] square_y;
  logic [19:0] square_z;

  // Absolute differences
  always_ff @(posedge clk) begin
    difference_x <= (query[9:0] >= candidate[9:0]) ? query[9:0] - candidate[9:0]
                                                   : candidate[9:0] - query[9:0];
    difference_y <= (query[19:10] >= candidate[19:10]) ? query[19:10] - candidate[19:10]
                                                       : candidate[19:10] - query[19:10];
    difference_z <= (query[29:20] >= candidate[29:20]) ? query[29:20] - candidate[29:20]
                                                       : candidate[29:20] - query[29:20];
  end

  // Squares
  always_ff @(posedge clk) begin
    square_x <= difference_x * difference_x;
    square_y <= difference_y * difference_y;
    square_z <= difference_z * difference_z;
  end

  // Sum
  always_ff @(posedge clk) begin
    distance <= 22'(square_x) + 22'(square_y) + 22'(square_z);
  end

endmodule
