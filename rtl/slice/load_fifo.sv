// ----------------------------------------------------------------------
// load_fifo.sv           Load words between the port and the stores
// ----------------------------------------------------------------------
module load_fifo #(
  parameter int DEPTH = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           write,
  input  logic           write_last,
  input  logic [127:0]   write_data,
  input  logic           read,
  output logic           read_valid,
  output logic           read_last,
  output logic [127:0]   read_data,
  output logic [3:0]     level
);

  // Only the header's bits [59:0] and the point fields of each half are kept. The reserved
  // bits of a point word are ignored on input, so the stores see them as zero.
  localparam int WORD = 60 + 54;

  logic [WORD-1:0] data [DEPTH];
  logic            last [DEPTH];
  logic [3:0]      write_place;

  // Words move one place towards the head on every read, so the head is always place 0 and
  // the read data come from a register rather than through a select
  assign write_place = level - 4'(read);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && (write_place == 4'(i))) begin
        data[i] <= {write_data[117:64], write_data[59:0]};
        last[i] <= write_last;
      end else if (read && (i < DEPTH - 1)) begin
        data[i] <= data[(i < DEPTH - 1) ? i + 1 : i];
        last[i] <= last[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= level + 4'(write) - 4'(read);
    end
  end

  assign read_valid = (level != 4'd0);
  assign read_last  = last[0];
  assign read_data  = {10'd0, data[0][113:60], 4'd0, data[0][59:0]};

  // The handshake rule bounds the words in flight to the room that ld_ready promised
  always_ff @(posedge clk) begin
    if (rst_n && write) begin
      assert (level < 4'(DEPTH) || read);
    end
  end

endmodule
