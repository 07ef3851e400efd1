// ----------------------------------------------------------------------
// slice_ctrl.sv          Slice reset, root clock enable and load handshake
// ----------------------------------------------------------------------
module slice_ctrl #(
  parameter int LOAD_DEPTH = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  output logic           slice_rst_n,

  // Tile occupancy
  input  logic           load_word,
  input  logic [3:0]     load_level,
  input  logic           result_end,
  input  logic           result_held,

  output logic           gate_enable,
  output logic           ld_ready,
  output logic           st_idle
);

  localparam int OPEN_CYCLES = 16;

  logic [4:0] open_count;
  logic       opening;
  logic       busy;
  logic       busy_next;
  logic       load_room;
  logic       port_reset;

  // Reset register at the slice entry
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // The gate stays open while rst_n is low and for 16 cycles after, so every register takes the reset
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      open_count <= 5'(OPEN_CYCLES);
    end else if (opening) begin
      open_count <= open_count - 5'd1;
    end
  end

  assign opening = (open_count != 5'd0);

  // A tile is held from its first load word until its status word leaves
  assign busy_next = (busy || load_word) && !result_end;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // Registers alone drive the enable, because the root gate is clocked ahead of the tree
  // that the port budget counts from; the gate opens one cycle into a reset.
  assign gate_enable = !slice_rst_n || opening || busy || load_word;

  // Room for the word now at the pin, the one in the cycle this ready is seen, and three
  // more that the handshake allows after ready falls
  assign load_room  = (5'(load_level) + 5'(load_word) + 5'd5) <= 5'(LOAD_DEPTH);
  assign port_reset = !rst_n || !slice_rst_n;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ld_ready <= 1'b0;
      st_idle  <= 1'b0;
    end else begin
      ld_ready <= !opening && load_room;
      st_idle  <= !opening && load_room && !busy_next && !load_word && !result_held;
    end
  end

endmodule
