// ----------------------------------------------------------------------
// rf_2p_128x64.sv        Two-port 128x64 register file wrapper
// ----------------------------------------------------------------------
module rf_2p_128x64 (
  input  logic           write_clk,
  input  logic           write_en,
  input  logic [6:0]     write_addr,
  input  logic [63:0]    write_data,
  input  logic           read_clk,
  input  logic           read_en,
  input  logic [6:0]     read_addr,
  output logic [63:0]    read_data
);

  // Whole-word writes only
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
