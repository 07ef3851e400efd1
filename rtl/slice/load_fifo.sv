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

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [127:0]             data [DEPTH];
  logic                     last [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (write) begin
      data[write_pointer] <= write_data;
      last[write_pointer] <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      level <= level + 4'(write) - 4'(read);
    end
  end

  assign read_valid = (level != 4'd0);
  assign read_last  = last[read_pointer];
  assign read_data  = data[read_pointer];

  // The handshake rule bounds the words in flight to the room that ld_ready promised
  always_ff @(posedge clk) begin
    if (rst_n && write) begin
      assert (level < 4'(DEPTH) || read);
    end
  end

endmodule
