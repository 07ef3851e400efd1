// ----------------------------------------------------------------------
// query_block.sv         Cells a query searches at one ring level
// ----------------------------------------------------------------------
module query_block (
  input  logic [29:0]    coords,
  input  logic [2:0]     cell_shift,
  input  logic           centred,
  output logic [7:0]     low [3],
  output logic [7:0]     high[3]
);

  logic [7:0] query_cell[3];
  logic       near_low [3];
  logic [7:0] cell_last;
  logic       half_bit;

  assign cell_last = 8'(10'h3FF >> cell_shift);

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      query_cell[axis]     = 8'(coords[10*axis +: 10] >> cell_shift);
      half_bit       = 1'(coords[10*axis +: 10] >> (cell_shift - 3'd1));
      near_low[axis] = !half_bit;

      // Nearest block: the query's cell and its neighbour on the nearer side; centred: both neighbours
      if (centred || near_low[axis]) begin
        low[axis] = (query_cell[axis] == 8'd0) ? 8'd0 : query_cell[axis] - 8'd1;
      end else begin
        low[axis] = query_cell[axis];
      end
      if (centred || !near_low[axis]) begin
        high[axis] = (query_cell[axis] == cell_last) ? cell_last : query_cell[axis] + 8'd1;
      end else begin
        high[axis] = query_cell[axis];
      end
    end
  end

endmodule
