// ----------------------------------------------------------------------
// fakeram7_64x256.sv     Behavioural model of the 64x256 SRAM
// ----------------------------------------------------------------------
module fakeram7_64x256 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [5:0]  addr_in,
  input  logic [255:0]  wd_in,
  output logic [255:0]  rd_out
);

  logic [255:0] mem [64];

  // A write cycle returns the word's old contents, and rd_out holds while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
