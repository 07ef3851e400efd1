// ----------------------------------------------------------------------
// cell_hash.sv           Bucket bank, home slot and tag of a cell
// ----------------------------------------------------------------------
module cell_hash (
  input  logic [7:0]     cell_x,
  input  logic [7:0]     cell_y,
  input  logic [7:0]     cell_z,
  output logic [1:0]     bank,
  output logic [7:0]     home,
  output logic [23:0]    tag
);

  // Rows of the XOR matrix, one per home address bit
  localparam logic [21:0] HASH_ROWS [8] = '{
    22'h038DD4, 22'h1335EC, 22'h123E89, 22'h37E84C,
    22'h3A686B, 22'h005644, 22'h1FFC81, 22'h348F01
  };

  logic [7:0]  sum_x;
  logic [7:0]  sum_y;
  logic [21:0] key;

  // The parities of (x xor z) and (y xor z) put the eight cells of any 2x2x2 block two to a bank
  assign sum_x = cell_x ^ cell_z;
  assign sum_y = cell_y ^ cell_z;
  assign bank  = {sum_y[0], sum_x[0]};
  assign key   = {cell_z, sum_y[7:1], sum_x[7:1]};
  assign tag   = {cell_z, cell_y, cell_x};

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      home[bit_index] = ^(key & HASH_ROWS[bit_index]);
    end
  end

endmodule
