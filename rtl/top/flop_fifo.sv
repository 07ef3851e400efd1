// ----------------------------------------------------------------------
// flop_fifo.sv           Small synchronous FIFO in flip-flops
// ----------------------------------------------------------------------
module flop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         run,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH):0]       count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[POINTER_BITS-1:0]] <= push_data;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!run) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign count      = write_pointer - read_pointer;
  assign head_valid = (write_pointer != read_pointer);
  assign head_data  = entries[read_pointer[POINTER_BITS-1:0]];

  // Queue discipline
  always_ff @(posedge clk) begin
    if (run) begin
      assert (!(push && !pop && int'(count) == DEPTH));
      assert (!(pop && !head_valid));
    end
  end

endmodule
